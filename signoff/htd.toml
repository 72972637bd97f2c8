# ==========================================================================
# htd.toml  sign-off configuration of the htd block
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

# The kit's extra rules take over an hour on this die, and a release of a
# block over 10,000 cells leaves them out as well.
[decks]
extra_rules = false

# Kit macros

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# Power workload window, printed by the virus run

[power]
mode    = "func"
from_ns = "virus_start_ns"
to_ns   = "virus_end_ns"

# The five TopMetal2 supply pins of each net on the core ring, three on the
# north edge and two on the south edge (flow/supply_pins.tcl), in um
sources.VDD = [["TopMetal2",  502.82, 1999.72], ["TopMetal2", 1508.16, 1999.72],
               ["TopMetal2", 2513.50, 1999.72], ["TopMetal2",  754.08,   11.24],
               ["TopMetal2", 2262.24,   11.24]]
sources.VSS = [["TopMetal2",  502.82, 1987.72], ["TopMetal2", 1508.16, 1987.72],
               ["TopMetal2", 2513.50, 1987.72], ["TopMetal2",  754.08,   23.24],
               ["TopMetal2", 2262.24,   23.24]]

# Port budgets in shift mode, the same as in func

[[timing.port]]
name      = "out_ready"
modes     = ["shift"]
input_ns  = [0.0, 4.2]

[[timing.port]]
name      = "in_*"
modes     = ["shift"]
input_ns  = [0.0, 3.3]
output_ns = [0.0, 4.2]

[[timing.port]]
name      = "out_*"
modes     = ["shift"]
output_ns = [0.0, 4.2]

# Scan pins, 40% of the clk period each way
[[timing.port]]
name       = "scan_*"
input_pct  = [0, 40]
output_pct = [0, 40]

# Clock-domain crossings

[[crossing]]
scheme = "synchroniser"
from   = ["u_tap.ctrl_q[0]"]
to     = ["u_mbist.u_start_sync.stage1_q"]
reason = "MBIST start bit from the TAP into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_tap.ctrl_q[1]", "u_tap.ctrl_q[2]", "u_tap.ctrl_q[3]", "u_tap.ctrl_q[4]"]
reason = "group and invert bits are held while start is high and are taken on the synchronized rise of start"

[[crossing]]
scheme = "synchroniser"
from   = ["u_mbist.done"]
to     = ["u_tap.u_done_sync.stage1_q"]
reason = "MBIST done flag into the TAP's two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_mbist.any_fail", "u_mbist.aborted", "u_mbist.fail", "u_mbist.first_macro", "u_mbist.first_addr"]
reason = "result bits are stable once done is set and are read only while the synchronized done is 1; the core reset clears them and the synchronized done together"

[[crossing]]
scheme = "other"
from   = ["u_reset_sync.sync2_q"]
to     = ["u_tap.u_done_sync.stage1_q", "u_tap.u_done_sync.q"]
modes  = ["func", "mbist"]
reason = "core reset into the TAP's done synchronizer, which it clears with the MBIST results; both stages and done are 0 at its release, so a release near a TCK edge changes no state"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "mbist"]
reason = "core reset, asserted asynchronously and released through u_reset_sync"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "in test mode rst_n drives the core resets through the bypass and is held high while the chains shift"

[[crossing]]
scheme = "other"
from   = ["jtag_trst_n"]
reason = "TAP reset: every TAP register leaves reset in Test-Logic-Reset, which TMS high holds, so a release near a TCK edge changes no state"

# Scan, added by the flow

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow replaces flip-flops by scan flip-flops and stitches the chains after placement; functional mode holds scan_en and test_mode at 0"

# Hand-off views, committed so that an integrator can read them without a
# build; built by make views from the final database.

[[rebuilt]]
committed = "views/htd.lef"
built     = "build/views/htd.lef"

[[rebuilt]]
committed = "views/htd_*.lib"
built     = "build/views/htd_*.lib"
