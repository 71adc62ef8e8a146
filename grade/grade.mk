# release 2.0: the 1 GHz grade of release 1.3, laid out anew from synthesis in
# release 1.3's outline and pins (flow/settings_1g.mk, constraints/1g)
G1_DIR = build/1g
G1_SRC = $(G1_DIR)/src
G1_SYNTH_DIR = $(G1_DIR)/synth
G1_SDC = constraints/1g/func.sdc
G1_PATCHES = $(RING_PATCHES) grade/ost_1g.patch
G1_PINS_DEF = $(RING_PNR)/final.def

.PHONY: 1g-src 1g-synth 1g-floorplan 1g-place 1g-cts 1g-route 1g-finish 1g

# patched copy of the rtl and testbench: release 1.3's, then the grade's change
1g-src:
	$(call patched_copy,$(G1_SRC),$(G1_PATCHES))

# The stages below run release 1.0's recipes with the grade's settings, in a
# make of their own; only the top make holds these rules.
ifeq ($(GRADE),)
1g-synth: $(G1_SYNTH_DIR)/ost.v
$(G1_SYNTH_DIR)/synth.sum: 1g-src
	$(call stamp,$(G1_SRC)/design.json $(G1_SRC)/rtl/*.sv $(wildcard constraints/*.sdc constraints/1g/*.sdc) \
	  $(wildcard tools/*.tcl) tools/grade.mk)
$(G1_SYNTH_DIR)/ost.v: $(G1_SYNTH_DIR)/synth.sum
	$(G1_SYNTH)

# The pins are read from release 1.3's layout, which make ring builds.
$(G1_DIR)/pins.ready:
	test -f $(G1_PINS_DEF) || $(MAKE) ring
	@mkdir -p $(@D) && touch $@

1g-floorplan 1g-place 1g-cts 1g-route 1g-finish: $(G1_SYNTH_DIR)/ost.v $(G1_DIR)/pins.ready
	$(MAKE) GRADE=1g $(patsubst 1g-%,%,$@)
1g: $(G1_SYNTH_DIR)/ost.v $(G1_DIR)/pins.ready
	$(MAKE) GRADE=1g gds
endif

# The grade's changes keep every register of release 1.3, so its synthesized
# netlist must be equal to release 1.3's rtl.
.PHONY: 1g-equiv
1g-equiv: ring-src $(G1_SYNTH_DIR)/ost.v
	$(G1_EQUIV)
	tail -3 $(G1_EQUIV_DIR)/equiv.log
