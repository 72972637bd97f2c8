# =============================================================================
# layout_checks.mk  kit rules on the final GDS that sign-off leaves out
# =============================================================================

# Included by the Makefile once ECO_RESULTS and SRAM_LEFS are set. Each check
# runs a deck of the kit on the final GDS and lists its markers by rule
# (scripts/layout_check.sh). It fails on any marker, and on a report that
# lacks a rule of the deck. Each has a planted case that must fail with
# markers (status 1), not for want of a report (status 2).

KIT_DRC      := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc
FINAL_GDS    := $(ECO_RESULTS)/6_final.gds
FINAL_DEF    := $(ECO_RESULTS)/6_final.def
LAYOUT_CHECK := build/layout_checks

.PHONY: layout-checks top-metal-drc top-metal-drc-wrong antenna-strict antenna-strict-wrong

layout-checks: top-metal-drc top-metal-drc-wrong antenna-strict antenna-strict-wrong

# -----------------------------------------------------------------------------
# Top-metal rules with the kit's recommended rules
# -----------------------------------------------------------------------------

# The kit's main deck on the tables of the layers where the supply rings and
# straps lie, with its recommended rules, among them TM2.bR: 5 um beside a
# TopMetal2 line wider than 5 um over a run of more than 50 um.
top-metal-drc: $(ECO_STAMPS)/eco.done
	scripts/layout_check.sh top-metal $(FINAL_GDS) $(LAYOUT_CHECK)/top_metal

# A TopMetal2 line planted 2 um beside the south VSS ring must give TM2.bR.
top-metal-drc-wrong: $(ECO_STAMPS)/eco.done
	@mkdir -p $(LAYOUT_CHECK)/faults
	$(PYTHON_EXE) tests/faults/gds_top_metal_space.py $(FINAL_GDS) $(LAYOUT_CHECK)/faults/top_metal_space.gds
	scripts/layout_check.sh top-metal $(LAYOUT_CHECK)/faults/top_metal_space.gds $(LAYOUT_CHECK)/top_metal_wrong; \
	  test $$? -eq 1
	grep -q "^TM2.bR: 1$$" $(LAYOUT_CHECK)/top_metal_wrong/report.txt
	@echo "the top-metal check rejects a TopMetal2 line 2 um beside the ring"

# -----------------------------------------------------------------------------
# Antenna rules, counting a diode or driver only from the metal that joins it
# -----------------------------------------------------------------------------

# The kit's antenna deck counts a diode or a driver's diffusion on a net for
# every layer once any layer joins it to the gate, and then allows a ratio of
# 20,000. In a stricter run-time copy, a layer's metal (or via) area counts
# against the 200 (or 20) of an unprotected gate unless a diode or driver of
# more than 0.16 um2 is joined to the gate by that layer and those below it,
# as in manufacture, where the upper layers are not yet there. The gates and
# metal inside the SRAMs count, which the router's check_antennas does not
# see. The copy is checked for each of its edits, so that a release of the
# deck that no longer matches them stops the check.
STRICT_DECK := $(LAYOUT_CHECK)/strict_antenna.drc
export ANTENNA_THREADS ?= 4

$(STRICT_DECK): $(KIT_DRC)/rule_decks/antenna.drc FORCE
	@mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(KIT_DRC)/rule_decks'|" $< > $@.tmp
	grep -q "put('has_diode', 0)" $@.tmp
	grep -q '{ "d" => diode, var => eval(layer.to_s) }' $@.tmp
	grep -q "area(d) > 0.16 ? 0 : area(#{var}) / area" $@.tmp
	grep -q "^script_dir = '$(KIT_DRC)/rule_decks'" $@.tmp
	mv $@.tmp $@

antenna-strict: $(ECO_STAMPS)/eco.done $(STRICT_DECK)
	scripts/layout_check.sh antenna $(FINAL_GDS) $(LAYOUT_CHECK)/antenna $(STRICT_DECK) $(FINAL_DEF) $(SRAM_LEFS)

# The same GDS without its antenna diodes must give markers.
antenna-strict-wrong: $(ECO_STAMPS)/eco.done $(STRICT_DECK)
	@mkdir -p $(LAYOUT_CHECK)/faults
	$(PYTHON_EXE) tests/faults/gds_no_diodes.py $(FINAL_GDS) $(LAYOUT_CHECK)/faults/no_diodes.gds
	scripts/layout_check.sh antenna $(LAYOUT_CHECK)/faults/no_diodes.gds $(LAYOUT_CHECK)/antenna_wrong \
	  $(STRICT_DECK) $(FINAL_DEF) $(SRAM_LEFS); test $$? -eq 1
	@echo "the strict antenna check rejects the layout without its diodes"
