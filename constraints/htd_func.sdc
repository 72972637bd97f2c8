# =============================================================================
# htd_func.sdc  functional mode at 120 MHz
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

# Scan and the reset bypass are off in functional mode.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Interfaces and crossings
source [file join [file dirname [info script]] htd_common.sdc]
