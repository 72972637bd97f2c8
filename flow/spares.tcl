# =============================================================================
# spares.tcl  spare-cell clusters and revision-cell pairs, after global placement
# =============================================================================

# Sourced as POST_GLOBAL_PLACE_TCL. It adds clusters of spare cells on a
# regular grid over the logic areas, for metal-only ECOs, and sets each
# revision bit's tie-high and tie-low cells side by side (specification,
# floorplan section). Both are placed on legal sites and held FIRM, so the
# detailed placement that follows moves the logic around them.
#
# Bands and macro rows are found from the placed macros, and the legal
# places from the rows, the hard blockages and the macros' halos: nothing
# here is a typed-in coordinate. The grid follows from the reach: every
# point of a tile must lie within HTD_SPARE_REACH (um) of the tile's middle,
# less a margin for the cluster's snap to rows and sites.

# The flow sources this file inside a procedure, and the procedures below
# share these.
global block dbu db site_width row_height row_ys row_segments row_orient row_origin_x keepouts taken

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

set spare_prefix spare_
set spare_reach  [expr {[info exists ::env(HTD_SPARE_REACH)] ? $::env(HTD_SPARE_REACH) : 150.0}]
set snap_margin  5.0

# Contents of one cluster: role and master. The three tie cells hold every
# input low, at most eight inputs each (the library's fanout limit).
set cluster_cells {
  nand2_a sg13g2_nand2_1
  nand2_b sg13g2_nand2_1
  nor2_a  sg13g2_nor2_1
  nor2_b  sg13g2_nor2_1
  inv_a   sg13g2_inv_1
  inv_b   sg13g2_inv_4
  aoi21   sg13g2_a21oi_1
  mux2    sg13g2_mux2_1
  buf     sg13g2_buf_2
  dff     sg13g2_dfrbp_1
  tie_a   sg13g2_tielo
  tie_b   sg13g2_tielo
  tie_c   sg13g2_tielo
}
# Inputs of each tie net, in pin order of the roles above
set tie_loads {
  tie_a {nand2_a nand2_b nor2_a nor2_b}
  tie_b {inv_a inv_b aoi21 mux2}
  tie_c {buf dff}
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# -----------------------------------------------------------------------------
# Geometry by query
# -----------------------------------------------------------------------------

set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]

set halo_x $::env(HTD_MACRO_HALO)
set halo_y $::env(HTD_MACRO_HALO)

# Keep-outs: every macro with its halo, and every hard placement blockage
set keepouts {}
set macro_spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  lappend keepouts [list [expr {[um [$box xMin]] - $halo_x}] [expr {[um [$box yMin]] - $halo_y}] \
                         [expr {[um [$box xMax]] + $halo_x}] [expr {[um [$box yMax]] + $halo_y}]]
  lappend macro_spans [list [um [$box yMin]] [um [$box yMax]]]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  lappend keepouts [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
if {[llength $macro_spans] == 0} {
  utl::error FLW 1003 "no placed macro found"
}

# Bands: the spans of y that no macro reaches. The grid's rows of tiles
# follow them, so that a tile never straddles a band and a macro row.
set edges [list $core_ly $core_uy]
foreach span $macro_spans {
  lappend edges {*}$span
}
set edges [lsort -real -unique $edges]
set spans {}
foreach y0 [lrange $edges 0 end-1] y1 [lrange $edges 1 end] {
  set in_macro 0
  foreach span $macro_spans {
    if {[lindex $span 0] < $y1 - 1e-3 && [lindex $span 1] > $y0 + 1e-3} {
      set in_macro 1
      break
    }
  }
  # Merge neighbours of the same kind
  if {[llength $spans] > 0 && [lindex $spans end 2] == $in_macro} {
    lset spans end 1 $y1
  } else {
    lappend spans [list $y0 $y1 $in_macro]
  }
}

# Rows by y: each a list of {x0 x1} segments, and the row's orientation
set row_height 0
set site_width 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  lappend row_segments($y) [list [um [$box xMin]] [um [$box xMax]]]
  set row_orient($y) [$row getOrient]
  set row_origin_x($y) [um [lindex [$row getOrigin] 0]]
  set site_width [um [[$row getSite] getWidth]]
  set row_height [um [[$row getSite] getHeight]]
}
set row_ys [lsort -integer [array names row_segments]]

# -----------------------------------------------------------------------------
# Free intervals
# -----------------------------------------------------------------------------

# Intervals of x, from a list of {x0 x1}, minus a list of {x0 x1}
proc subtract {intervals cuts} {
  foreach cut $cuts {
    lassign $cut c0 c1
    set result {}
    foreach interval $intervals {
      lassign $interval a b
      if {$c1 <= $a || $c0 >= $b} {
        lappend result $interval
        continue
      }
      if {$c0 > $a} {
        lappend result [list $a $c0]
      }
      if {$c1 < $b} {
        lappend result [list $c1 $b]
      }
    }
    set intervals $result
  }
  return $intervals
}

proc intersect {first second} {
  set result {}
  foreach i $first {
    foreach j $second {
      set a [expr {max([lindex $i 0], [lindex $j 0])}]
      set b [expr {min([lindex $i 1], [lindex $j 1])}]
      if {$b > $a} {
        lappend result [list $a $b]
      }
    }
  }
  return $result
}

# Cells placed here so far, as {x0 y0 x1 y1} in um
set taken {}

# Free x intervals of the rows from y (um) up, over the given height
proc free_intervals {y height} {
  set intervals {{-1e9 1e9}}
  set rows 0
  foreach row_y $::row_ys {
    set y_um [um $row_y]
    if {$y_um < $y - 1e-3 || $y_um > $y + $height - $::row_height + 1e-3} {
      continue
    }
    set intervals [intersect $intervals $::row_segments($row_y)]
    incr rows
  }
  if {$rows != round($height / $::row_height)} {
    return {}
  }
  set cuts {}
  foreach box [concat $::keepouts $::taken] {
    lassign $box x0 y0 x1 y1
    if {$y0 < $y + $height - 1e-3 && $y1 > $y + 1e-3} {
      lappend cuts [list $x0 $x1]
    }
  }
  return [subtract $intervals $cuts]
}

# Site-aligned x in [x0, x1 - width] nearest to x, or "" if none
proc site_x {x x0 x1 width origin} {
  set first [expr {$origin + ceil(($x0 - $origin) / $::site_width - 1e-6) * $::site_width}]
  set last  [expr {$origin + floor(($x1 - $width - $origin) / $::site_width + 1e-6) * $::site_width}]
  if {$last < $first - 1e-6} {
    return ""
  }
  set snapped [expr {$origin + round(($x - $origin) / $::site_width) * $::site_width}]
  return [expr {min(max($snapped, $first), $last)}]
}

# Lower-left corner of the legal spot for a block width x height, within
# the box, nearest its centre point (cx, cy); "" if there is none
proc nearest_spot {box cx cy width height} {
  lassign $box bx0 by0 bx1 by1
  set best ""
  set best_distance 0
  foreach row_y $::row_ys {
    set y [um $row_y]
    if {$y < $by0 - 1e-3 || $y + $height > $by1 + 1e-3} {
      continue
    }
    foreach interval [intersect [free_intervals $y $height] [list [list $bx0 $bx1]]] {
      lassign $interval x0 x1
      set x [site_x [expr {$cx - $width / 2.0}] $x0 $x1 $width $::row_origin_x($row_y)]
      if {$x eq ""} {
        continue
      }
      set distance [expr {hypot($x + $width / 2.0 - $cx, $y + $height / 2.0 - $cy)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $x $y]
        set best_distance $distance
      }
    }
  }
  return $best
}

proc master_width {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 1004 "no master $name"
  }
  return [um [$master getWidth]]
}

proc place_cell {inst x y} {
  set row_y [dbu $y]
  $inst setOrient $::row_orient($row_y)
  $inst setLocation [dbu $x] $row_y
  $inst setPlacementStatus FIRM
  lappend ::taken [list $x $y [expr {$x + [um [[$inst getMaster] getWidth]]}] [expr {$y + $::row_height}]]
}

# -----------------------------------------------------------------------------
# Revision cells, side by side
# -----------------------------------------------------------------------------

# Each bit's pair goes to the legal spot nearest the connected cell's global
# placement, tie-high on the left.
set revision_pairs 0
set revision_cells {}
for {set bit 0} {$bit < 8} {incr bit} {
  set hi ""
  set lo ""
  foreach inst [$block getInsts] {
    if {[regexp "^u_rev\[./\]u_bit$bit\[./\]tie_(hi|lo)\$" [$inst getName] -> kind]} {
      set $kind $inst
    }
  }
  if {$hi eq "" || $lo eq ""} {
    utl::error FLW 1005 "revision bit $bit has no pair of tie cells"
  }
  set driver [expr {[[$hi findITerm L_HI] getNet] ne "NULL" ? $hi : $lo}]
  set box [$driver getBBox]
  set cx [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set cy [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set width [expr {[um [[$hi getMaster] getWidth]] + [um [[$lo getMaster] getWidth]]}]
  set reach 20.0
  set spot ""
  while {$spot eq "" && $reach < 400.0} {
    set spot [nearest_spot [list [expr {$cx - $reach}] [expr {$cy - $reach}] \
      [expr {$cx + $reach}] [expr {$cy + $reach}]] $cx $cy $width $row_height]
    set reach [expr {2 * $reach}]
  }
  if {$spot eq ""} {
    utl::error FLW 1006 "no legal spot for revision bit $bit"
  }
  lassign $spot x y
  place_cell $hi $x $y
  place_cell $lo [expr {$x + [um [[$hi getMaster] getWidth]]}] $y
  lappend revision_cells $hi $lo
  incr revision_pairs
}
utl::info FLW 1007 "$revision_pairs revision pairs placed side by side"

# -----------------------------------------------------------------------------
# Spare clusters
# -----------------------------------------------------------------------------

# Cells of a cluster go in two rows, widest first, each to the shorter row.
set cluster_rows {{} {}}
set row_widths {0 0}
set by_width {}
foreach {role master} $cluster_cells {
  lappend by_width [list $role $master [master_width $master]]
}
foreach item [lsort -real -decreasing -index 2 $by_width] {
  set row [expr {[lindex $row_widths 0] <= [lindex $row_widths 1] ? 0 : 1}]
  lset cluster_rows $row [concat [lindex $cluster_rows $row] [list $item]]
  lset row_widths $row [expr {[lindex $row_widths $row] + [lindex $item 2]}]
}
set cluster_width  [expr {max([lindex $row_widths 0], [lindex $row_widths 1])}]
set cluster_height [expr {2 * $row_height}]

# Tiles: the core's width in equal columns, and each band or macro row in
# equal rows as tall as the columns allow. The number of columns is the one
# that gives the fewest tiles.
set reach [expr {$spare_reach - $snap_margin}]
set best_tiles 0
for {set count 1} {$count <= 100} {incr count} {
  set width [expr {($core_ux - $core_lx) / $count}]
  if {$width / 2.0 >= $reach} {
    continue
  }
  set height [expr {2.0 * sqrt($reach * $reach - $width * $width / 4.0)}]
  set total 0
  foreach span $spans {
    lassign $span y0 y1
    incr total [expr {$count * int(ceil(($y1 - $y0) / $height - 1e-9))}]
  }
  if {$best_tiles == 0 || $total < $best_tiles} {
    set best_tiles $total
    set columns    $count
    set tile_w     $width
    set tile_h_max $height
  }
}

set tiles {}
set tile_row 0
foreach span $spans {
  lassign $span y0 y1
  set rows [expr {int(ceil(($y1 - $y0) / $tile_h_max - 1e-9))}]
  set tile_h [expr {($y1 - $y0) / $rows}]
  for {set r 0} {$r < $rows} {incr r} {
    for {set c 0} {$c < $columns} {incr c} {
      lappend tiles [list $c $tile_row \
        [expr {$core_lx + $c * $tile_w}] [expr {$y0 + $r * $tile_h}] \
        [expr {$core_lx + ($c + 1) * $tile_w}] [expr {$y0 + ($r + 1) * $tile_h}]]
    }
    incr tile_row
  }
}
utl::info FLW 1008 [format "spare grid: %d columns of %.2f um, %d rows of at most %.2f um over %d bands and macro rows" \
  $columns $tile_w $tile_row $tile_h_max [llength $spans]]

# A net may not share its name with a cell in the netlist, so tie_a drives
# the net low_a.
proc connect_tie {prefix tie loads} {
  set net [odb::dbNet_create $::block ${prefix}[string map {tie_ low_} $tie]]
  [[$::block findInst ${prefix}${tie}] findITerm L_LO] connect $net
  foreach role $loads {
    set inst [$::block findInst ${prefix}${role}]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $net
      }
    }
  }
  return [llength [$net getITerms]]
}

set clusters 0
set spare_names {}
set flop_names {}
foreach tile $tiles {
  lassign $tile c r x0 y0 x1 y1
  set spot [nearest_spot [list $x0 $y0 $x1 $y1] [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}] \
    $cluster_width $cluster_height]
  if {$spot eq ""} {
    continue
  }
  lassign $spot x y
  set prefix [format "%sx%02d_y%02d_" $spare_prefix $c $r]
  foreach row {0 1} {
    set cell_x $x
    foreach item [lindex $cluster_rows $row] {
      lassign $item role master width
      set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}${role}]
      place_cell $inst $cell_x [expr {$y + $row * $row_height}]
      set cell_x [expr {$cell_x + $width}]
      if {$role eq "dff"} {
        lappend flop_names ${prefix}${role}
      } else {
        lappend spare_names ${prefix}${role}
      }
    }
  }
  foreach {tie loads} $tie_loads {
    set pins [connect_tie $prefix $tie $loads]
    if {$pins > 9} {
      utl::error FLW 1010 "tie cell ${prefix}${tie} has [expr {$pins - 1}] loads"
    }
  }
  incr clusters
}

# Supply pins of the new cells and of the revision cells. The revision cells
# have been dont_touch since the floorplan, which global_connect skips, so
# they are released for it.
foreach inst $revision_cells {
  $inst setDoNotTouch 0
}
global_connect
foreach inst $revision_cells {
  $inst setDoNotTouch 1
}

# The tree builder stops on a dont_touch flop (ODB-0370), so the spare flops
# get dont_touch after the tree (flow/cts_repair.tcl). Their clock input is
# tied, so the tree never reaches them.
set_dont_touch [get_cells $spare_names]
set cells [expr {[llength $spare_names] + [llength $flop_names]}]
utl::info FLW 1011 [format "%d spare clusters, %d cells (%d flip-flops), %.2f x %.2f um each" \
  $clusters $cells [llength $flop_names] $cluster_width $cluster_height]
