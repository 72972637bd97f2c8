# =============================================================================
# set_rc.tcl  wire parasitics for estimates before extraction
# =============================================================================

# Kit units as the Liberty sets them: kOhm/um, pF/um, via kOhm; nominal values.
# Metal2 to Metal5 are fitted on run r09's routed nets against its OpenRCX
# extraction (scripts/rc_correlation.tcl). Routed wires never use Metal1, so
# it keeps the platform's value. Vias take the resistances sign-off extracts with.
apply {{} {
  set layer_rc {
    Metal1  8.54576E-03  1.0E-10
    Metal2  4.48478E-04  1.49188E-04
    Metal3  4.45109E-04  1.52654E-04
    Metal4  4.35604E-04  1.55428E-04
    Metal5  4.41359E-04  1.83258E-04
  }
  set via_res {
    Via1     2.0E-02
    Via2     2.0E-02
    Via3     2.0E-02
    Via4     2.0E-02
    TopVia1  4.0E-03
    TopVia2  2.2E-03
  }

  # Placement estimates take one value per net kind, fitted on the estimator's
  # own Steiner length, so vias and detours are folded in.
  set wire_rc {
    signal  2.85608E-03  1.68739E-04
    clock   2.49522E-03  1.45585E-04
  }

  # Nominal values, which also go into the database's layers
  foreach {layer res cap} $layer_rc {
    set_layer_rc -layer $layer -resistance $res -capacitance $cap
  }
  foreach {via res} $via_res {
    set_layer_rc -via $via -resistance $res
  }
  foreach {kind res cap} $wire_rc {
    set_wire_rc -$kind -resistance $res -capacitance $cap
  }

  # Corner scaling
  # Sign-off scales extracted capacitance by +12% at slow and -12% at fast and
  # leaves resistance nominal. A corner this session does not define is skipped.
  foreach {corner scale} {slow 1.12 typ 1.0 fast 0.88} {
    if {[sta::find_scene $corner] eq "NULL"} {
      continue
    }
    foreach {layer res cap} $layer_rc {
      set_layer_rc -layer $layer -resistance $res -capacitance [expr {$cap * $scale}] -corner $corner
    }
    foreach {kind res cap} $wire_rc {
      set_wire_rc -$kind -resistance $res -capacitance [expr {$cap * $scale}] -corner $corner
    }
  }
}}
