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
# $(call derivative_make,variant,folder,sign-off run,layout name)
derivative_make = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) FLOW_VARIANT=$(1) \
  RTL="$(ECO_RTL)" SYNTH_DIR=$(2)/synth FLOW_DIR=$(2)/flow \
  CHECKS_DIR=$(2)/checks PENDING_PREFIX=$(1)- \
  RESET_X_SOURCES="$(ECO_RTL) $(sort $(wildcard $(ECO_SRC)/rtl/macros/*.v))" \
  RISK_RUN=$(3) RISK_DIR=$(2)/checks/risk \
  VIEWS_DIR=$(2)/views VIEWS_CHECK_DIR=$(2)/checks/views \
  VIEWS_TARGET=$(1)-views VIEWS_LAYOUT="$(4)"

COMPACT_MAKE = $(call derivative_make,compact,$(COMPACT_DIR),$(COMPACT_SIGNOFF_RUN),the compact derivative sae_compact (release 2.0))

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

# Release 2.0 layout
# Later releases change the shared flow scripts and constraints, and the derivative's final DEF
# must still equal release 2.0's.
.PHONY: check-release-2.0-def
check-release-2.0-def: compact-final
	@sh checks/release_def.sh compact/release_2.0.sha256 $(COMPACT_FLOW_DIR)/final/$(DESIGN_TOP).def
