# Release 3.0 speed grade, included by the top Makefile

# The speed grade lays out the revision 1 sources at the 800 ps period in the derivative's
# outline, with the same flow scripts and its own settings (flow/fast.tcl, read after the
# derivative's), in folders of its own. Each target fast-NAME makes NAME of the top Makefile
# there, with the period setting in the environment of every step.
FAST_DIR := $(BUILD)/fast
FAST_PERIOD_PS := 800
FAST_SYNTH_DIR := $(FAST_DIR)/synth
FAST_FLOW_DIR := $(FAST_DIR)/flow
FAST_CHECKS := $(FAST_DIR)/checks

FAST_MAKE = CLK_PERIOD_PS=$(FAST_PERIOD_PS) $(call derivative_make,fast,$(FAST_DIR),$(FAST_SIGNOFF_RUN),the speed grade sae_fast (release 3.0)) \
  CLK_PERIOD_PS=$(FAST_PERIOD_PS) EQUIV_DIR=$(abspath $(FAST_DIR))/equiv

fast-%: eco-sources
	@$(FAST_MAKE) $*

# Own checks
# The set that make signoff runs on the speed grade's final layout, after its sign-off run,
# and the proofs of its synthesized and final netlists against the revision 1 RTL.
FAST_CHECK_NAMES := floorplan vt clock reset-x scan flow risk-paths

.PHONY: fast-checks fast-equiv

fast-checks: $(addprefix fast-check-,$(FAST_CHECK_NAMES))

fast-equiv: eco-sources
	@$(FAST_MAKE) equiv-synth
	@$(FAST_MAKE) equiv-route EQUIV_STAGE=$(or $(FAST_EQUIV_STAGE),final)

-include fast/checks.mk
-include fast/paths.mk
