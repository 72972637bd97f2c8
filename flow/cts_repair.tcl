# =============================================================================
# cts_repair.tcl  macro clock branches and repair after the tree
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set branch_buffer sg13g2_buf_8
set leaf_buffer   sg13g2_buf_4
set repeater_span 500.0

proc add_buffer {master name input_net output_net x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $output_net
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# -----------------------------------------------------------------------------
# Macro clock branches
# -----------------------------------------------------------------------------

# Each unit's gate drives a root buffer beside it, and from there each macro
# gets repeaters every 500 um, first along y and then along x, and a leaf
# buffer at its clock pins. The branch is far shallower than the flops'
# tree, so the macro is clocked early.
set branches [dict create]
foreach entry $::macro_clock_pins {
  lassign $entry gate_name macro_name pin
  dict lappend branches $gate_name [list $macro_name $pin]
}

dict for {gate_name pins} $branches {
  set gate [$block findInst $gate_name]
  set unit [lindex [split $gate_name .] 0]
  lassign [$gate getLocation] gate_x gate_y

  set branch_net [odb::dbNet_create $block ${unit}_macro_clock]
  $branch_net setSigType CLOCK
  add_buffer $branch_buffer ${unit}_macro_clock_root [[$gate findITerm GCLK] getNet] $branch_net $gate_x $gate_y

  set macros [dict create]
  foreach item $pins {
    dict lappend macros [lindex $item 0] [lindex $item 1]
  }

  dict for {macro_name macro_pins} $macros {
    set macro [$block findInst $macro_name]
    set base [string map {. _} [lindex [split $macro_name .] 0]]
    set box [[$macro findITerm [lindex $macro_pins 0]] getBBox]
    set pin_x [$box xCenter]
    set pin_y [$box yCenter]

    set rise [expr {abs($pin_y - $gate_y)}]
    set run  [expr {abs($pin_x - $gate_x)}]
    set length [expr {($rise + $run) / double($dbu)}]
    set count [expr {int(ceil($length / $repeater_span)) - 1}]

    set input $branch_net
    for {set k 1} {$k <= $count} {incr k} {
      set along [expr {$k * $repeater_span * $dbu}]
      if {$along <= $rise} {
        set x $gate_x
        set y [expr {$gate_y + ($pin_y > $gate_y ? $along : -$along)}]
      } else {
        set x [expr {$gate_x + ($pin_x > $gate_x ? 1 : -1) * ($along - $rise)}]
        set y $pin_y
      }
      set net [odb::dbNet_create $block ${base}_clock_$k]
      $net setSigType CLOCK
      add_buffer $branch_buffer ${base}_clock_repeater_$k $input $net $x $y
      set input $net
    }

    set leaf_net [odb::dbNet_create $block ${base}_clock]
    $leaf_net setSigType CLOCK
    add_buffer $leaf_buffer ${base}_clock_leaf $input $leaf_net $pin_x $pin_y
    foreach pin $macro_pins {
      [$macro findITerm $pin] connect $leaf_net
    }
    utl::info FLW 932 [format "%s: %d clock pins on %s, %.0f um and %d repeaters from the gate" \
      $macro_name [llength $macro_pins] $gate_name $length $count]
  }
}

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

# -----------------------------------------------------------------------------
# Constraints on the built tree
# -----------------------------------------------------------------------------

# Port budgets count from the mean register latency, so the SDC is read
# again now that the tree exists.
set ::clock_tree_built 1
source $::env(HTD_CTS_SDC)

# Scan enable is left free in the flow, so that the shift paths get their
# hold repair along with the functional ones.
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# -----------------------------------------------------------------------------
# Setup and hold repair at both corners
# -----------------------------------------------------------------------------

repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
