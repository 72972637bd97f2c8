# ===========================================================================
# htd_regs.ys  ID register against release 1.4's constant
# ===========================================================================

# Release 1.4 read of the ID register
read_slang --top htd_regs_release htd_regs_release.sv release/htd_regs.sv htd_revision.sv
proc
flatten
rename htd_regs_release gold
design -stash release

# Current registers with the revision cells
read_slang --top htd_regs_release htd_regs_release.sv htd_regs.sv htd_revision.sv
proc
flatten
rename htd_regs_release gate
design -copy-from release -as gold gold

memory
opt_clean
async2sync

# Equivalence by matched names
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple
equiv_induct
equiv_status -assert

# ID value among the proven points
select -assert-count 32 w:u_regs.read_value_gold %co1:+[A] t:$equiv %i
select -assert-count 32 w:reply_data_gold %co1:+[A] t:$equiv %i
