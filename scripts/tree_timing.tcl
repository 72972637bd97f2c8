# =============================================================================
# tree_timing.tcl  timing and clock latency of one mode after the tree
# =============================================================================

# Run once a mode and corner, with MODE, CORNER (slow or fast) and ODB in the
# environment, and SPEF as well for the global router's parasitics.
set mode   $::env(MODE)
set corner $::env(CORNER)
set odb    $::env(ODB)

set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_suffix   [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]

read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_${corner_suffix}.lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
               RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist} {
  read_liberty $sram_dir/${macro}_${sram_suffix}.lib
}
read_db $odb
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Parasitics are loaded before the SDC as well as after it, because the
# port budgets take their reference register when the SDC is read.
proc parasitics {} {
  if {![info exists ::env(SPEF)]} {
    estimate_parasitics -placement
    return
  }
  set corner_file "[file rootname $::env(SPEF)]_$::corner.spef"
  if {[file exists $corner_file]} {
    read_spef $corner_file
  } else {
    read_spef $::env(SPEF)
  }
}
parasitics

set ::clock_tree_built 1
read_sdc constraints/htd_${mode}.sdc
parasitics

puts "mode $mode corner $corner parasitics [expr {[info exists ::env(SPEF)] ? "global route" : "placement"}]"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

# -----------------------------------------------------------------------------
# Clock latency of registers and macros
# -----------------------------------------------------------------------------

proc latency {pin} {
  set vertex [lindex [$pin vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set time [[$paths next] arrival]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  return [expr {$latest eq "" ? "" : $latest * 1e9}]
}

proc summary {label values} {
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  set mean [expr {$total / [llength $values]}]
  puts [format "%-24s %6d %8.3f %8.3f %8.3f %8.3f" $label [llength $values] \
    [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values] \
    [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
}

set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}

set register_latency {}
set unit_latency [dict create]
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set inst [get_full_name [get_cells -of_objects $pin]]
  if {$inst in $macros} {
    continue
  }
  set value [latency $pin]
  if {$value ne ""} {
    lappend register_latency $value
    dict lappend unit_latency [lindex [split $inst .] 0] $value
  }
}

puts ""
puts [format "%-24s %6s %8s %8s %8s %8s" "clk latency (ns)" sinks min mean max spread]
summary registers $register_latency
foreach unit [lsort [dict keys $unit_latency]] {
  if {[llength [dict get $unit_latency $unit]] >= 8} {
    summary "  $unit" [dict get $unit_latency $unit]
  }
}

set macro_latency {}
foreach name $macros {
  set values {}
  foreach pin_name {A_CLK A_BIST_CLK B_CLK B_BIST_CLK} {
    set pin [get_pins -quiet "$name/$pin_name"]
    if {$pin ne ""} {
      lappend values [latency $pin]
    }
  }
  lappend macro_latency {*}$values
  summary [lindex [split $name .] 0] $values
}
summary macros $macro_latency

puts ""
report_clock_skew -setup -digits 3
report_clock_skew -hold -digits 3
report_checks -path_delay max -group_path_count 1 -digits 3
report_checks -path_delay min -group_path_count 1 -digits 3
