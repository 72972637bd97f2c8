# =============================================================================
# check_flow.tcl  constraints, macros and supplies of the placed design
# =============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

set report_dir $::env(HTD_REPORTS)
file mkdir $report_dir
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

proc captured {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# The mode SDC is read afresh from its source, since write_sdc drops names
# that match nothing.
set sdc_log $report_dir/check_sdc_read.txt
if {[catch {tee -file $sdc_log -quiet [list read_sdc $::env(SDC_FILE)]} message]} {
  fail "SDC does not read: $message"
}
foreach line [split [captured $sdc_log] "\n"] {
  if {[regexp {not found|no valid objects|matches nothing} $line]} {
    fail "SDC: $line"
  }
}

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Scan inputs stay floating until the chains are stitched after placement,
# and only those are left out of the unconstrained endpoints.
set floating_scan {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  foreach pin {SCD SCE} {
    set term [$inst findITerm $pin]
    if {$term ne "NULL" && [$term getNet] eq "NULL"} {
      dict set floating_scan [string map {\\ ""} "[$inst getName]/$pin"] 1
    }
  }
}

# Clock pins tied low by a tie cell are constant, as on the spare
# flip-flops (flow/spares.tcl), and are left out of the pins with no clock.
set tied_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  set term [$inst findITerm CLK]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    continue
  }
  set driver [[$term getNet] getFirstOutput]
  if {$driver ne "NULL" && [regexp {^sg13g2_tie(lo|hi)$} [[[$driver getInst] getMaster] getName]]} {
    dict set tied_clocks [string map {\\ ""} "[$inst getName]/CLK"] 1
  }
}

set setup_log $report_dir/check_setup.txt
tee -file $setup_log -quiet {check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops}
set unexplained 0
set skipped 0
set tied 0
foreach line [split [captured $setup_log] "\n"] {
  set item [string trim $line]
  if {$item eq "" || [string match "Warning: There are *" $item]} {
    continue
  }
  if {[dict exists $floating_scan [string map {\\ ""} $item]]} {
    incr skipped
    continue
  }
  if {[dict exists $tied_clocks [string map {\\ ""} $item]]} {
    incr tied
    continue
  }
  incr unexplained
  if {$unexplained <= 20} {
    fail "check_setup: $item"
  }
}
puts "check_setup: $unexplained items, $skipped floating scan inputs and $tied tied clock pins left out"
if {$unexplained > 20} {
  fail "check_setup: [expr {$unexplained - 20}] more items in $setup_log"
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set grid  [expr {round(0.005 * [$block getDbUnitsPerMicron])}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
if {[llength $macros] != 15} {
  fail "[llength $macros] macros, 15 expected"
}

foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    fail "$name is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "$name is off the manufacturing grid"
  }
}

for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

set placement_log $report_dir/check_placement.txt
if {[catch {tee -file $placement_log -quiet {check_placement -verbose}} message]} {
  fail "check_placement: $message"
}

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $report_dir/check_power_grid_$net.txt} message]} {
    fail "check_power_grid $net: $message"
  }
}

foreach inst $macros {
  foreach term [$inst getITerms] {
    set mterm [$term getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$term getNet]
    if {$net eq "NULL"} {
      fail "[$inst getName]/[$mterm getName] has no supply net"
    } elseif {[$net getName] ne [expr {[$mterm getSigType] eq "POWER" ? "VDD" : "VSS"}]} {
      fail "[$inst getName]/[$mterm getName] is on [$net getName]"
    }
  }
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

if {[llength $failures] > 0} {
  puts "check_flow: [llength $failures] failures"
  exit 1
}
puts "check_flow: constraints, macros and supplies pass"
