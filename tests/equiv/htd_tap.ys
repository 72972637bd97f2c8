# ===========================================================================
# htd_tap.ys  IDCODE against release 1.4's constant
# ===========================================================================

# Release 1.4 IDCODE capture
read_slang --top htd_tap_release htd_tap_release.sv release/htd_tap.sv htd_sync.sv htd_revision.sv
proc
flatten
rename htd_tap_release gold
design -stash release

# Current TAP with the revision cells
read_slang --top htd_tap_release htd_tap_release.sv htd_tap.sv htd_sync.sv htd_revision.sv
proc
flatten
rename htd_tap_release gate
design -copy-from release -as gold gold

opt_clean
async2sync

# Equivalence by matched names
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple
equiv_induct
equiv_status -assert

# IDCODE capture among the proven points
select -assert-count 32 w:u_tap.dr_q_gold %co1:+[A] t:$equiv %i
select -assert-count 1 w:jtag_tdo_gold %co1:+[A] t:$equiv %i
