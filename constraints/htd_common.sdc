# =============================================================================
# htd_common.sdc  constraints shared by every mode
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# -----------------------------------------------------------------------------
# Environment
# -----------------------------------------------------------------------------

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {out_data[*] out_valid out_last out_ready}]

# Design rules
set_max_fanout 8 [current_design]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# -----------------------------------------------------------------------------
# Pixel input stream (clk)
# -----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival at the registers, so the
# reference pin follows the tree when the flow reads this file after CTS.
source /opt/signoff/sdc.tcl
set port_clock [at_mean_arrival clk]

set_input_delay  {*}$port_clock -max 3.3 [get_ports {in_data[*] in_valid in_last}]
set_input_delay  {*}$port_clock -min 0.0 [get_ports {in_data[*] in_valid in_last}]
set_output_delay {*}$port_clock -max 4.2 [get_ports in_ready]
set_output_delay {*}$port_clock -min 0.0 [get_ports in_ready]

# -----------------------------------------------------------------------------
# Score output stream (clk)
# -----------------------------------------------------------------------------

set_output_delay {*}$port_clock -max 4.2 [get_ports {out_data[*] out_valid out_last}]
set_output_delay {*}$port_clock -min 0.0 [get_ports {out_data[*] out_valid out_last}]
set_input_delay  {*}$port_clock -max 4.2 [get_ports out_ready]
set_input_delay  {*}$port_clock -min 0.0 [get_ports out_ready]

# -----------------------------------------------------------------------------
# Test access port (tck)
# -----------------------------------------------------------------------------

# TAP pins are timed at the pins, since TCK comes straight from a pad.
set_input_delay  -clock tck -max 30.0 [get_ports {jtag_tms jtag_tdi}]
set_input_delay  -clock tck -min  0.0 [get_ports {jtag_tms jtag_tdi}]

# TDO leaves on the falling edge and the next device samples it on the
# rising edge, so 10 ns of the half period remain inside the block.
set_output_delay -clock tck -max 30.0 [get_ports jtag_tdo]
set_output_delay -clock tck -min  0.0 [get_ports jtag_tdo]

# -----------------------------------------------------------------------------
# Scan ports (clk)
# -----------------------------------------------------------------------------

# Scan pins take 40% of the clk period on each side, as ports timed through
# the pad ring from the tester. Only shift mode depends on them, since func
# and mbist hold scan_en at 0. test_mode is held by case analysis in every
# mode and needs no delay.
set scan_budget [expr {0.4 * $clk_period}]

set_input_delay  {*}$port_clock -max $scan_budget [get_ports {scan_in[*] scan_en}]
set_input_delay  {*}$port_clock -min 0.0          [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$port_clock -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$port_clock -min 0.0          [get_ports {scan_out[*]}]

# -----------------------------------------------------------------------------
# Asynchronous inputs
# -----------------------------------------------------------------------------

# One func clk period bounds every asynchronous path and crossing, in every
# mode, so that shift mode never relaxes them.
set async_max_delay 8.333

# The zero input delays only give the ports a clock for check_setup. The
# maximum delays below replace their recovery checks.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay -clock tck 0.0 [get_ports jtag_trst_n]

# rst_n asserts asynchronously into u_reset_sync, and in test mode it drives
# the core resets through the bypass. Bound the wire and drop removal.
set_max_delay   -ignore_clock_latency $async_max_delay -from [get_ports rst_n]
set_false_path  -hold                                  -from [get_ports rst_n]

# jtag_trst_n resets the TAP asynchronously to TCK. Bound the wire and drop
# removal.
set_max_delay   -ignore_clock_latency $async_max_delay -from [get_ports jtag_trst_n]
set_false_path  -hold                                  -from [get_ports jtag_trst_n]

# -----------------------------------------------------------------------------
# Crossings between tck and clk
# -----------------------------------------------------------------------------

# Inner names follow the flat netlist, which joins hierarchy levels with '.'.

# MBIST start level from the TAP into its two-flop synchronizer.
set start_sync [get_pins {u_mbist.u_start_sync.stage1_q*/D}]
set_max_delay   -ignore_clock_latency $async_max_delay -from [get_clocks tck] -to $start_sync
set_false_path  -hold                                  -from [get_clocks tck] -to $start_sync

# Group and invert are held by the TAP while start is high and are taken
# into group_q, invert_q and current_q on the synchronized rise of start, two
# or more clk cycles after they settle.
set mbist_settings [get_pins {u_mbist.group_q*/D u_mbist.invert_q*/D u_mbist.current_q*/D}]
set_max_delay   -ignore_clock_latency $async_max_delay -from [get_clocks tck] -to $mbist_settings
set_false_path  -hold                                  -from [get_clocks tck] -to $mbist_settings

# MBIST done flag into the TAP's two-flop synchronizer.
set done_sync [get_pins {u_tap.u_done_sync.stage1_q*/D}]
set_max_delay   -ignore_clock_latency $async_max_delay -from [get_clocks clk] -to $done_sync
set_false_path  -hold                                  -from [get_clocks clk] -to $done_sync

# The core reset clears that synchronizer with the MBIST results. Both of
# its stages and done are 0 when the reset is released, so a release near a
# TCK edge changes no state and needs no removal check. The second stage
# takes the name of the synchronizer's output q in the netlist.
set done_sync_reset [get_pins {u_tap.u_done_sync.stage1_q*/RESET_B u_tap.u_done_sync.q*/RESET_B}]
set_max_delay   -ignore_clock_latency $async_max_delay -from [get_clocks clk] -to $done_sync_reset
set_false_path  -hold                                  -from [get_clocks clk] -to $done_sync_reset

# Result bits are stable once done is set and are read in the TCK domain
# only while the synchronized done is 1. The core reset clears the results
# and the synchronized done together.
set mbist_results [get_pins {u_mbist.any_fail*/CLK u_mbist.aborted*/CLK u_mbist.fail*/CLK
                             u_mbist.first_macro*/CLK u_mbist.first_addr*/CLK}]
set_max_delay   -ignore_clock_latency $async_max_delay -from $mbist_results -to [get_clocks tck]
set_false_path  -hold                                  -from $mbist_results -to [get_clocks tck]
