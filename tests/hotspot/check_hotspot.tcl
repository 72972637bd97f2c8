# =============================================================================
# check_hotspot.tcl  new straps and via stacks in hot-spot regions
# =============================================================================

set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "HOTSPOT FAIL: $message"
}

proc um {value} {
  return [format %.3f [expr {$value / 1000.0}]]
}

proc rect_um {rect} {
  return [join [lmap value $rect {um $value}]]
}

proc box_rect {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# -----------------------------------------------------------------------------
# Databases
# -----------------------------------------------------------------------------

foreach name {HTD_HOTSPOTS HTD_BEFORE_ODB HTD_AFTER_ODB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "HOTSPOT FAIL: $name is not set"
    exit 1
  }
}
set regions $::env(HTD_HOTSPOTS)
if {[catch {llength $regions} count] || $count == 0} {
  puts "HOTSPOT FAIL: no regions in HTD_HOTSPOTS"
  exit 1
}

proc open_block {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    puts "HOTSPOT FAIL: no database at $path"
    exit 1
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message] || [$db getChip] eq "NULL"} {
    puts "HOTSPOT FAIL: $path does not read"
    exit 1
  }
  set block [[$db getChip] getBlock]
  if {[$block getDbUnitsPerMicron] != 1000} {
    puts "HOTSPOT FAIL: $path has [$block getDbUnitsPerMicron] units per um, 1000 expected"
    exit 1
  }
  foreach net_name {VDD VSS} {
    if {[$block findNet $net_name] eq "NULL"} {
      puts "HOTSPOT FAIL: $path has no net $net_name"
      exit 1
    }
  }
  return $block
}

set before [open_block $::env(HTD_BEFORE_ODB)]
set after  [open_block $::env(HTD_AFTER_ODB)]

# -----------------------------------------------------------------------------
# Shape queries
# -----------------------------------------------------------------------------

proc net_boxes {block net_name} {
  set boxes {}
  foreach swire [[$block findNet $net_name] getSWires] {
    lappend boxes {*}[$swire getWires]
  }
  return $boxes
}

proc via_of {box} {
  set via [$box getBlockVia]
  if {$via eq "NULL"} {
    set via [$box getTechVia]
  }
  return $via
}

proc shape_key {box} {
  if {[$box isVia]} {
    lassign [$box getViaXY] x y
    return "via [[via_of $box] getName] $x $y"
  }
  return "[[$box getTechLayer] getName] [$box getWireShapeType] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Shapes of the output that the input does not hold, as a multiset, so
# that a second copy of an existing shape still counts as new.
proc new_boxes {old_boxes boxes} {
  set seen [dict create]
  foreach box $old_boxes {
    dict incr seen [shape_key $box]
  }
  set found {}
  foreach box $boxes {
    set key [shape_key $box]
    if {[dict exists $seen $key] && [dict get $seen $key] > 0} {
      dict incr seen $key -1
    } else {
      lappend found $box
    }
  }
  return $found
}

proc wires_of {boxes layer_name shape_type} {
  set found {}
  foreach box $boxes {
    if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name && [$box getWireShapeType] eq $shape_type} {
      lappend found $box
    }
  }
  return $found
}

proc vias_from {boxes layer_name} {
  set found {}
  foreach box $boxes {
    if {[$box isVia] && [[[via_of $box] getBottomLayer] getName] eq $layer_name} {
      lappend found $box
    }
  }
  return $found
}

proc first_holding {boxes x y} {
  foreach box $boxes {
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return $box
    }
  }
  return ""
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

# Metal of one layer, wires and via enclosures alike, as {x0 y0 x1 y1}
proc layer_rects {boxes layer_name} {
  set rects {}
  foreach box $boxes {
    if {![$box isVia]} {
      if {[[$box getTechLayer] getName] eq $layer_name} {
        lappend rects [box_rect $box]
      }
      continue
    }
    lassign [$box getViaXY] x y
    foreach cut [[via_of $box] getBoxes] {
      if {[$cut getTechLayer] ne "NULL" && [[$cut getTechLayer] getName] eq $layer_name} {
        lappend rects [list [expr {$x + [$cut xMin]}] [expr {$y + [$cut yMin]}] \
                            [expr {$x + [$cut xMax]}] [expr {$y + [$cut yMax]}]]
      }
    }
  }
  return $rects
}

proc rect_distance {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {max(0, $bx0 - $ax1, $ax0 - $bx1)}]
  set dy [expr {max(0, $by0 - $ay1, $ay0 - $by1)}]
  return [expr {round(hypot($dx, $dy))}]
}

# -----------------------------------------------------------------------------
# Grids
# -----------------------------------------------------------------------------

set other_net {VDD VSS VSS VDD}

foreach net_name {VDD VSS} {
  set old_boxes($net_name) [net_boxes $before $net_name]
  set all_boxes($net_name) [net_boxes $after $net_name]
  set added($net_name) [new_boxes $old_boxes($net_name) $all_boxes($net_name)]
  set rails($net_name) [wires_of $all_boxes($net_name) Metal1 FOLLOWPIN]
  set landing($net_name,TopMetal1) [wires_of $all_boxes($net_name) TopMetal2 STRIPE]
  set landing($net_name,Metal5)    [wires_of $all_boxes($net_name) Metal5 STRIPE]

  set straps [llength [wires_of $old_boxes($net_name) TopMetal1 STRIPE]]
  puts [format "input  %s: %6d shapes, %2d TopMetal1 straps, %3d Metal1 rails" \
    $net_name [llength $old_boxes($net_name)] $straps [llength $rails($net_name)]]
  puts [format "output %s: %6d shapes, %4d of them new" \
    $net_name [llength $all_boxes($net_name)] [llength $added($net_name)]]
  if {$straps == 0 || [llength $rails($net_name)] == 0} {
    fail "input has no TopMetal1 straps or Metal1 rails on $net_name"
  }
}

set macros {}
foreach inst [$after getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# TopMetal1 spacing of the kit's technology LEF
set top_spacing 1640

# -----------------------------------------------------------------------------
# Straps and stacks by region
# -----------------------------------------------------------------------------

# A via stack is a new Metal1 via on a rail of its net, with new vias of
# every cut above it at the same point, up into a new strap of the net.
set stack_cuts {Metal2 Metal3 Metal4 Metal5}

foreach region $regions {
  lassign [lmap value $region {expr {round($value * 1000)}}] x0 y0 x1 y1

  foreach net_name {VDD VSS} {
    set label "region {$region} $net_name"
    set inside {}
    foreach box $added($net_name) {
      if {[overlaps $box $x0 $y0 $x1 $y1]} {
        lappend inside $box
      }
    }
    set straps [wires_of $inside TopMetal1 STRIPE]

    # Straps
    foreach strap $straps {
      puts "$label: strap [rect_um [box_rect $strap]]"
      foreach inst $macros {
        set bbox [$inst getBBox]
        if {[overlaps $strap [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]} {
          puts "$label: NOTE strap runs over macro [$inst getName] from y [um [$bbox yMin]] to [um [$bbox yMax]]"
        }
      }
    }

    # Vias to the TopMetal2 and Metal5 straps
    foreach {layer_name target} {TopMetal1 TopMetal2 Metal5 Metal5} {
      set count 0
      foreach via [vias_from $inside $layer_name] {
        lassign [$via getViaXY] x y
        if {[first_holding $rails($net_name) $x $y] ne ""} {
          continue
        }
        incr count
        set name [[via_of $via] getName]
        if {[first_holding $landing($net_name,$layer_name) $x $y] eq ""} {
          puts "$label: NOTE via $name at [um $x] [um $y] meets no $target strap of the net"
        }
        set strap [first_holding $straps $x $y]
        lassign [lindex [layer_rects [list $via] TopMetal1] 0] vx0 vy0 vx1 vy1
        if {$strap ne "" && ($vx0 < [$strap xMin] || $vx1 > [$strap xMax])} {
          puts "$label: NOTE via $name at [um $x] [um $y] is [um [expr {$vx1 - $vx0}]] um wide on TopMetal1, wider than the strap"
        }
      }
      set strap_vias($target) $count
    }

    # Rail stacks
    set stacks 0
    set broken 0
    set cut_vias {}
    foreach cut $stack_cuts {
      lappend cut_vias [vias_from $inside $cut]
    }
    foreach via [vias_from $inside Metal1] {
      lassign [$via getViaXY] x y
      set complete [expr {[first_holding $rails($net_name) $x $y] ne "" && [first_holding $straps $x $y] ne ""}]
      foreach vias $cut_vias {
        if {[first_holding $vias $x $y] eq ""} {
          set complete 0
        }
      }
      if {$complete} {
        incr stacks
        if {$stacks <= 2} {
          puts "$label: stack at [um $x] [um $y]"
        }
      } else {
        incr broken
        if {$broken <= 2} {
          puts "$label: NOTE incomplete stack, or one off a rail, at [um $x] [um $y]"
        }
      }
    }

    # TopMetal1 spacing to the other net
    set window [list [expr {$x0 - 20000}] [expr {$y0 - 20000}] [expr {$x1 + 20000}] [expr {$y1 + 20000}]]
    set neighbours {}
    foreach box $all_boxes([dict get $other_net $net_name]) {
      if {[overlaps $box {*}$window]} {
        lappend neighbours $box
      }
    }
    set neighbour_rects [layer_rects $neighbours TopMetal1]
    set closest ""
    foreach rect [layer_rects $inside TopMetal1] {
      foreach other $neighbour_rects {
        set distance [rect_distance $rect $other]
        if {$closest eq "" || $distance < [lindex $closest 0]} {
          set closest [list $distance $rect $other]
        }
      }
    }
    if {$closest ne ""} {
      lassign $closest distance rect other
      puts "$label: closest TopMetal1 of [dict get $other_net $net_name] [um $distance] um away"
      if {$distance < $top_spacing} {
        fail "$label: TopMetal1 [rect_um $rect] is [um $distance] um from [dict get $other_net $net_name] [rect_um $other], [um $top_spacing] um needed"
      }
    }

    puts [format "COUNT %-30s %2d straps %3d stacks %3d incomplete %2d vias to TopMetal2 %2d to Metal5" \
      $label [llength $straps] $stacks $broken $strap_vias(TopMetal2) $strap_vias(Metal5)]
    if {[llength $straps] == 0} {
      fail "$label: no new TopMetal1 strap"
    }
    if {$stacks == 0} {
      fail "$label: no new via stack on a Metal1 rail"
    }
    if {$broken > 0} {
      fail "$label: $broken incomplete via stacks or stacks off a rail"
    }
  }
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

if {[llength $failures]} {
  puts "HOTSPOT FAIL: [llength $failures] failures"
  exit 1
}
puts "HOTSPOT PASS: new straps and via stacks of VDD and VSS in every region"
