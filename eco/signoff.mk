# Own checks and hand-off views of the release 1.1 ECO, included by eco/eco.mk

RELEASE_FLOW := $(BUILD)/flow
RELEASE_VIEWS := $(BUILD)/views
ECO_FLOW_DIR := $(ECO_DIR)/flow
ECO_FINAL := $(ECO_FLOW_DIR)/final
ECO_VIEWS := $(ECO_DIR)/views
ECO_CHECKS := $(BUILD)/checks/eco
ECO_CASES := tests/cases/eco
ECO_BAD := $(ECO_CHECKS)/bad

# The 1.0 rules again, on the ECO's layout
# The flow folder points at the ECO, whose stage writes the final database and GDS itself. Both
# are taken as given, so that the 1.0 stage rules never remake them from a 1.0 stage.
ECO_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) FLOW_DIR=$(ECO_FLOW_DIR) \
  -o $(ECO_FINAL)/$(DESIGN_TOP).odb -o $(ECO_FINAL)/$(DESIGN_TOP).gds

# Release 1.0 database
# The ECO starts from the 1.0 final DEF, so the frozen sources must still rebuild it exactly.
RELEASE_DEF ?= $(RELEASE_FLOW)/final/$(DESIGN_TOP).def
RELEASE_DEF_RECORD := eco/release_1.0.sha256

.PHONY: check-release-def
check-release-def:
	@sh checks/release_def.sh $(RELEASE_DEF_RECORD) $(RELEASE_DEF)

# Own checks on the ECO layout
# The ECO has no floorplan, placement or clock-tree stage of its own, so check-floorplan takes
# its final DEF as the placed design and the 1.0 floorplan stage for the utilization there,
# since the ECO keeps the outline, rows and macros of 1.0. check-flow holds the ECO stage's
# log and reports to the 1.0 final DEF that it starts from, and its overflow is that of the
# ECO's own global route of the changed nets. check-scan takes the chain record that the ECO
# writes after stitching its new flops.
ECO_GATE_STAGE ?= final
ECO_GATE_LOG ?= park_peak.log
ECO_SCAN_RECORD ?= $(ECO_FINAL)/scan_chains.txt
ECO_OVERFLOW ?= $(ECO_FINAL)/overflow.txt
ECO_RISK_RUN ?= $(ECO_SIGNOFF_RUN)
ECO_CHECK_NAMES := floorplan vt clock reset-x scan flow risk-paths

.PHONY: eco-checks $(addprefix eco-check-,$(ECO_CHECK_NAMES))

eco-checks: $(addprefix eco-check-,$(ECO_CHECK_NAMES))

eco-check-floorplan:
	@$(ECO_MAKE) check-floorplan CHECKS_DIR=$(ECO_CHECKS) PLACED_DEF=$(ECO_FINAL)/$(DESIGN_TOP).def \
	  FLOORPLAN_STAGE_DEF=$(RELEASE_FLOW)/scan_swap/$(DESIGN_TOP).def ROUTED_DEF=$(ECO_FINAL)/$(DESIGN_TOP).def

eco-check-vt:
	@$(ECO_MAKE) check-vt VT_NETLIST=$(ECO_FINAL)/$(DESIGN_TOP).v

eco-check-clock:
	@$(ECO_MAKE) check-clock CHECKS_DIR=$(ECO_CHECKS)

eco-check-reset-x: eco-sources
	@$(ECO_MAKE) check-reset-x CHECKS_DIR=$(ECO_CHECKS) \
	  RESET_X_SOURCES="$(ECO_RTL) $(sort $(wildcard $(ECO_SRC)/rtl/macros/*.v))"

eco-check-scan:
	@$(ECO_MAKE) check-scan CHECKS_DIR=$(ECO_CHECKS) SCAN_RECORD=$(ECO_SCAN_RECORD)

eco-check-flow:
	@$(ECO_MAKE) check-flow CHECKS_DIR=$(ECO_CHECKS) FLOW_GATE_STAGE=$(ECO_GATE_STAGE) \
	  FLOW_GATE_PREVIOUS_DEF=$(RELEASE_DEF) FLOW_GATE_OVERFLOW=$(ECO_OVERFLOW) FLOW_GATE_LOG=$(ECO_GATE_LOG)

eco-check-risk-paths:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-risk-paths \
	  RISK_RUN=$(ECO_RISK_RUN) RISK_DIR=$(ECO_CHECKS)/risk

# Hand-off views of the ECO
# The sub-make never sees the ECO's database or GDS change, so the copies of the GDS, netlist
# and SPEF are taken afresh on every call. The Liberty views, LEF and SDC follow the stamp of
# the database's content as in 1.0.
ECO_VIEW_MAKE = $(ECO_MAKE) VIEWS_DIR=$(ECO_VIEWS) VIEWS_CHECK_DIR=$(ECO_CHECKS)/views \
  VIEWS_TARGET=eco-views VIEWS_LAYOUT="the release 1.1 ECO on the release 1.0 layout"

.PHONY: eco-views eco-check-views check-eco-lef eco-check-chains eco-check-chains-bad-inputs

eco-views:
	@rm -f $(addprefix $(ECO_VIEWS)/$(DESIGN_TOP).,gds v spef)
	@$(ECO_VIEW_MAKE) views

# The ECO keeps the pins and outline of 1.0, so its abstract must equal the 1.0 abstract.
check-eco-lef: $(RELEASE_VIEWS)/$(DESIGN_TOP).lef
	@tclsh checks/lef_compare.tcl $(RELEASE_VIEWS)/$(DESIGN_TOP).lef $(ECO_VIEWS)/$(DESIGN_TOP).lef

eco-check-views: eco-views
	@$(ECO_VIEW_MAKE) check-views
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-eco-lef

eco-check-chains: eco-views
	@$(ECO_VIEW_MAKE) check-chains

eco-check-chains-bad-inputs: eco-views
	@$(ECO_VIEW_MAKE) check-chains-bad-inputs

# Bad inputs
# The release DEF with one logic cell moved by a site, and the ECO abstract with one pin moved
# by a track.
.PHONY: eco-check-bad-inputs

eco-check-bad-inputs: $(RELEASE_VIEWS)/$(DESIGN_TOP).lef
	@mkdir -p $(ECO_BAD)
	@awk -f $(ECO_CASES)/def_cell_moved.awk $(RELEASE_DEF) > $(ECO_BAD)/$(DESIGN_TOP).def
	@checks/expect_failure.sh $(ECO_BAD)/release_def.log 'differs from the release' \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-release-def RELEASE_DEF=$(ECO_BAD)/$(DESIGN_TOP).def
	@awk -f $(ECO_CASES)/lef_pin_moved.awk $(ECO_VIEWS)/$(DESIGN_TOP).lef > $(ECO_BAD)/$(DESIGN_TOP).lef
	@checks/expect_failure.sh $(ECO_BAD)/lef.log 'pins: 1 of [0-9]+ pins differ: cfg_ack changed' \
	  tclsh checks/lef_compare.tcl $(RELEASE_VIEWS)/$(DESIGN_TOP).lef $(ECO_BAD)/$(DESIGN_TOP).lef
