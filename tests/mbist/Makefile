# =============================================================================
# Makefile  MBIST simulation of the netlist through the TAP
# =============================================================================

HERE      := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT      := $(abspath $(HERE)/../..)
BUILD     := $(ROOT)/build/mbist
NETLIST   ?= $(ROOT)/build/eco/results/ihp-sg13g2/htd/base/6_final.v
VERILATOR ?= verilator
PYTHON    ?= python3
JOBS      ?= 3
SEEDS     ?= 11 12

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

# -----------------------------------------------------------------------------
# Models
# -----------------------------------------------------------------------------

SRAM_DIR   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_SIZES := $(SRAM_DIR)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
              $(SRAM_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
              $(SRAM_DIR)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
              $(SRAM_DIR)/RM_IHPSG13_1P_512x16_c2_bm_bist.v
SRAM_CORES := RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
CELLS      := $(ROOT)/build/gate/cells.v $(ROOT)/tests/gate/sg13g2_slgcp_1.v
TB         := $(HERE)/htd_mbist_tb.sv

GOOD_CORES    := $(addprefix $(SRAM_DIR)/,$(SRAM_CORES))
PLANTED_CORES := $(addprefix $(BUILD)/planted/,$(SRAM_CORES))

GOOD    := $(BUILD)/good/Vhtd_mbist_tb
PLANTED := $(BUILD)/planted_obj/Vhtd_mbist_tb

# The size files are read in their FUNCTIONAL form, which wires the core
# model straight to the pins instead of through the timing checks' delayed
# copies.
VERILATOR_FLAGS := --binary --timing -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
                   +define+FUNCTIONAL --timescale 1ns/1ps --top-module htd_mbist_tb

# Flops and macro arrays start random, so no result rests on a zero start.
# The clean run is repeated from a second random start.
SEED       = $(word 1,$(SEEDS))
RUN_FLAGS  = +verilator+rand+reset+2 +verilator+seed+$(SEED)

# -----------------------------------------------------------------------------
# Planted faults
# -----------------------------------------------------------------------------

# One 1P macro late in the group order, and the 2P STAGE macro.
FAULT_1P := +fault_macro=u_coef2 +fault_addr=333 +fault_bit=11 +fault_value=1
FAULT_2P := +fault_macro=u_stage +fault_addr=77 +fault_bit=5 +fault_value=0

.PHONY: check check-wrong build clean FORCE

RUNS := pass pass_again invert fault_1p fault_2p

check: $(foreach run,$(RUNS),$(BUILD)/$(run).log)
	@for run in $(RUNS); do \
	  printf '  %-11s %s\n' $$run "$$(sed -n 's/^MBIST PASS //p' $(BUILD)/$$run.log)"; done
	@echo "MBIST PASS $(words $(RUNS)) runs on $(NETLIST)"

build: $(GOOD) $(PLANTED)

# -----------------------------------------------------------------------------
# Netlist and builds
# -----------------------------------------------------------------------------

# The flow may rewrite its results, so the simulation reads a copy, which
# is replaced only when its contents change.
$(BUILD)/netlist.v: FORCE
	@test -s $(NETLIST) || { echo "MBIST FAIL no netlist at $(NETLIST)"; exit 1; }
	@mkdir -p $(BUILD)
	@cmp -s $(NETLIST) $@ || cp $(NETLIST) $@

$(ROOT)/build/gate/cells.v:
	$(MAKE) -C $(ROOT)/tests/gate models

$(PLANTED_CORES) &: $(HERE)/plant_fault.py $(GOOD_CORES)
	$(PYTHON) $(HERE)/plant_fault.py $(SRAM_DIR) $(BUILD)/planted

$(GOOD): $(BUILD)/netlist.v $(TB) $(CELLS) $(SRAM_SIZES) $(GOOD_CORES)
	@mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_FLAGS) --Mdir $(@D) $(CELLS) $(SRAM_SIZES) $(GOOD_CORES) \
	  $(BUILD)/netlist.v $(TB) > $(BUILD)/build_good.log 2>&1 || { tail -n 20 $(BUILD)/build_good.log; exit 1; }

# Gate optimization is off for the planted models, since Verilator 5.046
# stops in it (V3Gate internal error) on the planted two-port model with
# some netlists.
$(PLANTED): $(BUILD)/netlist.v $(TB) $(CELLS) $(SRAM_SIZES) $(PLANTED_CORES)
	@mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_FLAGS) -fno-gate --Mdir $(@D) $(CELLS) $(SRAM_SIZES) $(PLANTED_CORES) \
	  $(BUILD)/netlist.v $(TB) > $(BUILD)/build_planted.log 2>&1 || { tail -n 20 $(BUILD)/build_planted.log; exit 1; }

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

# A run's log is kept whether it passes or not, and its verdict lines are
# printed. The target file is written only on a pass.
run = $(1) $(RUN_FLAGS) $(2) > $(3).tmp 2>&1; status=$$?; \
      grep -h -e '^MBIST' -e '^planted' $(3).tmp; mv $(3).tmp $(3).out; \
      test $$status -eq 0 && grep -q '^MBIST PASS' $(3).out && cp $(3).out $(3)

$(BUILD)/pass.log: $(GOOD) FORCE
	@$(call run,$(GOOD),+expect=pass,$@)

$(BUILD)/pass_again.log: SEED = $(word 2,$(SEEDS))
$(BUILD)/pass_again.log: $(GOOD) FORCE
	@$(call run,$(GOOD),+expect=pass,$@)

$(BUILD)/invert.log: $(GOOD) FORCE
	@$(call run,$(GOOD),+expect=invert,$@)

$(BUILD)/fault_1p.log: $(PLANTED) FORCE
	@$(call run,$(PLANTED),+expect=fault $(FAULT_1P),$@)

$(BUILD)/fault_2p.log: $(PLANTED) FORCE
	@$(call run,$(PLANTED),+expect=fault $(FAULT_2P),$@)

# -----------------------------------------------------------------------------
# Wrong inputs
# -----------------------------------------------------------------------------

# Each must end in a status mismatch: a planted fault judged as a clean run,
# and a fault expected from the good models, which never plant it.
wrong = $(1) $(RUN_FLAGS) $(2) > $(3) 2>&1; status=$$?; grep -h -e '^MBIST' -e '^planted' $(3); \
        if [ $$status -eq 0 ]; then echo "check-wrong: $(4) was not caught"; exit 1; fi; \
        grep -q '^MBIST FAIL status 0x' $(3) || { echo "check-wrong: $(4) failed for another reason"; exit 1; }

check-wrong: $(GOOD) $(PLANTED)
	@$(call wrong,$(PLANTED),+expect=pass $(FAULT_1P),$(BUILD)/wrong_clean.log,the planted fault)
	@$(call wrong,$(GOOD),+expect=fault $(FAULT_1P),$(BUILD)/wrong_unseen.log,the unplanted fault)
	@echo "MBIST WRONG-INPUT PASS: both wrong inputs fail as they must"

clean:
	rm -rf $(BUILD)/good $(BUILD)/planted_obj $(BUILD)/planted $(BUILD)/*.log $(BUILD)/*.out $(BUILD)/netlist.v
