# =============================================================================
# htd_mbist.sdc  memory BIST mode at 120 MHz
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

set clk_period 8.333

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name tck -period 80.0        [get_ports jtag_tck]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Scan and the reset bypass are off during a BIST run.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# BIST_EN is held at 1 on every macro, as on the selected group during a
# run, so that each macro is timed through its BIST port.
set_case_analysis 1 [get_pins {u_*.u_macro/A_BIST_EN}]
set_case_analysis 1 [get_pins {u_stage.u_macro/B_BIST_EN}]

# Interfaces and crossings
source [file join [file dirname [info script]] htd_common.sdc]
