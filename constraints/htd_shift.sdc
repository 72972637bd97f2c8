# =============================================================================
# htd_shift.sdc  scan shift mode at 25 MHz
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

set clk_period 40.0

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name tck -period 80.0        [get_ports jtag_tck]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Chains shift with the reset synchronizer bypassed and every clock gate open.
# scan_en is not held: it falls for each capture, so its tree is timed from
# the port like scan_in.
set_case_analysis 1 [get_ports test_mode]

# Interfaces and crossings
source [file join [file dirname [info script]] htd_common.sdc]
