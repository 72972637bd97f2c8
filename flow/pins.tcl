# =============================================================================
# pins.tcl  signal pins by edge
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

set sram_512x64 [[ord::get_db] findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
set sram_256x32 [[ord::get_db] findMaster RM_IHPSG13_2P_256x32_c2_bm_bist]
set tall        [expr {[$sram_512x64 getHeight] / double($dbu)}]
set stage_wide  [expr {[$sram_256x32 getWidth] / double($dbu)}]
set band        [expr {($core_uy - $core_ly - 4 * $tall) / 2.0}]

# Stream pins sit beside band B, between rows R4 and R3, with 20 um kept
# clear of the macros.
set band_b_y1 [expr {$core_ly + $tall + 20.0}]
set band_b_y2 [expr {$core_ly + $tall + $band - 20.0}]

# Test pins sit in the 60 um channel between STAGE and CORR3.
set test_x1 [expr {$core_lx + $stage_wide + 10.0}]
set test_x2 [expr {$core_lx + $stage_wide + 50.0}]

# -----------------------------------------------------------------------------
# Clock, reset and pixel input, west
# -----------------------------------------------------------------------------

set_io_pin_constraint -region [format "left:%.2f-%.2f" $band_b_y1 $band_b_y2] \
  -pin_names {clk rst_n in_data[*] in_valid in_last in_ready}

# -----------------------------------------------------------------------------
# Score output, east
# -----------------------------------------------------------------------------

set_io_pin_constraint -region [format "right:%.2f-%.2f" $band_b_y1 $band_b_y2] \
  -pin_names {out_data[*] out_valid out_last out_ready}

# -----------------------------------------------------------------------------
# TAP and scan, south
# -----------------------------------------------------------------------------

set_io_pin_constraint -region [format "bottom:%.2f-%.2f" $test_x1 $test_x2] \
  -pin_names {jtag_tck jtag_tms jtag_tdi jtag_trst_n jtag_tdo test_mode scan_en scan_in[*] scan_out[*]}

if {![all_pins_placed]} {
  place_pins -hor_layers Metal3 -ver_layers Metal2
}
