# =============================================================================
# timing_report.tcl  placed slow-corner setup timing by unit
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report_dir $::env(HTD_REPORTS)
file mkdir $report_dir

# -----------------------------------------------------------------------------
# Units by instance name
# -----------------------------------------------------------------------------

proc unit_of {name} {
  set head [lindex [split [string map {\\ ""} $name] "./"] 0]
  switch -regexp -- $head {
    {^u_(ingest|stage)$}              { return ingest }
    {^u_corr[0-3]?$}                  { return corr }
    {^u_(inv[0-3]?|pivot|fma)$}       { return inv }
    {^u_(library|lib)$}               { return library }
    {^u_(score|coef[0-3])$}           { return score }
    {^u_(egress|regs|mbist|tap)$}     { return [string range $head 2 end] }
    default                           { return top }
  }
}

# -----------------------------------------------------------------------------
# Violating endpoints
# -----------------------------------------------------------------------------

# Endpoints within 1 ns of failing are listed too, so that every unit's
# margin shows before the tree and repair are built.
set near_slack 1.0
set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max $near_slack -sort_by_slack]

set units {ingest corr inv library score egress regs mbist tap top}
foreach unit $units {
  set count($unit) 0
  set near($unit) 0
  set tns($unit) 0.0
  set worst($unit) ""
}

set violations 0
foreach path $paths {
  set endpoint [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set unit [unit_of $endpoint]
  incr near($unit)
  if {$slack < 0.0} {
    incr violations
    incr count($unit)
    set tns($unit) [expr {$tns($unit) + $slack}]
  }
  if {$worst($unit) eq ""} {
    set worst($unit) [list $slack $endpoint [get_full_name [get_property $path startpoint]]]
  }
}

set out [open $report_dir/place_timing.txt w]
puts $out "Placed setup timing, slow corner (1.08 V, 125 C), placement parasitics\n"
puts $out [format "%-18s %10s" "WNS (ns)" [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]]]
puts $out [format "%-18s %10s" "TNS (ns)" [format %.3f [expr {[sta::total_negative_slack_cmd max] * 1e9}]]]
puts $out [format "%-18s %10d" "violating ends" $violations]
puts $out ""
puts $out [format "%-8s %8s %8s %9s %11s  %s" unit failing "< 1 ns" "worst_ns" "tns_ns" "worst endpoint (from)"]
foreach unit $units {
  if {$near($unit) == 0} {
    continue
  }
  lassign $worst($unit) slack endpoint startpoint
  puts $out [format "%-8s %8d %8d %9.3f %11.3f  %s (%s)" \
    $unit $count($unit) $near($unit) $slack $tns($unit) $endpoint $startpoint]
}
close $out

# -----------------------------------------------------------------------------
# Worst path of each unit
# -----------------------------------------------------------------------------

set detail $report_dir/place_paths.txt
close [open $detail w]
foreach unit $units {
  if {$near($unit) == 0} {
    continue
  }
  set endpoint [lindex $worst($unit) 1]
  set pin [get_pins -quiet $endpoint]
  if {$pin eq ""} {
    set pin [get_ports $endpoint]
  }
  set channel [open $detail a]
  puts $channel "\n=== $unit"
  close $channel
  report_checks -path_delay max -scenes slow -to $pin -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 3 >> $detail
}

puts [exec cat $report_dir/place_timing.txt]
