# =============================================================================
# check_spare_access.tcl  router access points on spare and revision pins
# =============================================================================

# An ECO's detailed route stops on a pin that has no access point
# (DRT-1231). Connected pins must have the router's own access points in
# the routed database. The router computes none for open pins, so in this
# session each open pin of a spare or revision cell gets a probe net of its
# own, and pin access runs for them. Nothing is written back.

read_db $::env(HTD_CHECK_ODB)
set block [ord::get_db_block]

set failures 0
proc fail {message} {
  incr ::failures
  if {$::failures <= 20} {
    puts "FAIL: $message"
  }
}

# Pins of spare and revision cells
set pins {}
set spare_cells 0
set revision_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name]} {
    incr spare_cells
  } elseif {[regexp {^u_rev[./]u_bit\d[./]tie_(hi|lo)$} $name]} {
    incr revision_cells
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      lappend pins $iterm
    }
  }
}
if {$spare_cells == 0 || $revision_cells != 16} {
  puts "FAIL: $spare_cells spare cells and $revision_cells revision cells found"
  exit 1
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Connected pins, as routed
set open_pins {}
foreach iterm $pins {
  if {[$iterm getNet] eq "NULL"} {
    lappend open_pins $iterm
  } elseif {[llength [$iterm getPrefAccessPoints]] == 0} {
    fail "[pin_name $iterm] has no access point in the routed database"
  }
}

# Open pins, on probe nets. The cells are dont_touch, which refuses a new
# connection, so the flag is cleared in this session.
set probe 0
foreach iterm $open_pins {
  [$iterm getInst] setDoNotTouch 0
  $iterm connect [odb::dbNet_create $block access_probe_[incr probe]]
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
pin_access
foreach iterm $open_pins {
  if {[llength [$iterm getPrefAccessPoints]] == 0} {
    fail "open pin [pin_name $iterm] has no access point"
  }
}
puts "[llength $pins] pins of $spare_cells spare and $revision_cells revision cells, [llength $open_pins] of them open"

if {$failures > 0} {
  puts "check_spare_access: $failures pins without an access point"
  exit 1
}
puts "check_spare_access: every pin has an access point"
