# ===========================================================================
# Makefile  directed test of the FMA against the model
# ===========================================================================

HERE      := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT      := $(abspath $(HERE)/../..)
BUILD     := $(ROOT)/build/fma
VERILATOR ?= verilator

MODEL     := $(ROOT)/model/htd_model_pkg.sv
FMA       := $(ROOT)/rtl/htd_fma.sv
BENCH     := $(HERE)/htd_fma_tb.sv

.PHONY: check check-wrong

check:
	mkdir -p $(BUILD)/good
	$(VERILATOR) --binary -j 2 --top-module htd_fma_tb --Mdir $(BUILD)/good \
	  $(MODEL) $(FMA) $(BENCH) > $(BUILD)/good.log 2>&1 \
	  || { tail -n 20 $(BUILD)/good.log; false; }
	$(BUILD)/good/Vhtd_fma_tb

# Passes only when the test rejects an FMA whose overflow bound is 223
# instead of 255, a mutant that the top-level bench leaves alive.
check-wrong:
	mkdir -p $(BUILD)/wrong
	sed "s/(s4_exp >= 11'sd255)/(s4_exp >= 11'sd223)/" $(FMA) > $(BUILD)/wrong/htd_fma.sv
	! cmp -s $(FMA) $(BUILD)/wrong/htd_fma.sv
	$(VERILATOR) --binary -j 2 --top-module htd_fma_tb --Mdir $(BUILD)/wrong \
	  $(MODEL) $(BUILD)/wrong/htd_fma.sv $(BENCH) > $(BUILD)/wrong.log 2>&1 \
	  || { tail -n 20 $(BUILD)/wrong.log; false; }
	! $(BUILD)/wrong/Vhtd_fma_tb
	@echo "the FMA test rejects an overflow bound of 223"
