# synthesis of the ECO's patched copy, by the same script as the frozen netlist
ECO_SYNTH = mkdir -p $(ECO_SYNTH_DIR) && python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
  $(ECO_SRC)/design.json > $(ECO_SYNTH_DIR)/files.txt && gatesyn tools/synth.tcl -out $(ECO_SYNTH_DIR) -fwd_depth $(FWD_DEPTH) \
  -sdc $(SYNTH_SDC) -file_list $(ECO_SYNTH_DIR)/files.txt -threads $(THREADS) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
  || (tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1)
