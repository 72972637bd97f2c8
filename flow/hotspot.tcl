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
# It is taken from the first Via1 that lies under a strap of the built grid
# and on a rail, so it must be read before any strap is added.
proc rail_stack {net strap_layer rail_layer} {
  set straps {}
  set rails {}
  set bottoms {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via ne "NULL" && [$via getBottomLayer] eq $rail_layer} {
          lappend bottoms $box
        }
      } elseif {[$box getTechLayer] eq $strap_layer && [$box getWireShapeType] eq "STRIPE"} {
        lappend straps $box
      } elseif {[$box getTechLayer] eq $rail_layer && [$box getWireShapeType] eq "FOLLOWPIN"} {
        lappend rails $box
      }
    }
  }

  set strap ""
  set rail ""
  foreach bottom $bottoms {
    lassign [$bottom getViaXY] via_x via_y
    foreach candidate $straps {
      if {$via_x > [$candidate xMin] && $via_x < [$candidate xMax]} {
        set strap $candidate
        break
      }
    }
    foreach candidate $rails {
      if {$via_y > [$candidate yMin] && $via_y < [$candidate yMax]} {
        set rail $candidate
        break
      }
    }
    if {$strap ne "" && $rail ne ""} {
      break
    }
    set strap ""
    set rail ""
  }
  if {$strap eq ""} {
    utl::error FLW 945 "no rail via stack under a [$strap_layer getName] strap of [$net getName]"
  }
  set x [expr {([$strap xMin] + [$strap xMax]) / 2}]
  set y [expr {([$rail yMin] + [$rail yMax]) / 2}]
  set half [expr {([$strap xMax] - [$strap xMin]) / 2}]

  set stack {}
  set levels {}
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
        lappend levels [[[$box getBlockVia] getBottomLayer] getName]
      } elseif {[$box getWireShapeType] eq "DRCFILL"} {
        lappend stack [list fill [$box getTechLayer] [expr {[$box xMin] - $x}] [expr {[$box yMin] - $y}] \
          [expr {[$box xMax] - $x}] [expr {[$box yMax] - $y}]]
      }
    }
  }
  if {[llength [lsort -unique $levels]] != 5} {
    utl::error FLW 946 "rail via stack of [$net getName] at ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) has vias from [lsort -unique $levels]"
  }
  return [list $half $stack $rails]
}

# The grid's own via from a strap of one layer to a crossing strap of the
# layer above, of exactly the two straps' widths. A wider one, such as the
# ring corners' 10 um via, would reach the other net's strap 2 um away.
proc crossing_via {net lower upper width height} {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL" || [$via getBottomLayer] ne $lower || [$via getTopLayer] ne $upper} {
        continue
      }
      if {[$box xMax] - [$box xMin] == $width && [$box yMax] - [$box yMin] == $height} {
        return $via
      }
    }
  }
  utl::error FLW 944 "no [expr {$width / 1000.0}] x [expr {$height / 1000.0}] um via from [$lower getName] to [$upper getName] on [$net getName]"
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
if {[llength $hotspot_regions]} {
  foreach net_name {VDD VSS} {
    set templates($net_name) [rail_stack [$block findNet $net_name] $strap_layer $rail_layer]
  }
}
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
    lassign $templates($net_name) half stack rails
    set pitch [expr {2 * $half + [dbu 2.0]}]
    set x [expr {$gap_middle + $offset * $pitch / 2}]
    set offset 1

    set swire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $swire $strap_layer [expr {$x - $half}] [dbu $y0] [expr {$x + $half}] [dbu $y1] STRIPE
    incr added_straps

    # Up to the TopMetal2 straps and down to the Metal5 straps it crosses,
    # each via wholly on both straps
    foreach layer_name {TopMetal2 Metal5} {
      set layer [$tech findLayer $layer_name]
      foreach box [net_straps $net $layer] {
        set height [expr {[$box yMax] - [$box yMin]}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$box yMin] < [dbu $y0] || [$box yMax] > [dbu $y1]} {
          continue
        }
        if {$x - $half < [$box xMin] || $x + $half > [$box xMax]} {
          continue
        }
        if {$layer_name eq "TopMetal2"} {
          set via [crossing_via $net $strap_layer $layer [expr {2 * $half}] $height]
        } else {
          set via [crossing_via $net $layer $strap_layer [expr {2 * $half}] $height]
        }
        odb::dbSBox_create $swire $via $x $y STRIPE
      }
    }

    foreach rail $rails {
      set y [expr {([$rail yMin] + [$rail yMax]) / 2}]
      if {[$rail yMin] < [dbu $y0] || [$rail yMax] > [dbu $y1]} {
        continue
      }
      if {$x - $half < [$rail xMin] || $x + $half > [$rail xMax]} {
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
# Antenna diodes at the SRAMs' pins
# -----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] diodes.tcl]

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
