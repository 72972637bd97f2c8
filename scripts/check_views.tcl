# =============================================================================
# check_views.tcl  load hand-off views and list their pins
# =============================================================================

# Run by scripts/check_views.py for one group of views (CHECK_STEP). Each
# view is read between "view-begin" and "view-end" lines, so that a message
# about a view can be told from one about the kit's files.

set step   $::env(CHECK_STEP)
set macros $::env(CHECK_MACROS)
set design htd

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

proc load_view {file script} {
  if {![file readable $file]} {
    error "view $file cannot be read"
  }
  puts "view-begin $file"
  uplevel #0 $script
  puts "view-end $file"
}

proc port {file name kind} {
  puts "port $file $name $kind"
}

proc read_kit_lef {} {
  read_lef $::platform_dir/lef/sg13g2_tech.lef
  read_lef $::platform_dir/lef/sg13g2_stdcell.lef
  foreach macro $::macros {
    read_lef $::sram_dir/lef/$macro.lef
  }
}

proc read_kit_liberty {} {
  read_liberty $::platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  foreach macro $::macros {
    read_liberty $::sram_dir/lib/${macro}_typ_1p20V_25C.lib
  }
}

proc link_netlist {file} {
  load_view $file [list read_verilog $file]
  load_view $file [list link_design $::design]
  foreach bterm [[ord::get_db_block] getBTerms] {
    port $file [$bterm getName] [string tolower [$bterm getIoType]]
  }
}

# -----------------------------------------------------------------------------
# Abstract and timing models
# -----------------------------------------------------------------------------

if {$step eq "abstract"} {
  read_lef $platform_dir/lef/sg13g2_tech.lef
  set lef $::env(CHECK_LEF)
  load_view $lef [list read_lef $lef]
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    error "$lef has no macro $design"
  }
  foreach mterm [$master getMTerms] {
    set kind [string tolower [$mterm getIoType]]
    if {[$mterm getSigType] in {POWER GROUND}} {
      set kind [string tolower [$mterm getSigType]]
    }
    port $lef [$mterm getName] $kind
  }

  foreach liberty $::env(CHECK_LIBERTY) {
    set before {}
    foreach cell [get_lib_cells -quiet */$design] {
      lappend before [get_full_name $cell]
    }
    load_view $liberty [list read_liberty $liberty]
    set cells {}
    foreach cell [get_lib_cells -quiet */$design] {
      if {[get_full_name $cell] ni $before} {
        lappend cells $cell
      }
    }
    if {[llength $cells] != 1} {
      error "$liberty holds [llength $cells] new cells named $design, 1 expected"
    }
    set ports [[lindex $cells 0] liberty_port_iterator]
    while {[$ports has_next]} {
      set lib_port [$ports next]
      set kind [sta::liberty_port_direction $lib_port]
      if {[$lib_port is_bus]} {
        set members [$lib_port member_iterator]
        while {[$members has_next]} {
          port $liberty [get_name [$members next]] $kind
        }
        $members finish
      } else {
        port $liberty [get_name $lib_port] $kind
      }
    }
    $ports finish
  }
  exit
}

# -----------------------------------------------------------------------------
# Netlist and constraints
# -----------------------------------------------------------------------------

if {$step eq "netlist"} {
  read_kit_lef
  read_kit_liberty
  link_netlist $::env(CHECK_NETLIST)

  set sdc $::env(CHECK_SDC)
  load_view $sdc [list read_sdc $sdc]
  foreach clock [all_clocks] {
    puts "clock $sdc [get_name $clock]"
  }
  exit
}

# -----------------------------------------------------------------------------
# Netlist with supplies and parasitics
# -----------------------------------------------------------------------------

# The kit's cell Liberty has no supply pins, so this netlist is linked
# against the LEF masters alone, and the Liberty follows for the parasitics.
# Every master then lacks a Liberty cell while it is linked, as intended.
if {$step eq "parasitics"} {
  read_kit_lef
  suppress_message ORD 2011
  link_netlist $::env(CHECK_NETLIST)
  unsuppress_message ORD 2011
  read_kit_liberty

  # A driver left unannotated is allowed only on a net without loads (a
  # tree's dummy load, an unused macro output), and on the supply ports,
  # whose nets are not extracted.
  foreach spef $::env(CHECK_SPEF) {
    load_view $spef [list read_spef $spef]
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set lines [split [sta::redirect_string_end] \n]
    foreach line $lines {
      set line [string trim $line]
      if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
        puts "annotation $spef $kind $count"
        continue
      }
      if {$line eq ""} {
        continue
      }
      if {$line in $::env(CHECK_SUPPLIES)} {
        continue
      }
      if {[get_pins -quiet $line] ne ""} {
        set net [get_nets -quiet -of_objects [get_pins $line]]
      } elseif {[get_ports -quiet $line] ne ""} {
        set net [get_nets -quiet $line]
      } else {
        puts "unannotated $spef $line not found"
        continue
      }
      set loads 0
      if {$net ni {"" NULL}} {
        foreach other [get_pins -quiet -of_objects $net -filter "direction == input"] {
          incr loads
        }
        foreach other [get_ports -quiet -of_objects $net -filter "direction == output"] {
          incr loads
        }
      }
      if {$loads} {
        puts "unannotated $spef $line drives $loads loads"
      }
    }
  }
  exit
}

error "CHECK_STEP must be abstract, netlist or parasitics, not '$step'"
