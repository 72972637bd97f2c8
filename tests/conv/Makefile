# ===========================================================================
# Makefile  exhaustive test of the LIB sample converter
# ===========================================================================

HERE      := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT      := $(abspath $(HERE)/../..)
BUILD     := $(ROOT)/build/conv
VERILATOR ?= verilator

MODEL     := $(ROOT)/model/htd_model_pkg.sv
CONVERTER := $(ROOT)/rtl/htd_inv_conv.sv
BENCH     := $(HERE)/htd_conv_tb.sv

.PHONY: check check-wrong

check:
	mkdir -p $(BUILD)/good
	$(VERILATOR) --binary -j 2 --top-module htd_conv_tb --Mdir $(BUILD)/good \
	  $(MODEL) $(CONVERTER) $(BENCH) > $(BUILD)/good.log 2>&1 \
	  || { tail -n 20 $(BUILD)/good.log; false; }
	$(BUILD)/good/Vhtd_conv_tb

# Passes only when the test rejects a converter whose exponent bias is one
# too low.
check-wrong:
	mkdir -p $(BUILD)/wrong
	sed 's/8.d142/8'"'"'d141/' $(CONVERTER) > $(BUILD)/wrong/htd_inv_conv.sv
	! cmp -s $(CONVERTER) $(BUILD)/wrong/htd_inv_conv.sv
	$(VERILATOR) --binary -j 2 --top-module htd_conv_tb --Mdir $(BUILD)/wrong \
	  $(MODEL) $(BUILD)/wrong/htd_inv_conv.sv $(BENCH) > $(BUILD)/wrong.log 2>&1 \
	  || { tail -n 20 $(BUILD)/wrong.log; false; }
	! $(BUILD)/wrong/Vhtd_conv_tb
	@echo "the converter test rejects a wrong exponent bias"
