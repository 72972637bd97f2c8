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
# Scan and routing layers
# -----------------------------------------------------------------------------

set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr scan_flops
  } elseif {[regexp {^sg13g2_df} $master]} {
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
