# synthesis of release 1.3's patched copy, by the same command as release 1.1's
RING_SYNTH = $(subst $(ECO_SYNTH_DIR),$(RING_SYNTH_DIR),$(subst $(ECO_SRC)/,$(RING_SRC)/,$(ECO_SYNTH)))
