# ===========================================================================
# htd_fma.ys  FMA against its earlier stage-5 rounding
# ===========================================================================

read_slang --top htd_fma_ref --top htd_fma htd_fma_ref.sv htd_fma.sv
proc
opt_clean
async2sync

# Equivalence by matched names
equiv_make htd_fma_ref htd_fma equiv
hierarchy -top equiv
equiv_simple
equiv_induct
equiv_status -assert

# Rewritten signals among the proven points
# Bit 23 of rounded, the hidden bit, drives nothing and leaves with opt_clean.
select -assert-count 24 w:rounded_gold %co1:+[A] t:$equiv %i
select -assert-count 32 w:packed_result_gold %co1:+[A] t:$equiv %i
