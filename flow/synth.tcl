# =============================================================================
# synth.tcl  Yosys mapping with a per-unit cell report
# =============================================================================

set htd_flow [file dirname $::env(SYNTH_SCRIPT)]
source $htd_flow/synth_map.tcl

# -----------------------------------------------------------------------------
# Flat netlist for the flow
# -----------------------------------------------------------------------------

map_cells -flatten

hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
tee -q -o $::env(HTD_FLAT_REPORT) stat -json {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc

# -----------------------------------------------------------------------------
# Cell report by unit, in a Yosys process of its own
# -----------------------------------------------------------------------------

# Each module is mapped on its own there, so that every cell is counted in
# the unit that owns it. The flat netlist is smaller, because it optimizes
# across unit boundaries. The report once ran first in this process, and
# the flat netlist then depended on it: names that its splitnets had
# created in heap order were freed and their indices handed out again in
# that order, which changed the flat mapping from run to run. A process of
# its own leaves the flat netlist nothing to inherit.
exec -- $::env(YOSYS_EXE) -c $htd_flow/synth_units.tcl \
  >@ stdout 2>@ stderr
