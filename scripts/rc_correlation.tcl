# =============================================================================
# rc_correlation.tcl  wire estimates against extraction, slow corner
# =============================================================================

# Run from the repository root with ODB, SPEF (the slow corner's, capacitance
# scaled by 1.12 in its C_UNIT) and OUT in the environment.
set odb      $::env(ODB)
set spef     $::env(SPEF)
set out_dir  $::env(OUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set slow_scale 1.12
foreach file [list $odb $spef $platform/setRC.tcl flow/set_rc.tcl] {
  if {![file exists $file]} { error "missing $file" }
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
define_corners slow
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
               RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist} {
  read_liberty -corner slow $sram_dir/${macro}_slow_1p08V_125C.lib
}
read_db $odb

# The mode SDC takes port delays from clock arrivals, so the extracted
# parasitics are read before it, as sign-off does.
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/htd_func.sdc
set_propagated_clock [all_clocks]

set scene [sta::cmd_scene]
set tech  [ord::get_db_tech]
# Routed wires never use Metal1 (pins are reached through Via1), so it is left out of the fit.
set layers {Metal2 Metal3 Metal4 Metal5}
set vias   {Via1 Via2 Via3 Via4}
set via_ohms {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0}

proc endpoint_slack {pin} {
  set ends [sta::find_timing_paths -path_delay max -to [get_pins -quiet $pin] -group_path_count 1]
  if {![llength $ends]} { set ends [sta::find_timing_paths -path_delay max -to [get_ports $pin] -group_path_count 1] }
  expr {[[lindex $ends 0] slack] * 1e9}
}

proc net_rc {net} {
  list [rsz::sum_parasitic_network_resist $net] [$net wire_capacitance [sta::cmd_scene] max]
}

# -----------------------------------------------------------------------------
# Extracted: worst endpoints and per-net RC
# -----------------------------------------------------------------------------
set endpoints {}
set extracted {}
foreach end [sta::find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
  set pin [get_full_name [$end pin]]
  if {[dict exists $extracted $pin]} continue
  dict set extracted $pin [expr {[$end slack] * 1e9}]
  lappend endpoints $pin
  if {[llength $endpoints] == 20} break
}
if {[llength $endpoints] < 20} { error "only [llength $endpoints] endpoints found" }

set nets {}
foreach net [get_nets *] {
  set db_net [sta::sta_to_db_net $net]
  if {[$db_net getSigType] ni {SIGNAL CLOCK} || [$db_net getWire] eq "NULL"} continue
  set lengths [drt::route_layer_lengths [$db_net getWire]]
  set row [list [get_full_name $net] [$db_net getSigType]]
  foreach layer [concat $layers $vias] {
    set value [lindex $lengths [[$tech findLayer $layer] getNumber]]
    if {$layer in $layers} { set value [ord::dbu_to_microns $value] }
    lappend row $value
  }
  lassign [net_rc $net] res cap
  lappend row $res [expr {$cap / $slow_scale}]
  lappend nets $row
}
if {[llength $nets] < 1000} { error "only [llength $nets] routed nets" }

# -----------------------------------------------------------------------------
# Per-layer fit on routed lengths
# -----------------------------------------------------------------------------
# Least squares through the origin, by the normal equations.
proc solve {matrix vector} {
  set size [llength $vector]
  for {set col 0} {$col < $size} {incr col} {
    set pivot [lindex $matrix $col $col]
    if {$pivot == 0} { error "singular fit at column $col" }
    for {set row 0} {$row < $size} {incr row} {
      if {$row == $col} continue
      set factor [expr {[lindex $matrix $row $col] / $pivot}]
      for {set k 0} {$k < $size} {incr k} {
        lset matrix $row $k [expr {[lindex $matrix $row $k] - $factor * [lindex $matrix $col $k]}]
      }
      lset vector $row [expr {[lindex $vector $row] - $factor * [lindex $vector $col]}]
    }
  }
  set result {}
  for {set col 0} {$col < $size} {incr col} {
    lappend result [expr {[lindex $vector $col] / [lindex $matrix $col $col]}]
  }
  return $result
}

set size [llength $layers]
set zero [lrepeat $size 0.0]
set normal [lrepeat $size $zero]
set cap_rhs $zero
set res_rhs $zero
foreach row $nets {
  set lengths [lrange $row 2 [expr {$size + 1}]]
  set counts  [lrange $row [expr {$size + 2}] [expr {$size + 1 + [llength $vias]}]]
  lassign [lrange $row end-1 end] res cap
  foreach via $vias count $counts { set res [expr {$res - $count * [dict get $via_ohms $via]}] }
  for {set i 0} {$i < $size} {incr i} {
    set li [lindex $lengths $i]
    if {$li == 0} continue
    lset cap_rhs $i [expr {[lindex $cap_rhs $i] + $li * $cap}]
    lset res_rhs $i [expr {[lindex $res_rhs $i] + $li * $res}]
    for {set j 0} {$j < $size} {incr j} {
      lset normal $i $j [expr {[lindex $normal $i $j] + $li * [lindex $lengths $j]}]
    }
  }
}
set layer_cap [solve $normal $cap_rhs]
set layer_res [solve $normal $res_rhs]

# -----------------------------------------------------------------------------
# Estimates: stock and project values
# -----------------------------------------------------------------------------
set estimated {}
set net_caps {}
# The stock file sets one value for every corner; the project's scales the slow one.
foreach {label file divisor} [list stock $platform/setRC.tcl 1.0 project flow/set_rc.tcl $slow_scale] {
  source $file
  estimate_parasitics -placement
  foreach pin $endpoints { dict set estimated $label $pin [endpoint_slack $pin] }
  foreach row $nets {
    lassign [net_rc [get_nets [lindex $row 0]]] res cap
    dict lappend net_caps $label [list $res [expr {$cap / $divisor}]]
  }
}
if {[dict get $estimated stock [lindex $endpoints 0]] == [dict get $extracted [lindex $endpoints 0]]} {
  error "estimate left the extracted parasitics in place"
}

# -----------------------------------------------------------------------------
# Wire fit on estimated lengths
# -----------------------------------------------------------------------------
# Placement estimates use one value per net kind, so those are fitted on the
# estimator's own Steiner length, found from the stock run.
set stock_rc {SIGNAL {2.07259E-03 1.73072E-04} CLOCK {2.48603E-03 1.44812E-04}}
array set sum {}
foreach row $nets stock [dict get $net_caps stock] {
  set kind [lindex $row 1]
  lassign [lrange $row end-1 end] res cap
  set length [expr {[lindex $stock 1] * 1e12 / [lindex [dict get $stock_rc $kind] 1]}]
  foreach key {length res cap} value [list $length $res $cap] {
    set sum($kind,$key) [expr {[info exists sum($kind,$key)] ? $sum($kind,$key) + $value : $value}]
  }
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
set report [open $out_dir/rc_correlation.txt w]
puts $report "fit on [llength $nets] routed nets (kOhm/um, pF/um, nominal)"
foreach layer $layers res $layer_res cap $layer_cap {
  puts $report [format "layer  %-7s %.5E  %.5E" $layer [expr {$res / 1e3}] [expr {$cap * 1e12}]]
}
foreach kind {SIGNAL CLOCK} {
  set length $sum($kind,length)
  puts $report [format "wire   %-7s %.5E  %.5E  (%.0f um)" [string tolower $kind] \
    [expr {$sum($kind,res) / $length / 1e3}] [expr {$sum($kind,cap) / $length * 1e12}] $length]
}

puts $report "\nendpoint stock project extracted"
set errors {stock {} project {}}
foreach pin $endpoints {
  set truth [dict get $extracted $pin]
  set line [format "%-60s" $pin]
  foreach label {stock project} {
    set value [dict get $estimated $label $pin]
    dict lappend errors $label [expr {$value - $truth}]
    append line [format " %8.3f" $value]
  }
  puts $report "$line [format %8.3f $truth]"
}
foreach label {stock project} {
  set list [dict get $errors $label]
  set mean [expr {[tcl::mathop::+ {*}$list] / [llength $list]}]
  set worst [lindex [lsort -real -decreasing [lmap e $list { expr {abs($e)} }]] 0]
  puts $report [format "error %-8s mean %+.3f  worst abs %.3f" $label $mean $worst]
}

# Per-net capacitance ratio by dominant routed layer
puts $report "\nlayer   nets  stock/extracted  project/extracted (wire cap, mean of ratios)"
array set ratio {}
foreach layer $layers { set ratio($layer) {0 0.0 0.0} }
foreach row $nets stock [dict get $net_caps stock] project [dict get $net_caps project] {
  set cap [lindex $row end]
  if {$cap < 1e-16} continue
  set lengths [lrange $row 2 [expr {$size + 1}]]
  set dominant [lindex $layers [lsearch -exact $lengths [tcl::mathfunc::max {*}$lengths]]]
  lassign $ratio($dominant) count stock_sum project_sum
  set ratio($dominant) [list [incr count] [expr {$stock_sum + [lindex $stock 1] / $cap}] \
    [expr {$project_sum + [lindex $project 1] / $cap}]]
}
foreach layer $layers {
  lassign $ratio($layer) count stock_sum project_sum
  if {!$count} continue
  puts $report [format "%-7s %6d  %6.3f  %6.3f" $layer $count [expr {$stock_sum / $count}] [expr {$project_sum / $count}]]
}
close $report
puts "wrote $out_dir/rc_correlation.txt"
