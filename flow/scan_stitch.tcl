# =============================================================================
# scan_stitch.tcl  scan chains stitched by placement
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place_unstitched.odb 3_place.sdc
source $::env(LAYER_PARASITICS_FILE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set chain_count   8
set stripe_height 30.24
set port_buffer   sg13g2_buf_4
set tie_cell      sg13g2_tielo
set and_cell      sg13g2_and2_1

# A first stage must be followed on its chain by its own second stage, so
# that its output reaches no flip-flop but the next stage.
set first_stages {u_mbist.u_start_sync.stage1_q* u_tap.u_done_sync.stage1_q* u_reset_sync.sync1_q*}

# -----------------------------------------------------------------------------
# Clock source of each scan flip-flop
# -----------------------------------------------------------------------------

# Clock nets are traced back through clock gates, buffers and inverters to
# the input port that feeds them.
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      utl::error FLW 920 "clock of [$inst getName] cannot be traced"
    }
    set net [$input getNet]
  }
  utl::error FLW 921 "clock net [$net getName] is deeper than 32 cells"
}

set core_flops {}
set other_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCE] eq "NULL" || [$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net ne "NULL" && [clock_port $clock_net] eq "clk"} {
    lappend core_flops $inst
  } else {
    lappend other_flops $inst
  }
}
utl::info FLW 922 "[llength $core_flops] scan flip-flops on clk, [llength $other_flops] off the chains"

# -----------------------------------------------------------------------------
# Links of the chains
# -----------------------------------------------------------------------------

# A link is one flip-flop, or a synchronizer's first and second stage.
proc is_first_stage {inst} {
  foreach pattern $::first_stages {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

set seconds {}
foreach inst $core_flops {
  if {![is_first_stage $inst]} {
    continue
  }
  set loads {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set load [lindex $loads 0]
  if {[llength $loads] != 1 || [[$load getMTerm] getName] ne "D"} {
    utl::error FLW 923 "first stage [$inst getName] does not drive one flip-flop alone"
  }
  set second([$inst getName]) [$load getInst]
  lappend seconds [[$load getInst] getName]
}

set links {}
foreach inst $core_flops {
  if {[$inst getName] in $seconds} {
    continue
  }
  lassign [$inst getLocation] x y
  set link [list $inst]
  if {[info exists second([$inst getName])]} {
    lappend link $second([$inst getName])
  }
  lappend links [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $link]
}

# -----------------------------------------------------------------------------
# Partition by location
# -----------------------------------------------------------------------------

# Each split halves the chain count across the longer side of the group,
# so every chain gets a compact region of about equal flop count.
proc split_links {links count} {
  if {$count == 1} {
    return [list $links]
  }
  set xs [lmap link $links {lindex $link 0}]
  set ys [lmap link $links {lindex $link 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index $axis $links]
  set lower_count [expr {$count / 2}]
  set cut [expr {[llength $sorted] * $lower_count / $count}]
  return [concat [split_links [lrange $sorted 0 [expr {$cut - 1}]] $lower_count] \
                 [split_links [lrange $sorted $cut end] [expr {$count - $lower_count}]]]
}

# Links run along stripes from the south, alternating direction.
proc serpentine {links stripe_height} {
  set y0 [tcl::mathfunc::min {*}[lmap link $links {lindex $link 1}]]
  set keyed {}
  foreach link $links {
    lassign $link x y
    set stripe [expr {int(($y - $y0) / $stripe_height)}]
    set key [expr {$stripe % 2 ? -$x : $x}]
    lappend keyed [list $stripe $key $link]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
  return $order
}

set groups [split_links $links $chain_count]

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------

# New cells go to the row nearest the pin, because the test channel beside
# STAGE has no rows and the legalizer would move them far.
proc place_near {inst x y} {
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x > [$box xMax]} {
      continue
    }
    set distance [expr {abs([$box yMin] - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set row_y [$box yMin]
    }
  }
  if {$best eq ""} {
    utl::error FLW 924 "no row under x [expr {$x / 1000.0}] for [$inst getName]"
  }
  $inst setLocation $x $row_y
  $inst setPlacementStatus PLACED
}

proc port_center {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

proc add_port_buffer {name input_net output_net bterm} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::port_buffer] $name]
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $output_net
  place_near $inst {*}[port_center $bterm]
  return $inst
}

# -----------------------------------------------------------------------------
# Scan enable
# -----------------------------------------------------------------------------

set scan_en_port [$block findBTerm scan_en]
set scan_en_net  [odb::dbNet_create $block scan_en_buffered]
set scan_en_loads [[$scan_en_port getNet] getITerms]
add_port_buffer scan_en_buffer [$scan_en_port getNet] $scan_en_net $scan_en_port

# The clock gates' test enable reads scan_en in the RTL. Its logic moves
# behind the buffer too, since shift mode times scan_en as a port, and a
# timed port must meet its buffer alone.
foreach iterm $scan_en_loads {
  $iterm disconnect
  $iterm connect $scan_en_net
}

# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------

# The RTL holds scan_out low outside test mode, so each chain's output is
# gated with test_mode ahead of its port buffer. The netlist then matches the
# RTL in functional mode, and no unreset last flop shows at the port.
# test_mode is static and under case analysis, so the flow gives it no
# input buffer, and the gates take the port's net.
set test_mode_net [[$block findBTerm test_mode] getNet]

set report [open $::env(HTD_REPORTS)/scan_chains.txt w]
puts $report [format "%-6s %8s %10s  %-44s %s" chain flops wire_mm first last]

set chain 0
foreach group $groups {
  set in_port  [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]

  set in_net [odb::dbNet_create $block "scan_in_buffered_$chain"]
  add_port_buffer "scan_in_buffer_$chain" [$in_port getNet] $in_net $in_port

  set previous $in_net
  set flops {}
  set wire 0.0
  lassign [port_center $in_port] last_x last_y
  foreach link [serpentine $group $stripe_height] {
    foreach inst [lindex $link 2] {
      [$inst findITerm SCE] connect $scan_en_net
      [$inst findITerm SCD] connect $previous
      set previous [[$inst findITerm Q] getNet]
      lappend flops $inst
      lassign [$inst getLocation] x y
      set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
      set last_x $x
      set last_y $y
    }
  }

  if {[is_first_stage [lindex $flops end]]} {
    utl::error FLW 925 "chain $chain ends on the first stage [[lindex $flops end] getName]"
  }

  # The RTL ties scan_out low, and the tie cell gives way to the port buffer.
  set out_net [$out_port getNet]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    if {[[$tie getMaster] getName] ne $tie_cell} {
      utl::error FLW 926 "scan_out\[$chain\] is driven by [$tie getName], a tie cell expected"
    }
    odb::dbInst_destroy $tie
  }
  set gated_net [odb::dbNet_create $block "scan_out_gated_$chain"]
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster $and_cell] "scan_out_gate_$chain"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $test_mode_net
  [$gate findITerm X] connect $gated_net
  place_near $gate {*}[port_center $out_port]
  add_port_buffer "scan_out_buffer_$chain" $gated_net $out_net $out_port
  lassign [port_center $out_port] x y
  set wire [expr {($wire + abs($x - $last_x) + abs($y - $last_y)) / $dbu / 1000.0}]

  puts $report [format "%-6d %8d %10.1f  %-44s %s" $chain [llength $flops] $wire \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  utl::info FLW 927 [format "chain %d: %d flip-flops, %.1f mm" $chain [llength $flops] $wire]
  incr chain
}

# -----------------------------------------------------------------------------
# Flip-flops off the chains
# -----------------------------------------------------------------------------

# TCK flops keep a scan flop's footprint but never shift. Each gets its own
# tie cell on SCE and SCD. The tie's net needs a name apart from the cell's,
# because a Verilog netlist cannot hold a wire and a cell of one name.
foreach inst $other_flops {
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster $tie_cell] "[$inst getName]_scan_tie"]
  set net [odb::dbNet_create $block "[$inst getName]_scan_low"]
  [$tie findITerm L_LO] connect $net
  [$inst findITerm SCE] connect $net
  [$inst findITerm SCD] connect $net
  lassign [$inst getLocation] x y
  place_near $tie $x $y
}
puts $report "[llength $other_flops] flip-flops off the chains, SCE and SCD tied low"
close $report

# -----------------------------------------------------------------------------
# Buffering and legalization
# -----------------------------------------------------------------------------

# The resizer leaves nets under case analysis alone, so the scan enable is
# freed here to get its buffer tree.
global_connect
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -verbose

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/3_place.odb
