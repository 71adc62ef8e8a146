# synthesis of release 2.0's patched copy at the grade's clock, by the same
# script as release 1.0's
G1_SYNTH = $(subst -sdc $(SYNTH_SDC),-sdc $(G1_SDC),$(subst $(ECO_SYNTH_DIR),$(G1_SYNTH_DIR),$(subst $(ECO_SRC)/,$(G1_SRC)/,$(ECO_SYNTH))))
G1_KEEPING_SYNTH = $(subst $(G1_SYNTH_DIR),$(G1_KEEPING_SYNTH_DIR),$(subst $(G1_SRC)/,$(G1_KEEPING_SRC)/,$(G1_SYNTH)))

# release 2.0's changes that keep every register, synthesized, against release
# 1.3's rtl, by the equivalence checker's job of release 1.0 (tools/equiv.yaml.in);
# only exit 0 passes
G1_EQUIV_DIR = $(G1_DIR)/equiv
G1_REF_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(RING_SRC)/design.json)
define G1_EQUIV
rm -rf $(G1_EQUIV_DIR) && mkdir -p $(G1_EQUIV_DIR)/input
$(SYNTH_REF) --top ost $(addprefix --lib ,$(SS_LIBS) $(MACRO_LIBS)) -G FWD_DEPTH=$(FWD_DEPTH) --threads $(THREADS) \
  --findings $(G1_EQUIV_DIR)/input/ref.found -o $(G1_EQUIV_DIR)/input/ref.v $(G1_REF_RTL) > $(G1_EQUIV_DIR)/ref.log 2>&1
cp $(G1_KEEPING_SYNTH_DIR)/ost.v $(G1_EQUIV_DIR)/input/ost.v
cp -r $(G1_KEEPING_SYNTH_DIR)/hints $(G1_EQUIV_DIR)/input/
$(call equiv_job,tools/equiv.yaml.in) > $(G1_EQUIV_DIR)/job.yaml
@cd $$(realpath $(G1_EQUIV_DIR)) && eqcheck --config job.yaml > equiv.log 2>&1 \
  || { tail -3 equiv.log; echo "1g-equiv: FAIL, the netlist is not proven equal to release 1.3's rtl"; exit 1; }
endef
