# Release 2.0 compact derivative, included by the top Makefile

# The derivative lays out the revision 1 sources, the patched copy that the ECO builds, with the
# same flow scripts and its own settings (flow/compact.tcl), in folders of its own. Each target
# compact-NAME makes NAME of the top Makefile there: compact-synth, compact-place, compact-final,
# compact-views and so on.
COMPACT_DIR := $(BUILD)/compact
COMPACT_SYNTH_DIR := $(COMPACT_DIR)/synth
COMPACT_FLOW_DIR := $(COMPACT_DIR)/flow
COMPACT_NETLIST := $(COMPACT_SYNTH_DIR)/$(DESIGN_TOP).v

COMPACT_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) FLOW_VARIANT=compact \
  RTL="$(ECO_RTL)" SYNTH_DIR=$(COMPACT_SYNTH_DIR) FLOW_DIR=$(COMPACT_FLOW_DIR)

compact-%: eco-sources
	@$(COMPACT_MAKE) $*
