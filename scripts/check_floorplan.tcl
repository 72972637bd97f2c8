# =============================================================================
# check_floorplan.tcl  placed design against the floorplan targets
# =============================================================================

set odb_file $::env(RESULTS_DIR)/3_place.odb
if {[info exists ::env(HTD_CHECK_ODB)] && $::env(HTD_CHECK_ODB) ne ""} {
  set odb_file $::env(HTD_CHECK_ODB)
}
read_db $odb_file

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

set utilization_target    53.0
set utilization_tolerance  3.0
set aspect_ratio           1.5
set halo [lindex $::env(MACRO_PLACE_HALO) 0]

# Rows north to south, with the orientation that turns the pins to the bands.
set expected_orientation {
  u_inv0 R0 u_inv1 R0 u_inv2 R0
  u_inv3 MX u_pivot MX u_lib MX
  u_corr0 R0 u_corr1 R0 u_corr2 R0
  u_stage MX u_corr3 MX u_coef0 MX u_coef1 MX u_coef2 MX u_coef3 MX
}

set pin_edges {
  {^(clk|rst_n|in_data\[\d+\]|in_valid|in_last|in_ready)$}                       west
  {^(out_data\[\d+\]|out_valid|out_last|out_ready)$}                              east
  {^(jtag_tck|jtag_tms|jtag_tdi|jtag_trst_n|jtag_tdo|test_mode|scan_en|scan_in\[\d+\]|scan_out\[\d+\])$} south
}

# -----------------------------------------------------------------------------
# Outline and utilization
# -----------------------------------------------------------------------------

set ratio [expr {double([$die dx]) / [$die dy]}]
if {abs($ratio - $aspect_ratio) > 0.01} {
  fail [format "die aspect ratio %.3f, %.1f expected" $ratio $aspect_ratio]
}

set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  $utilization $cell_area $macro_area $core_area]
if {abs($utilization - $utilization_target) > $utilization_tolerance} {
  fail [format "utilization %.1f%%, %.0f%% +- %.0f expected" $utilization $utilization_target $utilization_tolerance]
}

# -----------------------------------------------------------------------------
# Macro rows
# -----------------------------------------------------------------------------

foreach inst $macros {
  set owner [lindex [split [$inst getName] "./"] 0]
  set macro($owner) $inst
  set orient [$inst getOrient]
  if {$orient ni {R0 MX}} {
    fail "[$inst getName] is $orient, R0 or MX expected"
  } elseif {[dict exists $expected_orientation $owner] && [dict get $expected_orientation $owner] ne $orient} {
    fail "[$inst getName] is $orient, [dict get $expected_orientation $owner] expected"
  }
}
foreach owner [dict keys $expected_orientation] {
  if {![info exists macro($owner)]} {
    fail "no macro in $owner"
  }
}

proc gap {west east} {
  return [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
}

if {[llength [array names macro]] == 15} {
  if {[[$macro(u_inv0) getBBox] yMax] != [$core yMax]} {
    fail "row R1 is not flush with the north core edge"
  }
  if {[[$macro(u_stage) getBBox] yMin] != [$core yMin]} {
    fail "row R4 is not flush with the south core edge"
  }
  if {[[$macro(u_inv3) getBBox] yMin] != [[$macro(u_corr0) getBBox] yMax]} {
    fail "rows R2 and R3 are not back to back"
  }
  foreach {west east} {u_inv3 u_pivot u_pivot u_lib u_corr0 u_corr1 u_corr1 u_corr2} {
    set width [gap $macro($west) $macro($east)]
    if {$width < 90.0 || $width > 140.0} {
      fail [format "channel between %s and %s is %.1f um, about 100 expected" $west $east $width]
    }
  }
  foreach {upper lower} {u_inv3 u_corr0 u_pivot u_corr1 u_lib u_corr2} {
    if {[[$macro($upper) getBBox] xMin] != [[$macro($lower) getBBox] xMin]} {
      fail "channels of R2 and R3 are not aligned at $upper"
    }
  }
  set width [gap $macro(u_stage) $macro(u_corr3)]
  if {$width < 55.0 || $width > 70.0} {
    fail [format "test pin channel is %.1f um, about 60 expected" $width]
  }
  foreach {west east} {u_coef0 u_coef1 u_coef1 u_coef2 u_coef2 u_coef3} {
    set width [gap $macro($west) $macro($east)]
    if {$width < 5.0 || $width > 20.0} {
      fail [format "gap between %s and %s is %.1f um, about 10 expected" $west $east $width]
    }
  }
}

# -----------------------------------------------------------------------------
# Keep-outs
# -----------------------------------------------------------------------------

proc covered {x y soft} {
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage isSoft] != $soft} {
      continue
    }
    set box [$blockage getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

if {[info exists macro(u_pivot)]} {
  set box [$macro(u_pivot) getBBox]
  set below [expr {[$box yMin] - round(10 * $dbu)}]
  if {![covered [expr {([$box xMin] + [$box xMax]) / 2}] $below 0]} {
    fail "no hard placement blockage in the pocket under PIVOT"
  }
}
foreach {west east} {u_corr0 u_corr1 u_corr1 u_corr2} {
  if {![info exists macro($west)] || ![info exists macro($east)]} {
    continue
  }
  set x [expr {([[$macro($west) getBBox] xMax] + [[$macro($east) getBBox] xMin]) / 2}]
  set y [expr {([[$macro($west) getBBox] yMin] + [[$macro($west) getBBox] yMax]) / 2}]
  if {![covered $x $y 1]} {
    fail "no soft blockage in the channel east of $west"
  }
}

set halo_dbu [expr {round($halo * $dbu) - 1}]
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$row_box xMin] < [$box xMax] + $halo_dbu && [$box xMin] - $halo_dbu < [$row_box xMax] &&
        [$row_box yMin] < [$box yMax] + $halo_dbu && [$box yMin] - $halo_dbu < [$row_box yMax]} {
      fail "row [$row getName] enters the halo of [$inst getName]"
      break
    }
  }
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

proc pin_edge {bterm} {
  set die [[ord::get_db_block] getDieArea]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] == [$die xMin]} { return west }
      if {[$box xMax] == [$die xMax]} { return east }
      if {[$box yMin] == [$die yMin]} { return south }
      if {[$box yMax] == [$die yMax]} { return north }
      return inside
    }
  }
  return unplaced
}

set routing_layers {Metal2 Metal3 Metal4 Metal5}
set signal_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set expected ""
  foreach {pattern edge} $pin_edges {
    if {[regexp $pattern $name]} {
      set expected $edge
    }
  }
  set edge [pin_edge $bterm]
  if {$expected eq ""} {
    fail "pin $name has no edge in the plan"
  } elseif {$edge ne $expected} {
    fail "pin $name is $edge, $expected expected"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ni $routing_layers} {
        fail "pin $name is on [[$box getTechLayer] getName]"
      }
    }
  }
}
puts "signal pins $signal_pins"

foreach net {VDD VSS} {
  set north 0
  set south 0
  set bterm [$block findBTerm $net]
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "TopMetal2"} {
          continue
        }
        if {[$box yMin] > [$core yMax]} {
          incr north
        } elseif {[$box yMax] < [$core yMin]} {
          incr south
        }
      }
    }
  }
  if {$north != 3 || $south != 2} {
    fail "$net has $north north and $south south TopMetal2 pins, 3 and 2 expected"
  }
}

# -----------------------------------------------------------------------------
# Spare clusters and revision cells
# -----------------------------------------------------------------------------

set spare_reach     150.0
set spare_share_max   2.0
set cluster_masters {
  nand2_a sg13g2_nand2_1  nand2_b sg13g2_nand2_1  nor2_a sg13g2_nor2_1  nor2_b sg13g2_nor2_1
  inv_a   sg13g2_inv_1    inv_b   sg13g2_inv_4    aoi21  sg13g2_a21oi_1 mux2   sg13g2_mux2_1
  buf     sg13g2_buf_2    dff     sg13g2_dfrbp_1  tie_a  sg13g2_tielo   tie_b  sg13g2_tielo
  tie_c   sg13g2_tielo
}

# Keep-outs: macros with their halo, and hard blockages
set keepouts {}
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  lappend keepouts [list [$inst getName] [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
                         [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]]
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend keepouts [list "a hard blockage" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc supplied {inst} {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} {
        return 0
      }
    }
  }
  return 1
}

# The spare flip-flops get dont_touch once the clock tree is built.
set tree_built [expr {[info exists ::env(HTD_CHECK_TREE)] && $::env(HTD_CHECK_TREE)}]

set spare_cells 0
set spare_ties  0
set logic_cells {}
array set cluster_parts {}
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [$inst getMaster]
  if {![regexp {^(spare_x\d+_y\d+)_(\w+)$} $name -> cluster role]} {
    if {[$master getType] eq "CORE" && ![regexp {^sg13g2_(fill|decap|antenna)} [$master getName]] &&
        ![regexp {^u_rev[./]} $name]} {
      set box [$inst getBBox]
      lappend logic_cells [list $name [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    continue
  }
  if {[string match tie_* $role]} {
    incr spare_ties
  } else {
    incr spare_cells
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout owner x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      fail "spare $name is over the halo of $owner"
      break
    }
  }
  if {![dict exists $cluster_masters $role] || [dict get $cluster_masters $role] ne [$master getName]} {
    fail "spare $name is [$master getName], not a cluster cell"
    continue
  }
  if {($role ne "dff" || $tree_built) && ![$inst isDoNotTouch]} {
    fail "spare $name is not dont_touch"
  }
  if {![supplied $inst]} {
    fail "spare $name has a supply pin off VDD or VSS"
  }
  lappend cluster_parts($cluster) [list $role $inst]
}

# A cluster is complete with every cell, each input on a tie cell of its
# own cluster, and every output other than the ties' open.
set clusters {}
foreach cluster [lsort [array names cluster_parts]] {
  set roles [lsort [lmap part $cluster_parts($cluster) {lindex $part 0}]]
  if {$roles ne [lsort [dict keys $cluster_masters]]} {
    fail "cluster $cluster is incomplete: $roles"
    continue
  }
  set complete 1
  set x_sum 0.0
  set y_sum 0.0
  foreach part $cluster_parts($cluster) {
    lassign $part role inst
    set box [$inst getBBox]
    set x_sum [expr {$x_sum + ([$box xMin] + [$box xMax]) / 2.0}]
    set y_sum [expr {$y_sum + ([$box yMin] + [$box yMax]) / 2.0}]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {$role ni {tie_a tie_b tie_c} && $net ne "NULL"} {
          fail "spare [$inst getName] drives [$net getName]"
          set complete 0
        }
        continue
      }
      set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
      if {$driver eq "NULL" || ![string match ${cluster}_tie_* [[$driver getInst] getName]]} {
        fail "input [$inst getName]/[[$iterm getMTerm] getName] is not tied in its cluster"
        set complete 0
      }
    }
  }
  if {$complete} {
    set count [llength $cluster_parts($cluster)]
    lappend clusters [list $cluster [expr {$x_sum / $count}] [expr {$y_sum / $count}]]
  }
}

# Share of the synthesized logic cells (the flat netlist, ABC buffers
# excluded). The limit counts the spare cells; their tie cells are stated too.
set synth_cells 0
if {[info exists ::env(HTD_SYNTH_UNITS)] && [file readable $::env(HTD_SYNTH_UNITS)]} {
  set report [open $::env(HTD_SYNTH_UNITS)]
  regexp -line {^flat\s+(\d+)\s} [read $report] -> synth_cells
  close $report
}
if {$synth_cells == 0} {
  fail "no synthesized cell count (HTD_SYNTH_UNITS)"
} else {
  set share [expr {100.0 * $spare_cells / $synth_cells}]
  puts [format "spare clusters %d complete, %d spare cells (%.2f%% of %d synthesized logic cells), %d tie cells" \
    [llength $clusters] $spare_cells $share $synth_cells $spare_ties]
  if {$share > $spare_share_max} {
    fail [format "spare cells are %.2f%% of the logic, %.1f%% allowed" $share $spare_share_max]
  }
}

# Greatest distance from a logic cell to the nearest complete cluster
if {[llength $clusters] == 0} {
  fail "no complete spare cluster"
} else {
  set worst 0.0
  set worst_cell ""
  foreach cell $logic_cells {
    lassign $cell name x y
    set nearest 1e12
    foreach cluster $clusters {
      set distance [expr {hypot($x - [lindex $cluster 1], $y - [lindex $cluster 2])}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_cell $name
    }
  }
  set worst [um $worst]
  puts [format "greatest distance to a spare cluster %.1f um, from %s (%d logic cells)" \
    $worst $worst_cell [llength $logic_cells]]
  if {$worst > $spare_reach} {
    fail [format "%s is %.1f um from the nearest spare cluster, %.0f um allowed" $worst_cell $worst $spare_reach]
  }
}

# Greatest distance from any site of a row, outside the hard blockages, to
# the nearest complete cluster, sampled every 2 um: where a later repair or
# ECO could still place a cell
set blocked {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set site_worst 0.0
set site_worst_at ""
set step [expr {round(2.0 * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set near {}
  foreach cluster $clusters {
    if {abs([lindex $cluster 2] - $y) < 2 * $spare_reach * $dbu} {
      lappend near $cluster
    }
  }
  for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {incr x $step} {
    set inside 0
    foreach area $blocked {
      lassign $area x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set inside 1
        break
      }
    }
    if {$inside} {
      continue
    }
    set nearest 1e12
    foreach cluster $near {
      set distance [expr {hypot($x - [lindex $cluster 1], $y - [lindex $cluster 2])}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $site_worst} {
      set site_worst $nearest
      set site_worst_at [format "(%.1f, %.1f)" [um $x] [um $y]]
    }
  }
}
set site_worst [um $site_worst]
puts [format "greatest distance from a row site to a spare cluster %.1f um, at %s um" $site_worst $site_worst_at]
if {$site_worst > $spare_reach} {
  fail [format "the row site at %s um is %.1f um from the nearest spare cluster, %.0f um allowed" \
    $site_worst_at $site_worst $spare_reach]
}

# Revision bits: a tie-high and a tie-low cell side by side, both dont_touch,
# exactly one of them driving the bit
for {set bit 0} {$bit < 8} {incr bit} {
  set high [$block findInst u_rev.u_bit$bit.tie_hi]
  set low  [$block findInst u_rev.u_bit$bit.tie_lo]
  if {$high eq "NULL" || $low eq "NULL"} {
    fail "revision bit $bit has no tie pair"
    continue
  }
  set high_box [$high getBBox]
  set low_box  [$low getBBox]
  if {[$high_box yMin] != [$low_box yMin] ||
      ([$high_box xMax] != [$low_box xMin] && [$low_box xMax] != [$high_box xMin])} {
    fail "revision bit $bit: tie cells are not side by side"
  }
  if {![$high isDoNotTouch] || ![$low isDoNotTouch]} {
    fail "revision bit $bit: tie cells are not dont_touch"
  }
  if {![supplied $high] || ![supplied $low]} {
    fail "revision bit $bit: a tie cell has a supply pin off VDD or VSS"
  }
  set drivers [expr {([[$high findITerm L_HI] getNet] ne "NULL") + ([[$low findITerm L_LO] getNet] ne "NULL")}]
  if {$drivers != 1} {
    fail "revision bit $bit: $drivers tie cells connected, 1 expected"
  }
}

# -----------------------------------------------------------------------------
# Scan and routing layers
# -----------------------------------------------------------------------------

set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr scan_flops
    if {[string match spare_* [$inst getName]]} {
      fail "spare flop [$inst getName] is a scan flop"
    }
  } elseif {[regexp {^sg13g2_df} $master] && ![string match spare_* [$inst getName]]} {
    lappend plain_flops [$inst getName]
  }
}
puts "scan flops $scan_flops, other flops [llength $plain_flops]"
if {$scan_flops == 0} {
  fail "no scan flops"
}
foreach name [lrange $plain_flops 0 9] {
  fail "flop $name is not a scan flop"
}

if {$::env(MIN_ROUTING_LAYER) ne "Metal2" || $::env(MAX_ROUTING_LAYER) ne "Metal5"} {
  fail "signal routing is $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), Metal2 to Metal5 expected"
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

if {[llength $failures] > 0} {
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_floorplan: floorplan targets met"
