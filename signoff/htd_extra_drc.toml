# ==========================================================================
# htd_extra_drc.toml  kit extra DRC rules on the htd layout
# ==========================================================================

include  = "signoff/htd.limits.toml"
design   = "design.json"

# About 63,000 cells flat: gate simulation and the decks need longer than
# the default time-outs.
patience = 3

# The layout stage may be named on the command line for a trial, for example
# -D stage=5_1_grt, but only 6_final is signed off.
[vars]
synthesis = "build/flow/results/ihp-sg13g2/htd/base"
results   = "build/eco/results/ihp-sg13g2/htd/base"
stage     = "6_final"

[files]
synth = "$synthesis/1_2_yosys.v"
odb   = "$results/$stage.odb"
gds   = "$results/$stage.gds"

# Modes

[[mode]]
name = "func"
sdc  = ["constraints/htd_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/htd_shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/htd_mbist.sdc"]

# The main configuration leaves the extra rules out, as a release of a
# block over 10,000 cells does. This one runs them once on the release
# layout (signoff run ... --only drc), in a folder of its own.
[decks]
extra_rules = true

# Kit macros

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

