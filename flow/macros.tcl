# =============================================================================
# macros.tcl  macro rows, channels and placement blockages
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# -----------------------------------------------------------------------------
# Macros by query
# -----------------------------------------------------------------------------

proc find_macro {master instance} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    if {[regexp "^${instance}\[./\]u_macro\$" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "[llength $found] instances of $master match $instance"
  }
  return [lindex $found 0]
}

proc macro_width {inst} {
  return [expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc macro_height {inst} {
  return [expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set sram_512x64 RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_64x64  RM_IHPSG13_1P_64x64_c2_bm_bist
set sram_512x16 RM_IHPSG13_1P_512x16_c2_bm_bist
set sram_256x32 RM_IHPSG13_2P_256x32_c2_bm_bist

foreach {name master instance} [list \
    inv0  $sram_512x64 u_inv0  inv1  $sram_512x64 u_inv1  inv2  $sram_512x64 u_inv2 \
    inv3  $sram_512x64 u_inv3  pivot $sram_64x64  u_pivot lib   $sram_512x64 u_lib \
    corr0 $sram_512x64 u_corr0 corr1 $sram_512x64 u_corr1 corr2 $sram_512x64 u_corr2 \
    corr3 $sram_512x64 u_corr3 stage $sram_256x32 u_stage \
    coef0 $sram_512x16 u_coef0 coef1 $sram_512x16 u_coef1 \
    coef2 $sram_512x16 u_coef2 coef3 $sram_512x16 u_coef3] {
  set macro($name) [find_macro $master $instance]
}

# -----------------------------------------------------------------------------
# Row geometry
# -----------------------------------------------------------------------------

set site_width    0.48
set row_height    3.78
set column_gap    100.0
set stage_channel 60.0
set coef_gap      10.0

proc snap {value pitch origin} {
  return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]
}

set wide   [macro_width  $macro(inv0)]
set tall   [macro_height $macro(inv0)]
set band   [expr {($core_uy - $core_ly - 4 * $tall) / 2.0}]

# R1, R2 and R3 share three columns, so that the channels of R2 and R3 line up.
set column_span [expr {3 * $wide + 2 * $column_gap}]
set column_x0   [snap [expr {$core_lx + ($core_ux - $core_lx - $column_span) / 2.0}] $site_width $core_lx]
for {set column 0} {$column < 3} {incr column} {
  set column_x($column) [snap [expr {$column_x0 + $column * ($wide + $column_gap)}] $site_width $core_lx]
}

set r4_y $core_ly
set r3_y [snap [expr {$core_ly + $tall + $band}] $row_height $core_ly]
set r2_y [expr {$r3_y + $tall}]
set r1_y [expr {$core_uy - $tall}]

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

proc place {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# R1, north edge, pins south into band A
place $macro(inv0) $column_x(0) $r1_y R0
place $macro(inv1) $column_x(1) $r1_y R0
place $macro(inv2) $column_x(2) $r1_y R0

# R2, back to back with R3, pins north into band A
place $macro(inv3) $column_x(0) $r2_y MX
place $macro(pivot) $column_x(1) [expr {$r2_y + $tall - [macro_height $macro(pivot)]}] MX
place $macro(lib)  $column_x(2) $r2_y MX

# R3, pins south into band B
place $macro(corr0) $column_x(0) $r3_y R0
place $macro(corr1) $column_x(1) $r3_y R0
place $macro(corr2) $column_x(2) $r3_y R0

# R4, south edge, pins north into band B
set stage_x $core_lx
set corr3_x [snap [expr {$stage_x + [macro_width $macro(stage)] + $stage_channel}] $site_width $core_lx]
place $macro(stage) $stage_x $r4_y MX
place $macro(corr3) $corr3_x $r4_y MX

set coef_width [macro_width $macro(coef0)]
set coef_x $core_ux
foreach name {coef3 coef2 coef1 coef0} {
  set coef_x [snap [expr {$coef_x - $coef_width}] $site_width $core_lx]
  place $macro($name) $coef_x $r4_y MX
  set coef_x [expr {$coef_x - $coef_gap}]
}

# -----------------------------------------------------------------------------
# Blockages
# -----------------------------------------------------------------------------

proc blockage {x1 y1 x2 y2 soft} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [odb::dbBlockage_create [ord::get_db_block] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  if {$soft} {
    $box setSoft
  }
}

# PIVOT is a third of the row's height, and its pocket would hold cells that
# reach nothing but the far side of band A.
blockage $column_x(1) $r2_y [expr {$column_x(1) + $wide}] [expr {$r2_y + $tall - [macro_height $macro(pivot)]}] 0

# The channels through R2 and R3 carry the buses between the bands, so
# only repeaters may stand in them.
set channel_y1 $r3_y
set channel_y2 [expr {$r2_y + $tall}]
blockage [expr {$column_x(0) + $wide}] $channel_y1 $column_x(1) $channel_y2 1
blockage [expr {$column_x(1) + $wide}] $channel_y1 $column_x(2) $channel_y2 1

# The test pins enter band B through the channel beside STAGE. It holds no
# rows, since a grid strap would not reach rails that short.
blockage [expr {$stage_x + [macro_width $macro(stage)]}] $r4_y $corr3_x [expr {$r4_y + [macro_height $macro(stage)]}] 0

utl::info FLW 902 [format "macro rows at y %.2f %.2f %.2f %.2f, bands %.2f um, columns at x %.2f %.2f %.2f" \
  $r1_y $r2_y $r3_y $r4_y $band $column_x(0) $column_x(1) $column_x(2)]
