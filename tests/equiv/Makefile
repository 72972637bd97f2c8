# ===========================================================================
# Makefile  equivalence proofs of rewritten blocks against earlier RTL
# ===========================================================================

HERE      := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT      := $(abspath $(HERE)/../..)
BUILD     := $(ROOT)/build/equiv
YOSYS     ?= yosys
PYTHON    ?= python3

RTL       := $(ROOT)/rtl
FMA       := $(RTL)/htd_fma.sv
INV       := $(RTL)/htd_inv.sv
INV_PARTS := $(RTL)/htd_clock_gate.sv $(RTL)/htd_inv_conv.sv $(RTL)/htd_inv_seed.sv \
             $(RTL)/htd_fma.sv $(RTL)/htd_inv_quant.sv $(ROOT)/tests/gate/sg13g2_slgcp_1.v
REGS      := $(RTL)/htd_regs.sv
TAP       := $(RTL)/htd_tap.sv
REVISION  := $(RTL)/htd_revision.sv

# Any warning is an error, and a pass needs the verdict lines in the log.
# A proof still running after five minutes is stopped and fails; each one
# takes seconds.
PROVE     := timeout 300 $(YOSYS) -q -e '.*'
PROVEN    := '^  Of those cells [1-9][0-9]* are proven and 0 are unproven\.$$'
UNPROVEN  := '^ERROR: Found [1-9][0-9]* unproven \$$equiv cells in .equiv_status -assert.\.$$'

.PHONY: check check-wrong check-fma check-inv check-regs check-tap \
        wrong-fma wrong-inv wrong-regs wrong-tap

check: check-fma check-inv check-regs check-tap

check-wrong: wrong-fma wrong-inv wrong-regs wrong-tap

# ---------------------------------------------------------------------------
# FMA stage 5 against the earlier behavioural rounding
# ---------------------------------------------------------------------------

FMA_BLOCK := $(HERE)/htd_fma_stage5_ref.svh

check-fma:
	rm -rf $(BUILD)/fma $(BUILD)/fma.log
	mkdir -p $(BUILD)/fma
	$(PYTHON) $(HERE)/splice.py $(FMA) $(FMA_BLOCK) htd_fma_ref $(BUILD)/fma/htd_fma_ref.sv
	cp $(FMA) $(BUILD)/fma/
	cd $(BUILD)/fma && $(PROVE) -l $(BUILD)/fma.log -s $(HERE)/htd_fma.ys > /dev/null 2>&1 \
	  || { tail -n 20 $(BUILD)/fma.log; false; }
	grep -q '^Build succeeded: 0 errors, 0 warnings$$' $(BUILD)/fma.log
	grep $(PROVEN) $(BUILD)/fma.log

# Passes only when the proof fails at the rounding of an AND tree whose
# level-8 prefix overlaps the level below instead of meeting it.
wrong-fma:
	rm -rf $(BUILD)/fma-wrong $(BUILD)/fma-wrong.log
	mkdir -p $(BUILD)/fma-wrong
	$(PYTHON) $(HERE)/splice.py $(FMA) $(FMA_BLOCK) htd_fma_ref $(BUILD)/fma-wrong/htd_fma_ref.sv
	sed 's/ones_4\[i-8\]/ones_4[i-7]/' $(FMA) > $(BUILD)/fma-wrong/htd_fma.sv
	! cmp -s $(FMA) $(BUILD)/fma-wrong/htd_fma.sv
	cd $(BUILD)/fma-wrong && ! $(PROVE) -l $(BUILD)/fma-wrong.log -s $(HERE)/htd_fma.ys > /dev/null 2>&1
	grep $(UNPROVEN) $(BUILD)/fma-wrong.log \
	  || { tail -n 20 $(BUILD)/fma-wrong.log; false; }
	grep -q '^  Unproven \$$equiv .* \\rounded_gold \[[0-9]*\] \\rounded_gate ' $(BUILD)/fma-wrong.log
	@echo "the FMA proof rejects a wrong prefix index"

# ---------------------------------------------------------------------------
# Inversion unit against the earlier elimination test
# ---------------------------------------------------------------------------

INV_BLOCK := $(HERE)/htd_inv_elimination_ref.svh

check-inv:
	rm -rf $(BUILD)/inv $(BUILD)/inv.log
	mkdir -p $(BUILD)/inv
	$(PYTHON) $(HERE)/splice.py $(INV) $(INV_BLOCK) htd_inv_ref $(BUILD)/inv/htd_inv_ref.sv
	cp $(INV) $(INV_PARTS) $(BUILD)/inv/
	cd $(BUILD)/inv && $(PROVE) -l $(BUILD)/inv.log -s $(HERE)/htd_inv.ys > /dev/null 2>&1 \
	  || { tail -n 20 $(BUILD)/inv.log; false; }
	grep -q '^Build succeeded: 0 errors, 0 warnings$$' $(BUILD)/inv.log
	grep $(PROVEN) $(BUILD)/inv.log

# Passes only when the proof fails at elimination_end for a step-0 test that
# misses bit 0 of the pivot, so that a pivot of 1 ends the elimination.
wrong-inv:
	rm -rf $(BUILD)/inv-wrong $(BUILD)/inv-wrong.log
	mkdir -p $(BUILD)/inv-wrong
	$(PYTHON) $(HERE)/splice.py $(INV) $(INV_BLOCK) htd_inv_ref $(BUILD)/inv-wrong/htd_inv_ref.sv
	cp $(INV_PARTS) $(BUILD)/inv-wrong/
	sed "s/(best_value\[30:0\] == 31'd0)/(best_value[30:1] == 30'd0)/" $(INV) > $(BUILD)/inv-wrong/htd_inv.sv
	! cmp -s $(INV) $(BUILD)/inv-wrong/htd_inv.sv
	cd $(BUILD)/inv-wrong && ! $(PROVE) -l $(BUILD)/inv-wrong.log -s $(HERE)/htd_inv.ys > /dev/null 2>&1
	grep $(UNPROVEN) $(BUILD)/inv-wrong.log \
	  || { tail -n 20 $(BUILD)/inv-wrong.log; false; }
	grep -q '^  Unproven \$$equiv .* \\elimination_end_gold \\elimination_end_gate$$' $(BUILD)/inv-wrong.log
	@echo "the elimination proof rejects a step-0 test that misses bit 0"

# ---------------------------------------------------------------------------
# ID register against release 1.4
# ---------------------------------------------------------------------------

# Both sides sit in a wrapper with release 1.4's ports, so that their flat
# names match. The release side reads the revision and ignores it.
REGS_BLOCK   := $(HERE)/htd_regs_id_ref.svh
REGS_WRAPPER := $(HERE)/htd_regs_release.sv

check-regs:
	rm -rf $(BUILD)/regs $(BUILD)/regs.log
	mkdir -p $(BUILD)/regs/release
	$(PYTHON) $(HERE)/splice.py $(REGS) $(REGS_BLOCK) htd_regs $(BUILD)/regs/release/htd_regs.sv
	cp $(REGS) $(REVISION) $(REGS_WRAPPER) $(BUILD)/regs/
	cd $(BUILD)/regs && $(PROVE) -l $(BUILD)/regs.log -s $(HERE)/htd_regs.ys > /dev/null 2>&1 \
	  || { tail -n 20 $(BUILD)/regs.log; false; }
	grep -q '^Build succeeded: 0 errors, 0 warnings$$' $(BUILD)/regs.log
	grep $(PROVEN) $(BUILD)/regs.log

# Passes only when the proof fails at the ID register's bit 7 for a
# revision whose bit 7 is set.
wrong-regs:
	rm -rf $(BUILD)/regs-wrong $(BUILD)/regs-wrong.log
	mkdir -p $(BUILD)/regs-wrong/release
	$(PYTHON) $(HERE)/splice.py $(REGS) $(REGS_BLOCK) htd_regs $(BUILD)/regs-wrong/release/htd_regs.sv
	cp $(REGS) $(REGS_WRAPPER) $(BUILD)/regs-wrong/
	sed 's/htd_revision_zero u_bit7 /htd_revision_one  u_bit7 /' $(REVISION) > $(BUILD)/regs-wrong/htd_revision.sv
	! cmp -s $(REVISION) $(BUILD)/regs-wrong/htd_revision.sv
	cd $(BUILD)/regs-wrong && ! $(PROVE) -l $(BUILD)/regs-wrong.log -s $(HERE)/htd_regs.ys > /dev/null 2>&1
	grep $(UNPROVEN) $(BUILD)/regs-wrong.log \
	  || { tail -n 20 $(BUILD)/regs-wrong.log; false; }
	grep -q '^  Unproven \$$equiv .* \\u_regs\.read_value_gold \[7\] \\u_regs\.read_value_gate \[7\]$$' $(BUILD)/regs-wrong.log
	@echo "the ID register proof rejects a revision with bit 7 set"

# ---------------------------------------------------------------------------
# IDCODE against release 1.4
# ---------------------------------------------------------------------------

TAP_BLOCK   := $(HERE)/htd_tap_idcode_ref.svh
TAP_WRAPPER := $(HERE)/htd_tap_release.sv
TAP_PARTS   := $(RTL)/htd_sync.sv

check-tap:
	rm -rf $(BUILD)/tap $(BUILD)/tap.log
	mkdir -p $(BUILD)/tap/release
	$(PYTHON) $(HERE)/splice.py $(TAP) $(TAP_BLOCK) htd_tap $(BUILD)/tap/release/htd_tap.sv
	cp $(TAP) $(TAP_PARTS) $(REVISION) $(TAP_WRAPPER) $(BUILD)/tap/
	cd $(BUILD)/tap && $(PROVE) -l $(BUILD)/tap.log -s $(HERE)/htd_tap.ys > /dev/null 2>&1 \
	  || { tail -n 20 $(BUILD)/tap.log; false; }
	grep -q '^Build succeeded: 0 errors, 0 warnings$$' $(BUILD)/tap.log
	grep $(PROVEN) $(BUILD)/tap.log

# Passes only when the proof fails at IDCODE bit 30, the version's bit 2,
# for a revision whose bit 2 is set.
wrong-tap:
	rm -rf $(BUILD)/tap-wrong $(BUILD)/tap-wrong.log
	mkdir -p $(BUILD)/tap-wrong/release
	$(PYTHON) $(HERE)/splice.py $(TAP) $(TAP_BLOCK) htd_tap $(BUILD)/tap-wrong/release/htd_tap.sv
	cp $(TAP) $(TAP_PARTS) $(TAP_WRAPPER) $(BUILD)/tap-wrong/
	sed 's/htd_revision_zero u_bit2 /htd_revision_one  u_bit2 /' $(REVISION) > $(BUILD)/tap-wrong/htd_revision.sv
	! cmp -s $(REVISION) $(BUILD)/tap-wrong/htd_revision.sv
	cd $(BUILD)/tap-wrong && ! $(PROVE) -l $(BUILD)/tap-wrong.log -s $(HERE)/htd_tap.ys > /dev/null 2>&1
	grep $(UNPROVEN) $(BUILD)/tap-wrong.log \
	  || { tail -n 20 $(BUILD)/tap-wrong.log; false; }
	grep -q '^  Unproven \$$equiv .* \\u_tap\.dr_q_gold \[30\] \\u_tap\.dr_q_gate \[30\]$$' $(BUILD)/tap-wrong.log
	@echo "the IDCODE proof rejects a revision with bit 2 set"
