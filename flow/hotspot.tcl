# =============================================================================
# hotspot.tcl  IR hot-spot repair on the clock-tree database
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_cts.odb 4_cts.sdc
source $::env(LAYER_PARASITICS_FILE)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

# Regions whose drop exceeded its budget in the last sign-off IR run, in um,
# written by scripts/ir_map.py. An empty list leaves the grid as built.
source [file join [file dirname [file normalize [info script]]] hotspots.tcl]
if {[info exists ::env(HTD_HOTSPOTS)] && $::env(HTD_HOTSPOTS) ne ""} {
  set hotspot_regions $::env(HTD_HOTSPOTS)
}
utl::info FLW 940 "[llength $hotspot_regions] hot-spot regions"

set strap_layer [$tech findLayer TopMetal1]
set rail_layer  [$tech findLayer Metal1]
set clock_padding 4

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# -----------------------------------------------------------------------------
# Grid shapes by query
# -----------------------------------------------------------------------------

# The via stack of one net where a TopMetal1 strap crosses a Metal1 rail:
# its vias and fill, as offsets from the crossing, copied to each new one.
proc rail_stack {net strap_layer rail_layer} {
  set straps {}
  set rails {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      if {[$box getTechLayer] eq $strap_layer && [$box getWireShapeType] eq "STRIPE"} {
        lappend straps $box
      } elseif {[$box getTechLayer] eq $rail_layer && [$box getWireShapeType] eq "FOLLOWPIN"} {
        lappend rails $box
      }
    }
  }
  set strap [lindex $straps 0]
  set rail  [lindex $rails [expr {[llength $rails] / 2}]]
  set x [expr {([$strap xMin] + [$strap xMax]) / 2}]
  set y [expr {([$rail yMin] + [$rail yMax]) / 2}]
  set half [expr {([$strap xMax] - [$strap xMin]) / 2}]

  set stack {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMin] > $x + $half || [$box xMax] < $x - $half} {
        continue
      }
      if {[$box yMin] > [$rail yMax] || [$box yMax] < [$rail yMin]} {
        continue
      }
      if {[$box isVia]} {
        lassign [$box getViaXY] via_x via_y
        lappend stack [list via [$box getBlockVia] [expr {$via_x - $x}] [expr {$via_y - $y}]]
      } elseif {[$box getWireShapeType] eq "DRCFILL"} {
        lappend stack [list fill [$box getTechLayer] [expr {[$box xMin] - $x}] [expr {[$box yMin] - $y}] \
          [expr {[$box xMax] - $x}] [expr {[$box yMax] - $y}]]
      }
    }
  }
  return [list $half $stack $rails $straps]
}

# The grid's own via from a strap of one layer to a crossing strap of the
# layer above, found where two such straps of the net cross.
proc crossing_via {net lower upper} {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL" || [$via getBottomLayer] ne $lower || [$via getTopLayer] ne $upper} {
        continue
      }
      set width  [expr {[$box xMax] - [$box xMin]}]
      set height [expr {[$box yMax] - [$box yMin]}]
      if {$width >= [dbu 5.0] && $height >= [dbu 1.5]} {
        return [list $via $height]
      }
    }
  }
  utl::error FLW 944 "no via from [$lower getName] to [$upper getName] on [$net getName]"
}

# Horizontal straps of a net on one layer
proc net_straps {net layer} {
  set found {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer && [$box getWireShapeType] eq "STRIPE"} {
        lappend found $box
      }
    }
  }
  return $found
}

# -----------------------------------------------------------------------------
# Straps and stacked vias
# -----------------------------------------------------------------------------

# Each region gets one more TopMetal1 strap of each net, midway in the widest
# gap between the grid's straps there, with a via stack down to every rail
# of its net that it crosses. The rails then run half as far to a stack.
set added_straps 0
set added_stacks 0
foreach region $hotspot_regions {
  lassign $region x0 y0 x1 y1
  set edges {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $strap_layer && [$box getWireShapeType] eq "STRIPE"} {
          lappend edges [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  set edges [lsort -integer -index 0 $edges]
  set best_gap 0
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set gap_start [lindex $left 1]
    set gap_end   [lindex $right 0]
    set middle [expr {($gap_start + $gap_end) / 2}]
    if {$middle < [dbu $x0] || $middle > [dbu $x1]} {
      continue
    }
    if {$gap_end - $gap_start > $best_gap} {
      set best_gap [expr {$gap_end - $gap_start}]
      set gap_middle $middle
    }
  }
  if {$best_gap == 0} {
    utl::warn FLW 941 "no strap gap in region $region"
    continue
  }

  set offset -1
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    lassign [rail_stack $net $strap_layer $rail_layer] half stack rails straps
    set pitch [expr {2 * $half + [dbu 2.0]}]
    set x [expr {$gap_middle + $offset * $pitch / 2}]
    set offset 1

    set swire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $swire $strap_layer [expr {$x - $half}] [dbu $y0] [expr {$x + $half}] [dbu $y1] STRIPE
    incr added_straps

    # Up to the TopMetal2 straps and down to the Metal5 straps it crosses
    foreach layer_name {TopMetal2 Metal5} {
      set layer [$tech findLayer $layer_name]
      if {$layer_name eq "TopMetal2"} {
        lassign [crossing_via $net $strap_layer $layer] via via_height
      } else {
        lassign [crossing_via $net $layer $strap_layer] via via_height
      }
      foreach box [net_straps $net $layer] {
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$y < [dbu $y0] || $y > [dbu $y1] || $x < [$box xMin] || $x > [$box xMax]} {
          continue
        }
        if {$layer_name eq "Metal5" && [$box yMax] - [$box yMin] != $via_height} {
          continue
        }
        odb::dbSBox_create $swire $via $x $y STRIPE
      }
    }

    foreach rail $rails {
      set y [expr {([$rail yMin] + [$rail yMax]) / 2}]
      if {$y < [dbu $y0] || $y > [dbu $y1] || $x < [$rail xMin] || $x > [$rail xMax]} {
        continue
      }
      foreach item $stack {
        if {[lindex $item 0] eq "via"} {
          lassign $item kind via dx dy
          odb::dbSBox_create $swire $via [expr {$x + $dx}] [expr {$y + $dy}] STRIPE
        } else {
          lassign $item kind layer lx ly ux uy
          odb::dbSBox_create $swire $layer [expr {$x + $lx}] [expr {$y + $ly}] [expr {$x + $ux}] [expr {$y + $uy}] DRCFILL
        }
      }
      incr added_stacks
    }
  }
}
utl::info FLW 942 "$added_straps straps and $added_stacks via stacks added"

# -----------------------------------------------------------------------------
# Clock buffers spread
# -----------------------------------------------------------------------------

# Clock buffers in a region get padding, so that legalization moves their
# neighbours away and the current of each buffer spreads over more rail.
set padded {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match sg13g2_buf_* [$master getName]]} {
    continue
  }
  set output [$inst findITerm X]
  if {[$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
    continue
  }
  lassign [$inst getLocation] x y
  foreach region $hotspot_regions {
    lassign $region x0 y0 x1 y1
    if {$x >= [dbu $x0] && $x <= [dbu $x1] && $y >= [dbu $y0] && $y <= [dbu $y1]} {
      lappend padded [$inst getName]
      break
    }
  }
}
utl::info FLW 943 "[llength $padded] clock buffers padded"

if {[llength $padded]} {
  set_placement_padding -instances [get_cells $padded] -left $clock_padding -right $clock_padding
  detailed_placement
  check_placement -verbose
}

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(HTD_CTS_SDC)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
if {[llength $hotspot_regions]} {
  repair_timing_helper
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(RESULTS_DIR)/4_cts.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/4_cts.sdc
