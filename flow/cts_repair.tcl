# =============================================================================
# cts_repair.tcl  macro clock branches and repair after the tree
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The spare flip-flops (flow/spares.tcl) get dont_touch once the tree is
# built: set before it, they would stop the tree builder (ODB-0370).
set spare_flops [get_cells -quiet spare_*_dff]
if {[llength $spare_flops] == 0} {
  utl::error FLW 1012 "no spare flip-flop found"
}
set_dont_touch $spare_flops
utl::info FLW 1013 "dont_touch on [llength $spare_flops] spare flip-flops"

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

# -----------------------------------------------------------------------------
# Library domain clocked no later than the FMA operands
# -----------------------------------------------------------------------------

# The binding setup paths run from the LIB read register (u_lib.rdata,
# behind the library unit's clock gate) through the sample conversion to the
# FMA operand registers (u_inv.operand_*, behind the inversion unit's gate).
# The tree builder balances the gates' subtrees by delay buffers in front of
# each gate, and left the library domain late: on run r15's signed-off
# database the read register was clocked at 3.324 ns and the operand
# register at 2.888 ns (slow corner), 0.44 ns against the paths that missed
# setup by 0.288 ns. Setup into the library domain had 0.85 ns or more (the
# read register from its macro, whose clock branch hangs on the same gate
# and moves with it) and hold out of it 0.31 ns or more, before the hold
# repair that follows.
#
# The library gate's clock pin is moved up the chain of buffers that feeds
# it, one buffer at a time: a buffer that drove only the gate is removed, one
# that drives other loads stays, and the gate's pin goes to its input net.
# It moves as long as every setup path into the library domain from elsewhere
# (its control registers, its macro's inputs and its clock gate's enable)
# keeps 0.5 ns on the estimates here, after the buffer's delay is taken off.
# Estimates at this stage read the library domain about 0.25 ns earlier
# against the operand registers than sign-off did on run r15's routed
# database, so the move goes on past the point where the two domains meet,
# until the read registers are clocked 0.4 ns before the operand registers
# on average. Further moves were not taken: each one makes the hold paths
# out of the library domain shorter by its delay, and all of them would have
# clocked the domain 1.26 ns early on run r15's tree.
proc mean_clock_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc worst_setup_slack {pins} {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc library_gate_trim {} {
  set keep 0.5
  set lead 0.4
  set block [ord::get_db_block]
  set gate [$block findInst u_library.u_gate.u_cell]
  set early_pins [get_pins u_lib.rdata*/CLK]
  set late_pins  [get_pins u_inv.operand_*/CLK]
  set into_pins  [concat [get_pins u_library.*/D] \
                    [get_pins -of_objects [get_cells u_lib.u_macro] -filter "direction==input"] \
                    [get_pins u_library.u_gate.u_cell/GATE]]
  if {$gate eq "NULL" || [llength $early_pins] == 0 || [llength $late_pins] == 0
      || [llength $into_pins] == 0} {
    utl::error FLW 933 "library gate, its registers or the operand registers not found"
  }
  set before [mean_clock_arrival $early_pins]
  set moved {}
  while {1} {
    set clock_pin [$gate findITerm CLK]
    set net [$clock_pin getNet]
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$driver eq "" || [llength [$net getBTerms]] != 0
        || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      break
    }
    set input_net [[$driver findITerm A] getNet]
    set input_loads 0
    foreach iterm [$input_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr input_loads
      }
    }
    # The upstream net takes one more load, within the fanout limit of 8.
    if {$loads > 1 && $input_loads >= 8} {
      break
    }
    set driver_name [$driver getName]
    set delay [expr {[get_property [get_pins $driver_name/X] arrival_max_rise]
                     - [get_property [get_pins $driver_name/A] arrival_max_rise]}]
    set slack [worst_setup_slack $into_pins]
    if {$slack - $delay < $keep
        || [mean_clock_arrival $early_pins] - $delay < [mean_clock_arrival $late_pins] - $lead} {
      break
    }
    $clock_pin disconnect
    if {$loads == 1} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      lappend moved "$driver_name removed"
    } else {
      lappend moved "$driver_name bypassed"
    }
    $clock_pin connect $input_net
    estimate_parasitics -placement
  }
  utl::info FLW 934 [format \
    "library gate moved above %d buffers (%s); mean clock arrival at the read registers %.3f -> %.3f ns, at the operand registers %.3f ns; worst setup slack into the library domain %.3f ns" \
    [llength $moved] [join $moved ", "] $before [mean_clock_arrival $early_pins] \
    [mean_clock_arrival $late_pins] [worst_setup_slack $into_pins]]
}
library_gate_trim

# Each repair round is followed by the removal of the one-load buffer chains
# it left (rebuffer_chains.tcl); the last round repairs what that changed.
source [file join [file dirname [info script]] rebuffer_chains.tcl]
repair_timing_helper
for {set round 1} {$round <= 2} {incr round} {
  if {[htd_rebuffer_chains] == 0} {
    break
  }
  estimate_parasitics -placement
  repair_timing_helper
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
