# Release 2.0 compact derivative, included by the top Makefile

# The derivative lays out the revision 1 sources, the patched copy that the ECO builds, with the
# same flow scripts and its own settings (flow/compact.tcl), in folders of its own. Each target
# compact-NAME makes NAME of the top Makefile there: compact-synth, compact-place, compact-final,
# compact-views, compact-check-flow and so on.
COMPACT_DIR := $(BUILD)/compact
COMPACT_SYNTH_DIR := $(COMPACT_DIR)/synth
COMPACT_FLOW_DIR := $(COMPACT_DIR)/flow
COMPACT_NETLIST := $(COMPACT_SYNTH_DIR)/$(DESIGN_TOP).v
COMPACT_CHECKS := $(COMPACT_DIR)/checks
COMPACT_VIEWS := $(COMPACT_DIR)/views

# The project's checks and the hand-off views write into the derivative's folders too, and read
# its patched RTL and its whole sign-off run. Their pending keys start with compact-, so that no
# row of release 1.0 holds an item of the derivative open.
COMPACT_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) FLOW_VARIANT=compact \
  RTL="$(ECO_RTL)" SYNTH_DIR=$(COMPACT_SYNTH_DIR) FLOW_DIR=$(COMPACT_FLOW_DIR) \
  CHECKS_DIR=$(COMPACT_CHECKS) PENDING_PREFIX=compact- \
  RESET_X_SOURCES="$(ECO_RTL) $(sort $(wildcard $(ECO_SRC)/rtl/macros/*.v))" \
  RISK_RUN=$(COMPACT_SIGNOFF_RUN) RISK_DIR=$(COMPACT_CHECKS)/risk \
  VIEWS_DIR=$(COMPACT_VIEWS) VIEWS_CHECK_DIR=$(COMPACT_CHECKS)/views \
  VIEWS_TARGET=compact-views VIEWS_LAYOUT="the compact derivative sae_compact (release 2.0)"

compact-%: eco-sources
	@$(COMPACT_MAKE) $*

# Own checks
# The set that make signoff runs on the derivative's final layout, after its sign-off run.
# compact-check-views holds its hand-off views to that layout.
COMPACT_CHECK_NAMES := floorplan vt clock reset-x scan flow risk-paths

.PHONY: compact-checks compact-check-bad-inputs

compact-checks: $(addprefix compact-check-,$(COMPACT_CHECK_NAMES))

# Bad inputs
# The floorplan check on the floorplan stage of release 1.0, whose 66.6% lies below the
# derivative's band, and the flow gate on a global route with tracks over capacity, read with
# the derivative's pending rows without its own overflow row and with the release's, which
# must not hold it open. The release's stage is read as it stands, so that
# this target never runs a stage of release 1.0.
COMPACT_BAD := $(COMPACT_CHECKS)/bad
COMPACT_BAD_FLOORPLAN := $(BUILD)/flow/scan_swap/$(DESIGN_TOP).def

compact-check-bad-inputs: eco-sources
	@$(EXPECT_FAILURE) $(COMPACT_BAD)/floorplan_band.log 'utilization: 66\.[0-9]% of the core at the floorplan stage, .*band 70 to 75%' \
	  $(COMPACT_MAKE) check-floorplan CHECKS_DIR=$(COMPACT_BAD)/band FLOORPLAN_STAGE_DEF=$(COMPACT_BAD_FLOORPLAN)
	@$(EXPECT_FAILURE) $(COMPACT_BAD)/flow.log 'compact-flow-groute-overflow: 7 tracks over capacity' \
	  $(COMPACT_MAKE) check-flow CHECKS_DIR=$(COMPACT_BAD) FLOW_GATE_OVERFLOW=$(CASES)/groute_overflow.txt \
	  PENDING=$(CASES)/compact_flow_pending.txt

# Equivalence of the derivative's layout with the revision 1 RTL
include tools/compact.mk
