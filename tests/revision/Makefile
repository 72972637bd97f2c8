# =============================================================================
# Makefile  ID register and IDCODE of rewired revision cells
# =============================================================================

HERE      := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT      := $(abspath $(HERE)/../..)
BUILD     := $(ROOT)/build/revision
VERILATOR ?= verilator
PYTHON    ?= python3
JOBS      ?= 8
TIMEOUT   ?= 60

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

# Release value, and a metal-only change of five bits
RELEASE   := 01
REWIRED   := 5A

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

# The RTL bit modules are replaced by the tie-cell view of the flow.
RTL       := $(filter-out %/htd_revision.sv,$(addprefix $(ROOT)/,$(shell $(PYTHON) -c \
               "import json; print(' '.join(json.load(open('$(ROOT)/design.json'))['files']))")))
REVISION  := $(ROOT)/rtl/htd_revision.sv
CELLS     := $(ROOT)/flow/revision_cells.v $(ROOT)/tests/gate/sg13g2_slgcp_1.v
TB        := $(HERE)/htd_revision_tb.sv

STDCELL   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_DIR  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAMS     := $(addprefix $(SRAM_DIR)/,RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v RM_IHPSG13_2P_256x32_c2_bm_bist.v \
               RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_1P_64x64_c2_bm_bist.v \
               RM_IHPSG13_1P_512x16_c2_bm_bist.v)
TIES      := $(BUILD)/models/sg13g2_ties.v

# The size files are read in their FUNCTIONAL form, as in tests/mbist.
VERILATOR_FLAGS := --binary --timing -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
                   +define+FUNCTIONAL --timescale 1ns/1ps --top-module htd_revision_tb

.PHONY: check check-release check-rewired check-wrong clean
.SECONDARY:

check: check-release check-rewired

# -----------------------------------------------------------------------------
# Models and revisions
# -----------------------------------------------------------------------------

# Only the two tie cells are taken from the kit's library.
$(TIES): $(STDCELL)
	mkdir -p $(@D)
	sed -n '/^module sg13g2_tie\(hi\|lo\) /,/^endmodule/p' $< > $@.tmp
	test $$(grep -c '^module' $@.tmp) -eq 2
	mv $@.tmp $@

$(BUILD)/%/htd_revision.sv: $(REVISION) $(HERE)/rewire.py
	mkdir -p $(@D)
	$(PYTHON) $(HERE)/rewire.py $< $* $@

$(BUILD)/%/Vhtd_revision_tb: $(BUILD)/%/htd_revision.sv $(TIES) $(CELLS) $(RTL) $(SRAMS) $(TB)
	$(VERILATOR) $(VERILATOR_FLAGS) --Mdir $(@D)/obj -o $@ $(SRAMS) $(TIES) $(CELLS) $(RTL) $< $(TB) \
	  > $(@D)/build.log 2>&1 || { tail -n 20 $(@D)/build.log; exit 1; }

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

# A run passes on its PASS line only; a crash, a timeout or a missing
# verdict fails.
run = timeout $(TIMEOUT) $(1) +revision=$(2) > $(3) 2>&1; status=$$?; \
      grep -h '^REVISION' $(3); \
      test $$status -eq 0 || { echo "REVISION FAIL simulator exit $$status, log $(3)"; exit 1; }; \
      grep -q '^REVISION PASS' $(3)

check-release: $(BUILD)/$(RELEASE)/Vhtd_revision_tb
	@$(call run,$<,$(RELEASE),$(BUILD)/release.log)

check-rewired: $(BUILD)/$(REWIRED)/Vhtd_revision_tb
	@$(call run,$<,$(REWIRED),$(BUILD)/rewired.log)

# Values as the bench prints them, from a two-digit revision
hex    = $(shell printf '%s' '$(1)' | tr A-F a-f)
id     = 485444$(call hex,$(1))
idcode = $(call hex,$(shell printf '%s' '$(1)' | cut -c2))4854001

# Passes only when the rewired cells, judged against the release values,
# fail on both the ID register and the IDCODE.
check-wrong: $(BUILD)/$(REWIRED)/Vhtd_revision_tb
	@timeout $(TIMEOUT) $< +revision=$(RELEASE) > $(BUILD)/wrong.log 2>&1; status=$$?; \
	  grep -h '^REVISION' $(BUILD)/wrong.log; \
	  test $$status -eq 0 || { echo "check-wrong: simulator exit $$status"; exit 1; }; \
	  ! grep -q '^REVISION PASS' $(BUILD)/wrong.log && \
	  grep -q '^REVISION FAIL ID read 0x$(call id,$(REWIRED)), expected 0x$(call id,$(RELEASE))$$' \
	    $(BUILD)/wrong.log && \
	  grep -q '^REVISION FAIL IDCODE shifted 0x$(call idcode,$(REWIRED)), expected 0x$(call idcode,$(RELEASE))$$' \
	    $(BUILD)/wrong.log && \
	  echo "check-wrong: the release values reject the rewired revision"

clean:
	rm -rf $(BUILD)
