# =============================================================================
# synth_units.tcl  Cell report by unit, in its own Yosys process
# =============================================================================

# Called from synth.tcl after the flat netlist is written. It maps each
# module on its own with the same steps as the flat netlist, and writes the
# per-module statistics that scripts/unit_cells.py reads.

source [file dirname $::env(SYNTH_SCRIPT)]/synth_map.tcl

map_cells {}
tee -q -o $::env(REPORTS_DIR)/synth_stat_modules.txt stat -top $::env(DESIGN_NAME) {*}$lib_args
tee -q -o $::env(HTD_UNIT_REPORT) stat -json -top $::env(DESIGN_NAME) {*}$lib_args
