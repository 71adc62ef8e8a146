# synthesis of release 1.4's patched copy, by the same command as release 1.1's
PAIRS_SYNTH = $(subst $(ECO_SYNTH_DIR),$(PAIRS_SYNTH_DIR),$(subst $(ECO_SRC)/,$(PAIRS_SRC)/,$(ECO_SYNTH)))

# release 1.4's routed netlist against its patched rtl synthesized again, in functional mode: register
# by register (tools/equiv_layout.yaml.in), and from the reset of all three domains with registers
# free, which writes the waves of a difference as a run from reset. Each spare flop takes the name of
# the register that it stands for. Only exit 0 of both passes; exit 1 of either is a difference.
# Arguments of routed_equiv: folder, routed netlist, synthesized netlist, renamed registers, tag.
PAIRS_EQUIV_DIR = $(PAIRS_DIR)/equiv
PAIRS_REGISTERS = spare_g27_dff_scan=u_client_link.second_due_q$$_SDFF_PP0_ spare_g26_dff_scan=u_mbist.settled_q$$_SDFF_PP0_
PAIRS_RESETS = reset: {core_rst_n: 0, ring_rst_n: 0, trst_n: 0}\nreset_cycles: 3
define routed_equiv
rm -rf $(1) && mkdir -p $(1)/paired/input $(1)/reset
python3 tools/equiv_netlist.py $(2) $(1)/paired/input/layout.v --drop-output scan_out \
  --free 'scan_lockup_*' --freed $(1)/paired/input/lockups.txt $(foreach register,$(4),--rename '$(register)') --drop 'spare_g*_dff_*' \
  > $(1)/netlist.log
python3 tools/equiv_netlist.py $(3) $(1)/paired/input/ost.v --drop-output scan_out \
  --inputs $(1)/paired/input/lockups.txt >> $(1)/netlist.log
cp -r $(1)/paired/input $(1)/reset/
{ $(call equiv_job,tools/equiv_layout.yaml.in); echo 'clock_gates: as_enables'; } > $(1)/paired/job.yaml
{ $(call equiv_job,tools/equiv_layout.yaml.in) | sed 's/^registers: paired$$/mode: reset/'; echo 'clock_gates: as_enables'; \
  printf '$(PAIRS_RESETS)\n'; echo "trace_vcd: 'difference.vcd'"; } > $(1)/reset/job.yaml
@for job in paired reset; do \
  (cd $$(realpath $(1)/$$job) && { eqcheck --config job.yaml > equiv.log 2>&1; echo $$? > exit.txt; }); \
  grep -h 'Verdict' $(1)/$$job/equiv.log | cut -c1-160; done; \
  paired=$$(cat $(1)/paired/exit.txt); reset=$$(cat $(1)/reset/exit.txt); \
  if [ "$$paired" = 0 ] && [ "$$reset" = 0 ]; then echo "$(5): PASS, the routed netlist equals the patched rtl"; \
  elif [ "$$paired" = 1 ] || [ "$$reset" = 1 ]; then \
    echo "$(5): FAIL, the routed netlist differs from the patched rtl (run from reset in $(1)/reset/difference.vcd)"; exit 1; \
  else echo "$(5): FAIL, no answer (exits $$paired and $$reset), so the netlists are not proven equal"; exit 1; fi
endef
PAIRS_EQUIV = $(call routed_equiv,$(PAIRS_EQUIV_DIR),$(PAIRS_PNR)/final.v,$(PAIRS_SYNTH_DIR)/ost.v,$(PAIRS_REGISTERS),pairs-equiv)
