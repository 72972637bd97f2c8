# =============================================================================
# diodes.tcl  antenna diodes at the SRAMs' pins, before global routing
# =============================================================================
#
# The SRAMs' abstracts carry no metal or gate of their own into the router's
# antenna check, so a net across an SRAM's edge can break the kit's antenna
# rule in the GDS while check_antennas passes, and each new route moves the
# fault to other nets. In the GDS, a diode or a driver protects a gate only
# from the metal layer that joins it to the gate. So every net that crosses
# an SRAM's edge gets an sg13g2_antennanp where its gates are:
#
#   - one beside each SRAM input pin, in the first free row past the halo
#     in front of the pin, so that a short Metal2 wire joins it to the pin,
#     the pin's own layer;
#   - one beside each standard-cell input that an SRAM output drives.
#
# The diodes are named htd_diode_<n> in the database's instance order, so
# that a run repeats, and are legalized with the rest of the cells. Sourced
# by flow/hotspot.tcl on the clock-tree database; a database that already
# holds them is left as it is.

proc htd_insert_diodes {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  if {$diode_master eq "NULL"} {
    utl::error FLW 1100 "no sg13g2_antennanp in the libraries"
  }
  foreach inst [$block getInsts] {
    if {[string match htd_diode_* [$inst getName]]} {
      utl::info FLW 1101 "antenna diodes already inserted, left as they are"
      return
    }
  }
  set halo [expr {round($::env(HTD_MACRO_HALO) * $dbu)}]
  set row_height [[lindex [$block getRows] 0] getSite]
  set row_height [$row_height getHeight]
  set diode_width [$diode_master getWidth]

  # Targets: {net x y}, in database units, before legalization
  set targets {}
  set macros 0
  set inputs 0
  set sinks 0
  foreach inst [$block getInsts] {
    if {![$inst isBlock]} {
      continue
    }
    incr macros
    set box [$inst getBBox]
    set mid_y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set io [$mterm getIoType]
      if {$io eq "INPUT"} {
        # In front of the pin, past the halo: below a pin on the south
        # edge, above one on the north edge.
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2 - $diode_width / 2}]
        if {([$pin yMin] + [$pin yMax]) / 2 < $mid_y} {
          set y [expr {[$box yMin] - $halo - $row_height}]
        } else {
          set y [expr {[$box yMax] + $halo}]
        }
        lappend targets [list $net $x $y]
        incr inputs
      } elseif {$io eq "OUTPUT"} {
        foreach sink [$net getITerms] {
          set sink_inst [$sink getInst]
          if {[$sink_inst isBlock] || ![$sink isInputSignal]} {
            continue
          }
          lassign [$sink_inst getLocation] x y
          set x [expr {$x + [[$sink_inst getMaster] getWidth]}]
          lappend targets [list $net $x $y]
          incr sinks
        }
      }
    }
  }
  if {$macros == 0} {
    utl::error FLW 1102 "no SRAM found for the antenna diodes"
  }

  set count 0
  foreach target $targets {
    lassign $target net x y
    set diode [odb::dbInst_create $block $diode_master htd_diode_$count]
    [$diode findITerm A] connect $net
    $diode setLocation [expr {round($x)}] [expr {round($y)}]
    $diode setPlacementStatus PLACED
    incr count
  }
  utl::info FLW 1103 "$count antenna diodes: $inputs at the input pins of $macros SRAMs, $sinks beside the inputs that SRAM outputs drive"
  global_connect
  detailed_placement
  check_placement -verbose
}

htd_insert_diodes
