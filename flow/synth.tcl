# =============================================================================
# synth.tcl  Yosys mapping with a per-unit cell report
# =============================================================================

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil

hierarchy -check -top $::env(DESIGN_NAME)
design -save elaborated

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
  opt_clean -purge
}

# -----------------------------------------------------------------------------
# Cell report by unit
# -----------------------------------------------------------------------------

# Each module is mapped on its own here, so that every cell is counted in
# the unit that owns it. The flat netlist below is smaller, because it
# optimizes across unit boundaries.
map_cells {}
tee -q -o $::env(REPORTS_DIR)/synth_stat_modules.txt stat -top $::env(DESIGN_NAME) {*}$lib_args
tee -q -o $::env(HTD_UNIT_REPORT) stat -json -top $::env(DESIGN_NAME) {*}$lib_args

# -----------------------------------------------------------------------------
# Flat netlist for the flow
# -----------------------------------------------------------------------------

design -load elaborated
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
