# ===========================================================================
# Makefile  reference model self-test
# ===========================================================================

HERE      := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT      := $(abspath $(HERE)/../..)
BUILD     := $(ROOT)/build/model
VERILATOR ?= verilator

SOURCES   := $(ROOT)/model/htd_model_pkg.sv $(HERE)/htd_model_tb.sv
BINARY    := $(BUILD)/obj/Vhtd_model_tb

.PHONY: model-test model-test-wrong clean

# Unrolling is turned off, because the 60-band loops otherwise grow the C++
# tenfold and the build takes minutes.
$(BINARY): $(SOURCES)
	mkdir -p $(BUILD)/obj
	$(VERILATOR) --binary -j 4 --unroll-count 1 --top-module htd_model_tb --Mdir $(BUILD)/obj $(SOURCES)

model-test: $(BINARY)
	$(BINARY)

# Passes only when the bench rejects a perturbed reference.
model-test-wrong: $(BINARY)
	! $(BINARY) +wrong

clean:
	rm -rf $(BUILD)/obj
