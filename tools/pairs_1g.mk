# synthesis of release 2.1's patched copy, by the same command as release 2.0's
G1P_SYNTH = $(subst $(G1_SYNTH_DIR),$(G1P_SYNTH_DIR),$(subst $(G1_SRC)/,$(G1P_SRC)/,$(G1_SYNTH)))

# release 2.1's routed netlist against its patched rtl synthesized again, by release 1.4's two
# jobs (tools/pairs.mk). The spare flop takes the name of settled_q; second_due_q is release 2.0's.
G1P_EQUIV_DIR = $(G1P_DIR)/equiv
G1P_REGISTERS = spare_g37_dff_scan=u_mbist.settled_q$$_SDFF_PP0_
G1P_EQUIV = $(call routed_equiv,$(G1P_EQUIV_DIR),$(G1P_PNR)/final.v,$(G1P_SYNTH_DIR)/ost.v,$(G1P_REGISTERS),1g-pairs-equiv)
