# ===========================================================================
# htd_inv.ys  inversion unit against its earlier elimination test
# ===========================================================================

read_verilog -lib sg13g2_slgcp_1.v
read_slang --top htd_inv_ref --top htd_inv htd_inv_ref.sv htd_inv.sv htd_clock_gate.sv \
  htd_inv_conv.sv htd_inv_seed.sv htd_fma.sv htd_inv_quant.sv
proc
memory
opt_clean
async2sync

# Equivalence by matched names
# No equiv_induct here: it needs a model of every cell, and the kit's clock
# gate is a black box. The rewrite is combinational between registers, so
# equiv_simple decides it over all register values.
equiv_make htd_inv_ref htd_inv equiv
hierarchy -top equiv
equiv_simple
equiv_status -assert

# Rewritten signal among the proven points
select -assert-count 1 w:elimination_end_gold %co1:+[A] t:$equiv %i
