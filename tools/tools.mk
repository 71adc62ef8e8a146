THREADS ?= 4

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FWD_DEPTH ?= 12

SS_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach family,INVBUF SIMPLE AO OA SEQ,\
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(family)_$(vt)_SS_nldm_*.lib*)))
MACRO_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib

# synthesis
SYNTH_DIR = build/synth
SYNTH_NETLIST = $(SYNTH_DIR)/ost.v
SYNTH_SDC = constraints/func.sdc
SYNTH = mkdir -p $(SYNTH_DIR) && gatesyn tools/synth.tcl -out $(SYNTH_DIR) -fwd_depth $(FWD_DEPTH) -sdc $(SYNTH_SDC) \
  -threads $(THREADS) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
SYNTH_REF = gatesyn ref

# simulator
SIM = poppy sim --threads $(THREADS) --build-threads $(THREADS)
SIM_NETLIST_FLAGS = -nospecify
# the sequence counter has no reset: start it from a random value instead of unknown
SIM_RANDOM_START = --two-state=random:1 --two-state-module sequence_counter

# place and route
# PNR runs a Tcl script of OpenROAD commands. PNR_EXE takes the place of OPENROAD_EXE in the stock flow.
PNR = laypnr -threads $(THREADS) -no_splash -exit
PNR_EXE = $(shell command -v laypnr)

# equivalence
# eqcheck refuses inputs behind a symbolic link or in its own folder, so each job runs in the real
# folder under build/equiv with its inputs copied one level down.
EQUIV_DIR = build/equiv
EQUIV_WALL = 600
LAYOUT_NETLIST ?= build/pnr/scan.v
EQUIV_IGNORED = 'TAPCELL*', 'FILLER*', 'DECAP*'

empty =
comma = ,
space = $(empty) $(empty)
EQUIV_LIBS = $(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(SS_LIBS) $(MACRO_LIBS),'$(lib)')))
equiv_job = sed -e "s|@LIBS@|$(EQUIV_LIBS)|" -e "s|@IGNORED@|$(EQUIV_IGNORED)|" -e 's|@THREADS@|$(THREADS)|' \
  -e 's|@WALL@|$(EQUIV_WALL)|' $(1)
equiv_ref = $(SYNTH_REF) --top ost $(addprefix --lib ,$(SS_LIBS) $(MACRO_LIBS)) -G FWD_DEPTH=$(FWD_DEPTH) \
  --threads $(THREADS) --findings $(1)/input/ref.found $(2) -o $(1)/input/ref.v $(RTL_FILES)

# synthesized netlist against the rtl
define EQUIV
rm -rf $(EQUIV_DIR)/synth
mkdir -p $(EQUIV_DIR)/synth/input
$(call equiv_ref,$(EQUIV_DIR)/synth) > $(EQUIV_DIR)/synth/ref.log 2>&1
cp $(SYNTH_NETLIST) $(EQUIV_DIR)/synth/input/ost.v
cp -r $(SYNTH_DIR)/hints $(EQUIV_DIR)/synth/input/
$(call equiv_job,tools/equiv.yaml.in) > $(EQUIV_DIR)/synth/job.yaml
cd $$(realpath $(EQUIV_DIR)/synth) && eqcheck --config job.yaml > equiv.log 2>&1
endef

# placed netlist with scan against the synthesized netlist, register by register, in functional mode
# The rtl ties scan_out low and the chains drive it, so it leaves both netlists. The lockup latches
# have no twin in the synthesized netlist, so their outputs become free inputs of both.
define EQUIV_LAYOUT
$(EQUIV)
rm -rf $(EQUIV_DIR)/layout
mkdir -p $(EQUIV_DIR)/layout/input
python3 tools/equiv_netlist.py $(LAYOUT_NETLIST) $(EQUIV_DIR)/layout/input/layout.v --drop-output scan_out \
  --free 'scan_lockup_*' --freed $(EQUIV_DIR)/layout/input/lockups.txt > $(EQUIV_DIR)/layout/netlist.log
python3 tools/equiv_netlist.py $(EQUIV_DIR)/synth/input/ost.v $(EQUIV_DIR)/layout/input/ost.v --drop-output scan_out \
  --inputs $(EQUIV_DIR)/layout/input/lockups.txt >> $(EQUIV_DIR)/layout/netlist.log
$(call equiv_job,tools/equiv_layout.yaml.in) > $(EQUIV_DIR)/layout/job.yaml
cd $$(realpath $(EQUIV_DIR)/layout) && eqcheck --config job.yaml > equiv.log 2>&1
endef
