# =============================================================================
# route_report.tcl  channel usage and parasitics after global route
# =============================================================================

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set grid  [$block getGCellGrid]

proc macro_box {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 940 "macro $name not found"
  }
  return [$inst getBBox]
}

# The channels run from the foot of R3 to the top of R2, between the macro
# columns.
set west   [macro_box u_inv3.u_macro]
set middle [macro_box u_pivot.u_macro]
set east   [macro_box u_lib.u_macro]
set foot   [[macro_box u_corr0.u_macro] yMin]
set top    [$west yMax]
set core   [$block getCoreArea]

# The bands run the core's width between the macro rows.
set band_a_foot [$west yMax]
set band_a_top  [[macro_box u_inv0.u_macro] yMin]
set band_b_foot [[macro_box u_corr3.u_macro] yMax]

set regions [list \
  west_channel [list [$west xMax] $foot [$middle xMin] $top] \
  east_channel [list [$middle xMax] $foot [$east xMin] $top] \
  band_a       [list [$core xMin] $band_a_foot [$core xMax] $band_a_top] \
  band_b       [list [$core xMin] $band_b_foot [$core xMax] $foot] \
  core         [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]

set report [open $::env(HTD_REPORTS)/grt_channels.txt w]
puts $report [format "%-14s %-7s %9s %9s %7s %9s %9s" region layer capacity usage use_pct overflow hot_cells]

foreach {region box} $regions {
  lassign $box x1 y1 x2 y2
  set column_first [$grid getXIdx [expr {$x1 + 1}]]
  set column_last  [$grid getXIdx [expr {$x2 - 1}]]
  set row_first    [$grid getYIdx [expr {$y1 + 1}]]
  set row_last     [$grid getYIdx [expr {$y2 - 1}]]
  foreach layer_name {Metal2 Metal3 Metal4 Metal5} {
    set layer [$tech findLayer $layer_name]
    set capacity 0.0
    set usage 0.0
    set overflow 0.0
    set hot 0
    for {set column $column_first} {$column <= $column_last} {incr column} {
      for {set row $row_first} {$row <= $row_last} {incr row} {
        set cell_capacity [$grid getCapacity $layer $column $row]
        set cell_usage    [$grid getUsage $layer $column $row]
        set capacity [expr {$capacity + $cell_capacity}]
        set usage [expr {$usage + $cell_usage}]
        if {$cell_usage > $cell_capacity} {
          set overflow [expr {$overflow + $cell_usage - $cell_capacity}]
          incr hot
        }
      }
    }
    set percent [expr {$capacity > 0 ? 100.0 * $usage / $capacity : 0.0}]
    puts $report [format "%-14s %-7s %9.0f %9.0f %7.1f %9.0f %9d" $region $layer_name $capacity $usage $percent $overflow $hot]
  }
}
close $report
utl::info FLW 941 "channel usage written to $::env(HTD_REPORTS)/grt_channels.txt"

# -----------------------------------------------------------------------------
# Parasitics for timing by mode
# -----------------------------------------------------------------------------

# The router's parasitics exist only in this session, so they are written
# out for the timing of each mode, which runs a session of its own.
estimate_parasitics -global_routing -spef_file $::env(RESULTS_DIR)/5_1_grt.spef
