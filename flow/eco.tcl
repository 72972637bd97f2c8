# =============================================================================
# eco.tcl  timing and design-rule repair on the routed database
# =============================================================================
#
# The routed nets' extracted parasitics are what sign-off times, and they
# differ from the estimates that every earlier repair used: some long nets
# carry 2.5 times their estimated capacitance. This stage repairs on the
# extracted parasitics of the routed database, in rounds:
#
#   extract, read at every corner with sign-off's corner scaling; clock
#   fanout and clock-pin slew; repair_design; setup and hold repair;
#   legalize only the new and resized cells; incremental global route;
#   detailed route of every net from its global route; antenna repair;
#   filler.
#
# Nets that the repair creates or changes are estimated from placement until
# the next extraction, so a further round can follow when misses remain
# (HTD_ECO_ROUNDS), here or in a later run of this script on the result.
# HTD_ECO_INPUT and HTD_ECO_OUTPUT name the databases read and written in
# the results folder; the last run writes 6_1_fill, which the flow's final
# report and GDS steps take as they are.

source $::env(SCRIPTS_DIR)/load.tcl
set input  $::env(HTD_ECO_INPUT)
set output $::env(HTD_ECO_OUTPUT)
load_design $input.odb $input.sdc

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

set_dont_use $::env(DONT_USE_CELLS)
source $::env(PRE_GLOBAL_ROUTE_TCL)

# Constraints on the built tree, as after clock-tree synthesis. Scan enable
# stays free, so that shift paths keep their hold repair.
set ::clock_tree_built 1
source $::env(HTD_CTS_SDC)
unset_case_analysis [get_ports scan_en]

# Targets. The repair aims past sign-off's limits by these margins, since
# every net it touches is estimated, not extracted, until the next round.
set setup_margin     $::env(HTD_ECO_SETUP_MARGIN)
set hold_margin      0.06
set slew_margin      20
set cap_margin       20
set clock_slew_limit 120e-12
set clock_buffer     sg13g2_buf_8
set max_fanout       8
set max_rounds       $::env(HTD_ECO_ROUNDS)
set corners          $::env(CORNERS)

proc eco_report {title} {
  utl::info FLW 960 "--- $title"
  foreach corner $::corners {
    set setup [sta::worst_slack_scene [sta::find_scene $corner] max]
    set hold  [sta::worst_slack_scene [sta::find_scene $corner] min]
    utl::info FLW 961 [format "%s: setup %.3f ns, hold %.3f ns" $corner \
      [expr {$setup * 1e9}] [expr {$hold * 1e9}]]
  }
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# The worst setup or hold slack over every corner, and the sum of the
# setup and hold TNS over every corner, in ns
proc worst_slack_all {} {
  set worst 1e30
  foreach corner $::corners {
    foreach min_max {max min} {
      set worst [expr {min($worst, [sta::worst_slack_scene [sta::find_scene $corner] $min_max] * 1e9)}]
    }
  }
  return $worst
}

proc total_negative_slack_all {} {
  set total 0.0
  foreach corner $::corners {
    foreach min_max {max min} {
      set total [expr {$total + [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $min_max] * 1e9}]
    }
  }
  return $total
}

# -----------------------------------------------------------------------------
# Supply pins on the manufacturing grid
# -----------------------------------------------------------------------------

# A pin edge off the 5 nm grid breaks the kit's offgrid rule. The floorplan
# now places the pins on the grid; this keeps a database from before that
# fix consistent, and changes nothing otherwise.
set grid [$tech getManufacturingGrid]
set snapped 0
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  foreach bpin [$bterm getBPins] {
    set boxes {}
    foreach box [$bpin getBoxes] {
      lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set off 0
    foreach item $boxes {
      foreach value [lrange $item 1 end] {
        if {$value % $grid} {
          set off 1
        }
      }
    }
    if {!$off} {
      continue
    }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    $bpin setPlacementStatus $status
    foreach item $boxes {
      lassign $item layer x0 y0 x1 y1
      set dx [expr {$x0 % $grid}]
      set dy [expr {$y0 % $grid}]
      odb::dbBox_create $bpin $layer [expr {$x0 - $dx}] [expr {$y0 - $dy}] \
        [expr {$x1 - $dx}] [expr {$y1 - $dy}]
    }
    incr snapped
  }
}
utl::info FLW 962 "$snapped supply pins moved onto the [expr {$grid}] dbu grid"

# -----------------------------------------------------------------------------
# Extraction
# -----------------------------------------------------------------------------

# All nets are first estimated, so that the resizer estimates the nets that
# it changes; the extracted values then replace the estimates of all others.
# Sign-off times the slow corner with maximum and the fast corner with
# minimum capacitance, 12% either side of the extraction rules' nominal
# values, so each corner reads a copy whose capacitance unit is scaled so.
set capacitance_scale [dict create slow 1.12 typ 1.00 fast 0.88]

proc extract_and_read {name} {
  set spef $::env(RESULTS_DIR)/$name.spef
  if {![info exists ::extraction_corner]} {
    define_process_corner -ext_model_index 0 X
    set ::extraction_corner X
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::corners {
    set scale [dict get $::capacitance_scale $corner]
    set copy $::env(RESULTS_DIR)/${name}_$corner.spef
    set in  [open $spef r]
    set out [open $copy w]
    set found 0
    while {[gets $in line] >= 0} {
      if {!$found && [regexp {^\*C_UNIT 1 PF$} $line]} {
        set line "*C_UNIT $scale PF"
        set found 1
      }
      puts $out $line
    }
    close $in
    close $out
    if {!$found} {
      utl::error FLW 968 "no '*C_UNIT 1 PF' line in $spef"
    }
    lappend ::spef_copies $copy
  }
  read_extracted $name
}

# Every net estimated, then the extracted values of the routed nets at each
# corner. Reading them again after a cell swap brings the estimator back to
# a consistent state.
proc read_extracted {name} {
  estimate_parasitics -placement
  foreach corner $::corners {
    read_spef -corner $corner $::env(RESULTS_DIR)/${name}_$corner.spef
  }
}
set ::spef_copies {}

# -----------------------------------------------------------------------------
# State of cells, to find what a round changed
# -----------------------------------------------------------------------------

proc placed_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# -----------------------------------------------------------------------------
# Clock repairs
# -----------------------------------------------------------------------------

# Clock nets whose driver has more sinks than the kit's fanout limit are
# split into groups of nearby sinks, each behind a buffer of its own.
proc split_clock_fanout {} {
  set added 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] <= $::max_fanout} {
      continue
    }
    set ordered {}
    foreach iterm $sinks {
      set box [$iterm getBBox]
      lappend ordered [list [$box xCenter] [$box yCenter] $iterm]
    }
    set ordered [lsort -integer -index 0 $ordered]
    set groups [expr {int(ceil([llength $ordered] / double($::max_fanout)))}]
    set size [expr {int(ceil([llength $ordered] / double($groups)))}]
    for {set g 0} {$g < $groups} {incr g} {
      set members [lrange $ordered [expr {$g * $size}] [expr {($g + 1) * $size - 1}]]
      if {![llength $members]} {
        continue
      }
      insert_group_buffer $::clock_buffer $members eco_clkbuf
      incr added
    }
  }
  utl::info FLW 963 "$added clock buffers split nets over the fanout limit"
}


# Register and macro clock pins whose slew exceeds the target get a buffer
# near them, which drives them from a short wire.
proc repair_clock_slew {} {
  set slow {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[get_property $pin slew_max] * 1e-9 > $::clock_slew_limit} {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      dict lappend slow [[$iterm getNet] getName] $iterm
    }
  }
  set added 0
  dict for {net_name iterms} $slow {
    set members {}
    foreach iterm $iterms {
      set box [$iterm getBBox]
      lappend members [list [$box xCenter] [$box yCenter] $iterm]
    }
    insert_group_buffer $::clock_buffer $members eco_clkbuf
    incr added
  }
  utl::info FLW 964 "$added clock buffers for clock pins over [expr {$::clock_slew_limit * 1e12}] ps"
  return $added
}

# -----------------------------------------------------------------------------
# Antenna diodes out of the fanout count
# -----------------------------------------------------------------------------

# The resizer counts an antenna diode's pin as a load against the kit's
# fanout limit of 8, which sign-off counts without diodes. On a net over the
# limit only with its diodes counted, repair_design would split the loads
# and drive part of them from a small buffer on a long wire, whose delay
# stays estimated from placement until the next extraction. So on each net
# over the limit with its diodes counted, the diodes are taken off for
# repair_design, and each is then joined to the net that the input next to
# it is on by then, the one it protects. Only those nets: a net whose pins
# change loses its extracted parasitics to the placement estimate, and the
# setup and hold repair that follows would judge it on estimates.

proc detach_diodes {} {
  set detached {}
  set nets 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set diodes {}
    set inputs {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
        lappend diodes $iterm
      } else {
        lappend inputs $iterm
      }
    }
    if {[llength $diodes] == 0 || [llength $diodes] + [llength $inputs] <= $::max_fanout} {
      continue
    }
    incr nets
    foreach diode $diodes {
      set box [[$diode getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      # A diode on a net with no other input (one that protects a driver's
      # wire alone) goes back onto the same net.
      set nearest $net
      set best 1e30
      foreach sink $inputs {
        set pin [$sink getBBox]
        set distance [expr {abs(([$pin xMin] + [$pin xMax]) / 2 - $x) + abs(([$pin yMin] + [$pin yMax]) / 2 - $y)}]
        if {$distance < $best} {
          set best $distance
          set nearest $sink
        }
      }
      lappend detached [list $diode $nearest]
      $diode disconnect
    }
  }
  utl::info FLW 1111 "[llength $detached] antenna diodes taken off $nets nets over the fanout limit with them counted"
  return $detached
}

proc attach_diodes {detached} {
  foreach pair $detached {
    lassign $pair diode sink
    if {[string match *dbNet* $sink]} {
      set net $sink
    } else {
      set net [$sink getNet]
    }
    if {$net eq "NULL"} {
      utl::error FLW 1112 "the input beside diode [[$diode getInst] getName] has no net"
    }
    $diode connect $net
  }
  utl::info FLW 1113 "[llength $detached] antenna diodes joined again to the net of the input beside each"
}

# -----------------------------------------------------------------------------
# Slew and capacitance misses on extracted parasitics
# -----------------------------------------------------------------------------

# The resizer's repair_design judges every net on its own wire estimates, not
# on the parasitics read from the extraction, and left the misses that
# sign-off reads on run r09's routed database (four SRAM BIST address pins
# at 0.80 ns against 0.60, flip-flops driving 0.33 pF against 0.30, SRAM
# outputs at 0.08 pF against 0.06). This repair reads the misses from the
# timer, which holds the extracted figures, and buffers each at its cause:
#   - a load pin over the slew limit gets a buffer of its own beside its
#     cell, which drives it from a short wire;
#   - a macro output over its capacitance limit gets a buffer beside it,
#     which takes all the loads;
#   - a cell output over its capacitance limit has its loads split into
#     groups along the net, each behind a buffer at its centre.

set electrical_buffer sg13g2_buf_4
set electrical_groups_load 0.5

# Misses of the last timing update as {kind pin limit value}, read from
# report_check_types; a line that is not understood stops the stage.
proc electrical_misses {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set section ""
  set misses {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {$line eq "max slew"} {
      set section slew
      continue
    }
    if {$line eq "max capacitance"} {
      set section cap
      continue
    }
    if {[regexp {^Pin\s+Limit\s+(Slew|Cap)\s+Slack$} $line] || [regexp {^-+$} $line]} {
      continue
    }
    if {$section ne "" && [regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)$} \
        $line -> pin limit value slack]} {
      lappend misses [list $section $pin $limit $value]
      continue
    }
    utl::error FLW 971 "line not understood in the electrical check: '$line'"
  }
  return $misses
}

# The database pin of a timer pin name (instance/port)
proc find_iterm {name} {
  set slash [string last "/" $name]
  set inst_name [string range $name 0 [expr {$slash - 1}]]
  set port [string range $name [expr {$slash + 1}] end]
  set block [ord::get_db_block]
  foreach candidate [list $inst_name [string map {"\[" "\\\[" "\]" "\\\]"} $inst_name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      foreach try [list $port [string map {"\\" ""} $port]] {
        set iterm [$inst findITerm $try]
        if {$iterm ne "NULL"} {
          return $iterm
        }
      }
    }
  }
  utl::error FLW 972 "no database pin for '$name'"
}

proc timer_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    utl::error FLW 978 "no single timer pin for '$name'"
  }
  return $pin
}

# One buffer of the given cell at the centre of a group {x y iterm} of loads
proc insert_group_buffer {cell members prefix} {
  set xs {}
  set ys {}
  set pins {}
  foreach member $members {
    lassign $member x y iterm
    lappend xs $x
    lappend ys $y
    lappend pins [timer_pin $iterm]
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 / $::dbu}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 / $::dbu}]
  incr ::eco_buffers
  set name ${prefix}_$::eco_buffers
  insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
    -buffer_name $name -net_name ${name}_net
}
set ::eco_buffers 0

proc pin_member {iterm} {
  set box [$iterm getBBox]
  return [list [$box xCenter] [$box yCenter] $iterm]
}

# Drivers near their capacitance limit. Each round routes every net again,
# and the fresh route moves a net's capacitance by a few percent: on run
# r12's database, u_inv1.u_macro/A_DOUT[35] passed the stage and then read
# 64.13 fF against 64 fF in sign-off, and nine cell outputs stood above 90%
# of their limit (score_strip[4], a flop output, at 297 fF against 300 fF).
# So every driver pin whose extracted capacitance, at any corner loaded,
# exceeds its limit less near_cap_margin percent is repaired as a miss. The
# timer lists every pin with its limit, capacitance and slack, worst slack
# first; four digits of pF resolve 0.1 fF.
set near_cap_margin 10

proc near_limit_misses {} {
  set fraction [expr {1.0 - $::near_cap_margin / 100.0}]
  sta::redirect_string_begin
  report_check_types -max_capacitance -max_count 10000000 -digits 4
  set text [sta::redirect_string_end]
  set listed 0
  set misses {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || $line eq "max capacitance" || [regexp {^-+$} $line] ||
        [regexp {^Pin\s+Limit\s+Cap\s+Slack$} $line]} {
      continue
    }
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)$} \
        $line -> pin limit value slack state]} {
      incr listed
      if {$state eq "MET" && $limit > 0 && $value > $fraction * $limit} {
        lappend misses [list cap $pin $limit $value]
      }
      continue
    }
    utl::error FLW 986 "line not understood in the capacitance listing: '$line'"
  }
  if {$listed == 0} {
    utl::error FLW 987 "the capacitance listing names no pin"
  }
  utl::info FLW 988 "$listed driver pins read, [llength $misses] within $::near_cap_margin% of their capacitance limit"
  return $misses
}

proc repair_extracted_electrical {} {
  set misses [concat [electrical_misses] [near_limit_misses]]
  set done {}
  set added 0
  foreach miss $misses {
    lassign $miss kind name limit value
    set iterm [find_iterm $name]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set inst [$iterm getInst]
    if {$kind eq "slew" && [$iterm isInputSignal]} {
      # A load: its cell's pins on this net get a buffer beside them.
      set key "load [$net getName] [$inst getName]"
      if {[dict exists $done $key]} {
        continue
      }
      dict set done $key 1
      set members {}
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst && [$other isInputSignal]} {
          lappend members [pin_member $other]
        }
      }
      insert_group_buffer $::electrical_buffer $members eco_slewbuf
      incr added
      utl::info FLW 973 "$name: slew $value ns against $limit, buffered beside its cell"
      continue
    }
    # A driver over its capacitance (or slew) limit
    set driver {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      utl::warn FLW 974 "$name: $kind miss on a net without a driving cell, left"
      continue
    }
    set key "driver [$net getName]"
    if {[dict exists $done $key]} {
      continue
    }
    dict set done $key 1
    set loads {}
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        lappend loads [pin_member $other]
      }
    }
    if {![llength $loads]} {
      continue
    }
    if {[[$driver getInst] isBlock]} {
      # A macro output: one buffer beside the pin takes every load.
      set box [$driver getBBox]
      set members {}
      foreach load $loads {
        lappend members [list [$box xCenter] [$box yCenter] [lindex $load 2]]
      }
      insert_group_buffer $::electrical_buffer $members eco_capbuf
      incr added
      utl::info FLW 975 "$name: $kind $value against $limit, one buffer beside the macro pin"
      continue
    }
    # A cell output: loads in groups along the net's longer side
    set xs {}
    set ys {}
    foreach load $loads {
      lappend xs [lindex $load 0]
      lappend ys [lindex $load 1]
    }
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
    set loads [lsort -integer -index $axis $loads]
    set groups [expr {max(2, int(ceil($value / ($::electrical_groups_load * $limit))))}]
    set groups [expr {min($groups, [llength $loads])}]
    set size [expr {int(ceil([llength $loads] / double($groups)))}]
    for {set g 0} {$g < $groups} {incr g} {
      set members [lrange $loads [expr {$g * $size}] [expr {($g + 1) * $size - 1}]]
      if {[llength $members]} {
        insert_group_buffer $::electrical_buffer $members eco_capbuf
        incr added
      }
    }
    utl::info FLW 975 "$name: $kind $value against $limit, loads split into $groups buffered groups"
  }
  utl::info FLW 976 "[llength $misses] slew and capacitance misses on extracted parasitics, $added buffers"
}

# Macro outputs near their capacitance limit. The timer's violator list
# leaves macro output pins out: on run r12's database the worst capacitance
# check was u_inv1.u_macro/A_DOUT[35] at 64.13 fF against 64 fF at the slow
# corner, yet report_check_types -violators and the violation count gave
# none, and sign-off failed on it. Rerouting also moves a net's capacitance
# by a few percent. So each macro output net is read here directly, at
# every corner, and one whose capacitance exceeds its limit less cap_margin
# percent gets a buffer beside the pin, which takes all its loads. The limit
# is the smallest max_capacitance in the macro's Liberty views.
proc macro_cap_limits {} {
  set limits [dict create]
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isBlock]} {
      dict set masters [[$inst getMaster] getName] 1
    }
  }
  foreach master [dict keys $masters] {
    set files 0
    foreach var {SLOW_LIB_FILES TYP_LIB_FILES FAST_LIB_FILES} {
      foreach file $::env($var) {
        if {![string match ${master}_* [file tail $file]]} {
          continue
        }
        incr files
        set in [open $file r]
        set text [read $in]
        close $in
        foreach {all value} [regexp -all -inline {max_capacitance\s*:\s*([0-9.eE+-]+)\s*;} $text] {
          set farad [expr {$value * 1e-12}]
          if {![dict exists $limits $master] || $farad < [dict get $limits $master]} {
            dict set limits $master $farad
          }
        }
      }
    }
    if {$files != 3 || ![dict exists $limits $master]} {
      utl::error FLW 983 "$master: $files Liberty views found, limit [expr {[dict exists $limits $master] ? "read" : "not found"}]"
    }
  }
  return $limits
}

proc repair_macro_output_load {} {
  set limits [macro_cap_limits]
  set fraction [expr {1.0 - $::cap_margin / 100.0}]
  set checked 0
  set added 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isBlock]} {
      continue
    }
    set limit [dict get $limits [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      incr checked
      set timer_net [get_nets -of_objects [timer_pin $iterm]]
      set load 0.0
      foreach corner $::corners {
        set load [expr {max($load, [sta::Net_capacitance $timer_net [sta::find_scene $corner] max])}]
      }
      if {$load <= $fraction * $limit} {
        continue
      }
      set box [$iterm getBBox]
      set members {}
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          lappend members [list [$box xCenter] [$box yCenter] $other]
        }
      }
      if {![llength $members]} {
        continue
      }
      insert_group_buffer $::electrical_buffer $members eco_capbuf
      incr added
      utl::info FLW 984 [format "%s/%s: %.1f fF against %.1f fF, one buffer beside the pin" \
        [$inst getName] [[$iterm getMTerm] getName] [expr {$load * 1e15}] [expr {$limit * 1e15}]]
    }
  }
  utl::info FLW 985 "$checked macro output nets checked, $added buffered"
}

# -----------------------------------------------------------------------------
# Weak drivers of long routed nets
# -----------------------------------------------------------------------------

# Some long nets carry three times their estimated capacitance once routed
# (run r10: a buf_1 driving 277 fF at 1.74 ns of slew, a nand2_2 driving
# 238 fF, 0.30 ns short on u_regs.entry_data), and the setup repair, which
# re-estimates every net that it touches, then sees them as fixed. Before
# that repair, each driver of a routed net whose extracted slew exceeds
# driver_slew_target, on a path within driver_slack_window of the limit,
# takes the strongest drive of its own function, or a buffer beside it
# where the function has no stronger cell. The target was 0.6 ns until
# run r16, whose one setup miss (u_library.zero_q2 to u_inv.operand_a[22],
# -0.048 ns) runs through an sg13g2_nand3_1 that drives 42 fF of wire at
# 0.59 ns of slew, 0.56 ns of delay, and has no stronger drive in the kit.
set driver_slew_target  0.4
set driver_slack_window 0.3
set driver_buffer       sg13g2_buf_8

proc stronger_master {master} {
  if {![regexp {^(.*)_([0-9]+)$} $master -> base drive]} {
    return ""
  }
  set best ""
  set best_drive $drive
  foreach cell [get_lib_cells -quiet ${base}_*] {
    set name [get_name $cell]
    if {![regexp "^[string map {. \\.} $base]_(\[0-9\]+)\$" $name -> other]} {
      continue
    }
    if {$other > $best_drive && $other <= 8 && ![dont_used $name]} {
      set best $name
      set best_drive $other
    }
  }
  return $best
}

proc dont_used {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc find_slow_drivers {} {
  set block [ord::get_db_block]
  set checked 0
  set fixes {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [[$driver getInst] isBlock]} {
      continue
    }
    incr checked
    set pin [timer_pin $driver]
    set slew [get_property $pin slew_max]
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slew] || ![string is double -strict $slack]} {
      continue
    }
    if {$slew > $::driver_slew_target && $slack < $::driver_slack_window} {
      lappend fixes [list $driver $net $slew $slack]
    }
  }
  utl::info FLW 982 "$checked routed nets checked, [llength $fixes] weak drivers"
  return $fixes
}

# The stronger drive where the function has one; returns the drivers left
# for a buffer.
proc swap_slow_drivers {fixes} {
  set left {}
  set ::driver_swaps 0
  foreach fix $fixes {
    lassign $fix driver net slew slack
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set stronger [stronger_master $master]
    if {$stronger eq ""} {
      lappend left $fix
      continue
    }
    replace_cell [$inst getName] $stronger
    incr ::driver_swaps
    utl::info FLW 980 [format "%s: %s to %s (slew %.2f ns, slack %.3f ns)" \
      [$inst getName] $master $stronger $slew $slack]
  }
  return $left
}

proc buffer_slow_drivers {fixes} {
  foreach fix $fixes {
    lassign $fix driver net slew slack
    set inst [$driver getInst]
    set box [$driver getBBox]
    set members {}
    foreach iterm [[$driver getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend members [list [$box xCenter] [$box yCenter] $iterm]
      }
    }
    if {[llength $members]} {
      insert_group_buffer $::driver_buffer $members eco_drvbuf
      utl::info FLW 981 [format "%s: %s buffered beside its output (slew %.2f ns, slack %.3f ns)" \
        [$inst getName] [[$inst getMaster] getName] $slew $slack]
    }
  }
}

# -----------------------------------------------------------------------------
# Router patches
# -----------------------------------------------------------------------------

# Number of patch shapes (RECT entries) in the signal wires: the detailed
# router writes them for minimum area and notches, and extraction drops them.
proc patch_count {} {
  set count 0
  set decoder [odb::dbWireDecoder]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $decoder begin $wire
    while {1} {
      set op [$decoder next]
      if {$op == $::odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$op == $::odb::dbWireDecoder_RECT} {
        incr count
      }
    }
  }
  return $count
}

# Only new and resized cells move: the rest are held where they stand.
proc legalize_changed {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $::cells_before $name]} {
      continue
    }
    set before [dict get $::cells_before $name]
    if {[lindex $before 0] eq [[$inst getMaster] getName]} {
      lappend held [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus FIRM
    }
  }
  detailed_placement
  foreach item $held {
    lassign $item inst status
    $inst setPlacementStatus $status
  }
}

proc destroy_signal_wires {} {
  set destroyed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  incr ::wires_destroyed $destroyed
  return $destroyed
}

# -----------------------------------------------------------------------------
# Rounds
# -----------------------------------------------------------------------------

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

set drc_report $::env(REPORTS_DIR)/${output}_drc.rpt
set unchanged 0
utl::info FLW 977 "[patch_count] router patch shapes in $input.odb"

for {set round 1} {$round <= $max_rounds} {incr round} {
  # Filler comes out, and the global router follows every change, before
  # the parasitics are read: a netlist change between the reading and the
  # repair leaves the resizer's parasitics inconsistent (EST-0104).
  remove_fillers
  global_route -start_incremental

  extract_and_read ${output}_round$round
  eco_report "round $round, routed as it stands"
  if {$round == 1} {
    set input_worst [worst_slack_all]
    set input_tns   [total_negative_slack_all]
  }

  # A round with no miss at any corner ends the stage; in the first round
  # nothing has been changed, and the input database is the result.
  set clean 1
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    if {[sta::worst_slack_scene $scene max] < 0 || [sta::worst_slack_scene $scene min] < 0} {
      set clean 0
    }
  }
  if {$clean && [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0} {
    utl::info FLW 965 "round $round: no misses left"
    if {$round == 1} {
      set unchanged 1
    } else {
      global_route -end_incremental
      filler_placement $::env(FILL_CELLS)
      global_connect
    }
    break
  }

  set cells_before [placed_cells]
  set ::wires_destroyed 0

  # Weak drivers first, since a cell swap leaves the estimator inconsistent
  # (EST-0104) until the parasitics are read again.
  set slow_drivers [swap_slow_drivers [find_slow_drivers]]
  if {$::driver_swaps} {
    read_extracted ${output}_round$round
  }

  # Clock tree: fanout, then slew at the sinks
  split_clock_fanout
  repair_clock_slew

  # Slew and capacitance misses that the extracted parasitics show, then
  # those of the resizer's own estimates, then fanout, setup and hold
  repair_extracted_electrical
  repair_macro_output_load
  buffer_slow_drivers $slow_drivers
  set detached [detach_diodes]
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  attach_diodes $detached
  # On the routed database the setup repair sizes cells and swaps pins, and
  # inserts no buffer: its rebuffer move strung 27 sg13g2_buf_1 in series
  # (3 ns) on one path in run r16's first attempt, which then missed by
  # 0.5 ns, and removing such chains here stops the incremental global
  # router (GRT-0703, second and third attempts), although it serves at the
  # earlier stages.
  repair_timing -setup -skip_buffering -setup_margin $setup_margin -repair_tns 100 -verbose
  repair_timing -hold -hold_margin $hold_margin -verbose

  legalize_changed
  check_placement -verbose

  # The detailed router here does not keep the wires of unchanged nets
  # while it routes the changed ones: with the old wires in place it routed
  # every net again over them (592,052 violations after its first pass).
  # So every signal wire is removed, and all nets are routed afresh from
  # their global routes, which are those of the first routing except where
  # the repair changed a net.
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $now} {
      incr moved
    }
  }
  destroy_signal_wires
  utl::info FLW 966 "round $round: $moved cells new, resized or moved; $::wires_destroyed nets to route again"

  global_route -end_incremental -verbose
  detailed_route -output_drc $drc_report -verbose 1

  # Rerouted long nets can break the antenna rule again.
  for {set pass 0} {$pass < 2 && [check_antennas]} {incr pass} {
    repair_antennas
    detailed_route -output_drc $drc_report -verbose 1
  }
  check_antennas -report_file $::env(REPORTS_DIR)/${output}_antennas.log

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
}

if {$unchanged} {
  # Nothing was changed, but the extraction above has dropped the router's
  # patch shapes from the database in memory: the input files are the
  # result.
  file copy -force $::env(RESULTS_DIR)/$input.odb $::env(RESULTS_DIR)/$output.odb
  file copy -force $::env(RESULTS_DIR)/$input.sdc $::env(RESULTS_DIR)/$output.sdc
  utl::info FLW 969 "$input copied to $output unchanged"
  file delete {*}$::spef_copies
  exit
}

if {![design_is_routed]} {
  utl::error FLW 967 "the repaired design has unrouted nets"
}

# The database is written before the last extraction, since extraction
# drops the detailed router's patch shapes (the minimum-area and notch
# patches) from the wires: a database written after it breaks the routing
# rules wherever the router had patched.
write_db $::env(RESULTS_DIR)/$output.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/$output.sdc
utl::info FLW 970 "[patch_count] router patch shapes in $output.odb"

extract_and_read ${output}_final
eco_report "after the last round"

# A repair round routes every net again, so its routed result can read
# worse than the database it started from (run r16's first attempt: -0.181
# ns after round 1, -0.682 ns after round 2). A result with a negative
# slack is kept only when its TNS, setup and hold summed over the corners,
# is no worse than its input's; otherwise the input stands as the output,
# as if nothing had been changed. (The worst slack alone decided in run
# r16's third attempt, and rejected a round that had closed hold at every
# corner for 0.001 ns more of setup at one endpoint.)
set output_worst [worst_slack_all]
set output_tns   [total_negative_slack_all]
set figures [format "worst slack %.3f ns and TNS %.3f ns after the repair, against %.3f ns and %.3f ns before" \
  $output_worst $output_tns $input_worst $input_tns]
if {$output_worst < 0 && $output_tns < $input_tns} {
  file copy -force $::env(RESULTS_DIR)/$input.odb $::env(RESULTS_DIR)/$output.odb
  file copy -force $::env(RESULTS_DIR)/$input.sdc $::env(RESULTS_DIR)/$output.sdc
  utl::info FLW 989 "$figures: $input kept as $output"
} else {
  utl::info FLW 989 "$figures: the repair is kept"
}
file delete {*}$::spef_copies
