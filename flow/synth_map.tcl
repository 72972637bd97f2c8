# =============================================================================
# synth_map.tcl  Design read and cell mapping shared by the synthesis scripts
# =============================================================================

# Sourced by synth.tcl (the flat netlist) and synth_units.tcl (the cell
# report by unit), each in a Yosys process of its own.

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil

# The revision bits' RTL drives constants. Their synthesis view holds the
# kit's tie cells instead (flow/revision_cells.v), whose outputs synthesis
# cannot see through, so that the value stays out of the read logic and a
# metal-only change can set another revision.
# The front end names each instance's module apart (htd_revision_one$htd...).
read_verilog -overwrite [file dirname $::env(SYNTH_SCRIPT)]/revision_cells.v
chtype -set htd_revision_one {t:htd_revision_one$*}
chtype -set htd_revision_zero {t:htd_revision_zero$*}
hierarchy -check -top $::env(DESIGN_NAME)

set kogge_stone $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# Both passes map the same way, and only the netlist pass flattens. The
# generic ABC run inside synth is skipped (-noabc), since it stalled for
# over half an hour on a multiplier and the Liberty mapping redoes its work.
proc map_cells {synth_args} {
  global kogge_stone lib_args lib_dont_use_args abc_args
  synth -top $::env(DESIGN_NAME) -run :fine -extra-map $kogge_stone -noabc {*}$synth_args
  json -o $::env(RESULTS_DIR)/mem.json
  exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
    --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json
  synth -top $::env(DESIGN_NAME) -run fine: -extra-map $kogge_stone -noabc
  chformal -remove
  delete t:\$print
  renames -wire
  opt -purge
  techmap -map $::env(LATCH_MAP_FILE)
  dfflibmap {*}$lib_args {*}$lib_dont_use_args
  opt
  setundef -zero
  log_cmd abc {*}$abc_args
  splitnets
  # splitnets creates the new one-bit wires in the order of their parents'
  # heap addresses, so the order of the module's wires, and with it the
  # names and structure that later passes make, changed from run to run.
  # Sorting the design by name makes that order the same in every run.
  sort
  opt_clean -purge
  sort
}
