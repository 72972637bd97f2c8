# =============================================================================
# congestion_image.tcl  global-route congestion map as a PNG
# =============================================================================

# Run with ODB (a globally routed database) and IMAGE in the environment.
# Each pixel block is one GCell, coloured by its usage over capacity summed
# over Metal2 to Metal5: green below 50%, through yellow, to red at 100%, and
# magenta above. Usage includes blockages, so macros read as full. Macros
# are outlined in white.
read_db $::env(ODB)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set grid  [$block getGCellGrid]
if {$grid eq "NULL"} {
  utl::error FLW 950 "$::env(ODB) holds no global-route grid"
}

set scale   2
set columns [expr {[llength [$grid getGridX]] - 1}]
set rows    [expr {[llength [$grid getGridY]] - 1}]
set layers  [lmap name {Metal2 Metal3 Metal4 Metal5} {$tech findLayer $name}]

proc colour {ratio} {
  if {$ratio > 1.0} {
    return {255 0 255}
  }
  if {$ratio < 0.5} {
    return {0 160 0}
  }
  set level [expr {($ratio - 0.5) / 0.5}]
  if {$level < 0.5} {
    return [list [expr {int(510 * $level)}] 200 0]
  }
  return [list 255 [expr {int(200 * (2.0 - 2.0 * $level))}] 0]
}

# -----------------------------------------------------------------------------
# Pixels
# -----------------------------------------------------------------------------

for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set capacity 0.0
    set usage 0.0
    foreach layer $layers {
      set capacity [expr {$capacity + [$grid getCapacity $layer $column $row]}]
      set usage [expr {$usage + [$grid getUsage $layer $column $row]}]
    }
    set pixel($column,$row) [colour [expr {$capacity > 0 ? $usage / $capacity : 0.0}]]
  }
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x1 [$grid getXIdx [$box xMin]]
  set x2 [$grid getXIdx [expr {[$box xMax] - 1}]]
  set y1 [$grid getYIdx [$box yMin]]
  set y2 [$grid getYIdx [expr {[$box yMax] - 1}]]
  for {set column $x1} {$column <= $x2} {incr column} {
    set pixel($column,$y1) {255 255 255}
    set pixel($column,$y2) {255 255 255}
  }
  for {set row $y1} {$row <= $y2} {incr row} {
    set pixel($x1,$row) {255 255 255}
    set pixel($x2,$row) {255 255 255}
  }
}

# -----------------------------------------------------------------------------
# PNG
# -----------------------------------------------------------------------------

proc chunk {type data} {
  set body $type$data
  return [binary format Ia*I [string length $data] $body [zlib crc32 $body]]
}

# Image rows run from the north edge down, GCell rows from the south up.
set raw ""
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
  set line [binary format c 0]
  for {set column 0} {$column < $columns} {incr column} {
    append line [string repeat [binary format c3 $pixel($column,$row)] $scale]
  }
  append raw [string repeat $line $scale]
}

set width  [expr {$columns * $scale}]
set height [expr {$rows * $scale}]
set png [binary format H* 89504e470d0a1a0a]
append png [chunk IHDR [binary format IIccccc $width $height 8 2 0 0 0]]
append png [chunk IDAT [zlib compress $raw]]
append png [chunk IEND ""]

set file [open $::env(IMAGE) wb]
puts -nonewline $file $png
close $file
utl::info FLW 951 "congestion map of ${columns} x ${rows} GCells written to $::env(IMAGE)"
