# =============================================================================
# Makefile  four-state reset simulation of the htd netlist
# =============================================================================

HERE    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT    := $(abspath $(HERE)/../..)
BUILD   := $(ROOT)/build/reset

NETLIST ?= $(ROOT)/build/eco/results/ihp-sg13g2/htd/base/6_final.v
RUN     ?= $(basename $(notdir $(NETLIST)))
ODB     ?= $(ROOT)/build/post/results/ihp-sg13g2/htd/base/4_cts.odb
FAULT   ?= out_valid
Q_DELAY ?= 0.1
TIMEOUT ?= 3600
# Revision that the netlist's revision cells set, as two hex digits; empty
# for the released 01
REVISION ?=

STDCELL := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
MODELS  := $(BUILD)/models/sg13g2_stdcell.v \
           $(STDCELL)/sg13g2_udp.v \
           $(SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
           $(SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
           $(SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
           $(SRAM)/RM_IHPSG13_1P_512x16_c2_bm_bist.v \
           $(SRAM)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
           $(SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v
BENCH   := $(HERE)/htd_reset_tb.sv

IVERILOG = iverilog -g2012 -DFUNCTIONAL -s htd_reset_tb
VVP      = timeout $(TIMEOUT) vvp -n

.PHONY: check check-wrong check-revision-wrong check-race odb-netlist models clean

# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------

# Icarus rejects the kit's ifnone paths on edge-sensitive arcs. Every delay
# in them is zero, so they are dropped from a run-time copy.
#
# Clock buffers and gates have no delay here. A flop whose clock branch is
# even one buffer deeper than its neighbour's sees the edge after the
# neighbour's Q has changed, and takes the new bit. Every flop and latch
# output is therefore delayed by Q_DELAY ns while clock paths keep zero
# delay, so data always moves after the whole tree has switched. The kit's
# specify delays cannot do this, because they are all zero. The SRAM models
# update their outputs in the nonblocking region, after the tree has
# settled, and need no delay.
models: $(BUILD)/models/sg13g2_stdcell.v

$(BUILD)/models/sg13g2_stdcell.v: $(STDCELL)/sg13g2_stdcell.v Makefile
	mkdir -p $(@D)
	copy=$@.$$$$; \
	sed -e '/^\s*ifnone\s*$$/{N;d}' \
	    -e 's/^\(\s*\)buf (\(Q\|Q_N\), \(int_fwire_IQN\?\));/\1buf #(`HTD_Q_DELAY) (\2, \3);/' \
	    $< > $$copy && \
	test $$(grep -c 'HTD_Q_DELAY' $$copy) -eq 21 && \
	! grep -q 'ifnone\|buf (Q' $$copy && \
	mv $$copy $@

# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------

# The flow may rewrite its results during a run, so each run takes a copy.
$(BUILD)/$(RUN)/netlist.v: $(NETLIST) $(HERE)/prepare_netlist.py
	mkdir -p $(@D)
	python3 $(HERE)/prepare_netlist.py $< $@.tmp
	mv $@.tmp $@

$(BUILD)/$(RUN)-race/netlist.v: $(BUILD)/$(RUN)/netlist.v
	mkdir -p $(@D)
	cp $< $@

$(BUILD)/$(RUN)/chains.txt: $(BUILD)/$(RUN)/netlist.v
	python3 $(HERE)/prepare_netlist.py --chains $@ $< /dev/null

$(BUILD)/$(RUN)-wrong-$(FAULT)/netlist.v: $(NETLIST) $(HERE)/prepare_netlist.py
	mkdir -p $(@D)
	python3 $(HERE)/prepare_netlist.py --open-reset $(FAULT) $< $@.tmp
	mv $@.tmp $@

# The clock tree stage leaves a database only, for example
# make odb-netlist, then make check NETLIST=$(BUILD)/odb/4_cts.v
odb-netlist: $(BUILD)/odb/$(basename $(notdir $(ODB))).v

$(BUILD)/odb/%.v: $(ODB)
	mkdir -p $(@D)
	cp $< $(@D)/$*.odb
	echo 'read_db $(@D)/$*.odb' > $(@D)/$*.tcl
	echo 'write_verilog $@.tmp' >> $(@D)/$*.tcl
	openroad -exit -no_init -no_splash $(@D)/$*.tcl > $(@D)/$*.log 2>&1 || { cat $(@D)/$*.log; exit 1; }
	mv $@.tmp $@

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

$(BUILD)/%/sim.vvp: $(BUILD)/%/netlist.v $(BENCH) $(MODELS)
	$(IVERILOG) -DHTD_Q_DELAY=$(if $(filter %-race,$*),0,$(Q_DELAY)) \
	  -o $@.tmp $(BENCH) $(MODELS) $< > $(@D)/compile.log 2>&1 || { cat $(@D)/compile.log; exit 1; }
	mv $@.tmp $@

check: $(BUILD)/$(RUN)/sim.vvp
	$(HERE)/run.sh pass $(BUILD)/$(RUN)/reset.log $(VVP) $< $(if $(REVISION),+revision=$(REVISION))

# Passes only when the bench rejects the netlist's ID register and IDCODE
# against the revision REVISION
check-revision-wrong: $(BUILD)/$(RUN)/sim.vvp
	$(HERE)/run.sh revision $(BUILD)/$(RUN)/revision-wrong.log $(VVP) $< +revision=$(REVISION)

# Passes only when the bench reports unknown control outputs
check-wrong: $(BUILD)/$(RUN)-wrong-$(FAULT)/sim.vvp
	$(HERE)/run.sh unknown $(BUILD)/$(RUN)-wrong-$(FAULT)/reset.log $(VVP) $<

# The scan chains must shift at their stitched length with the flop output
# delay and come out short without it. Needs a netlist with stitched chains.
check-race: $(BUILD)/$(RUN)/sim.vvp $(BUILD)/$(RUN)-race/sim.vvp $(BUILD)/$(RUN)/chains.txt
	$(HERE)/run.sh pass $(BUILD)/$(RUN)/scan.log $(VVP) $(word 1,$^) +scan_shift $$(cat $(word 3,$^))
	$(HERE)/run.sh fail $(BUILD)/$(RUN)-race/scan.log $(VVP) $(word 2,$^) +scan_shift $$(cat $(word 3,$^))

clean:
	rm -rf $(BUILD)
