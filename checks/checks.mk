# The project's own checks, included through signoff/signoff.mk

CHECKS_DIR := $(BUILD)/checks
CHECK_THREADS ?= 4
CHECK_TCL = $(PNR_EXE) -threads $(CHECK_THREADS) -no_splash -exit
CASES := tests/cases/checks
export CHECK_THREADS

# Newest of the layouts that exist, so that a stage left from an older run is never preferred
newest = $(firstword $(shell ls -t $(1) 2>/dev/null))

# $(call run_tcl,script,log): the script's own lines and verdict, with the tool's messages in the log
define run_tcl
	@mkdir -p $(dir $(2))
	@$(CHECK_TCL) $(1) > $(2) 2>&1; status=$$?; grep -E '^(  |PASS|FAIL)' $(2); \
	  if [ $$status -ne 0 ] && ! grep -qE '^FAIL' $(2); then \
	    echo "FAIL $@: $$(grep -m 1 -E '^(Error|\[ERROR)' $(2) || echo 'no verdict'), see $(2)"; fi; exit $$status
endef

ROUTED_DEF = $(call newest,$(foreach stage,final eco droute,$(FLOW_DIR)/$(stage)/$(DESIGN_TOP).def))
LAYOUT_DEF = $(call newest,$(foreach stage,final eco droute groute cts place,$(FLOW_DIR)/$(stage)/$(DESIGN_TOP).def))
FINAL_SPEF := $(FLOW_DIR)/final/$(DESIGN_TOP).spef
VT_NETLIST = $(firstword $(wildcard $(FLOW_DIR)/final/$(DESIGN_TOP).v) $(PLACED_DEF))

# The specification's limit on the SLVT share of cells
SLVT_LIMIT_PCT := 35

CLOCK_MODES := func constraints/sae_func.sdc shift constraints/sae_shift.sdc
RESET_X_SOURCES = $(RTL) $(sort $(wildcard rtl/macros/*.v))

# Flow gate: the ECO stage on the routed database, which holds the hold repair, and the stage before it
FLOW_GATE_STAGE ?= eco
FLOW_GATE_PREVIOUS ?= droute
FLOW_GATE_PREVIOUS_DEF ?= $(FLOW_DIR)/$(FLOW_GATE_PREVIOUS)/$(DESIGN_TOP).def
FLOW_GATE_OVERFLOW ?=
FLOW_GATE_LOG ?=
PENDING ?= signoff/pending

.PHONY: checks check-floorplan check-vt check-clock check-reset-x check-scan check-flow check-bad-inputs

checks: check-floorplan check-vt check-clock check-reset-x check-scan check-flow

check-floorplan: export PLACED_DEF := $(PLACED_DEF)
check-floorplan:
	$(call run_tcl,checks/floorplan.tcl,$(CHECKS_DIR)/floorplan.log)

check-vt:
	@tclsh checks/vt.tcl $(VT_NETLIST) $(SLVT_LIMIT_PCT)

check-clock: export CLOCK_DEF = $(ROUTED_DEF)
check-clock: export CLOCK_SPEF = $(if $(findstring /final/,$(ROUTED_DEF)),$(FINAL_SPEF))
check-clock: export CLOCK_PLACED_DEF := $(PLACED_DEF)
check-clock: export CLOCK_MODES := $(CLOCK_MODES)
check-clock: export CLOCK_DIR := $(CHECKS_DIR)/clock
check-clock:
	$(call run_tcl,checks/clock.tcl,$(CHECKS_DIR)/clock/clock.log)

check-reset-x:
	@tools/check_sim.sh reset-x $(CHECKS_DIR)/reset_x $(RESET_X_SOURCES)

check-scan: export SCAN_DEF = $(LAYOUT_DEF)
check-scan: export SCAN_DIR := $(CHECKS_DIR)/scan
check-scan:
	@checks/cell_models.sh $(CHECKS_DIR)/cells
	$(call run_tcl,checks/scan_netlist.tcl,$(CHECKS_DIR)/scan/netlist.log)
	@tools/check_sim.sh scan $(CHECKS_DIR)/scan $(CHECKS_DIR)/cells

# The router's own checks are counted first, and a stale count never survives a failed run.
check-flow:
	@mkdir -p $(CHECKS_DIR)/flow
	@rm -f $(CHECKS_DIR)/flow/layout_checks.txt
	@LAYOUT_DEF=$(FLOW_DIR)/$(FLOW_GATE_STAGE)/$(DESIGN_TOP).def LAYOUT_REPORT=$(CHECKS_DIR)/flow/layout_checks.txt \
	  $(CHECK_TCL) tools/layout_checks.tcl > $(CHECKS_DIR)/flow/layout_checks.log 2>&1 || true
	@FLOW_GATE_OVERFLOW=$(FLOW_GATE_OVERFLOW) FLOW_GATE_LOG=$(FLOW_GATE_LOG) \
	  tclsh checks/flow.tcl $(FLOW_DIR)/$(FLOW_GATE_STAGE) $(FLOW_GATE_PREVIOUS_DEF) \
	  $(CHECKS_DIR)/flow/layout_checks.txt $(PENDING)

# Bad inputs
# Each check runs once on an input that it must fail, and the run passes only on that failure.
BAD := $(CHECKS_DIR)/bad
EXPECT_FAILURE := checks/expect_failure.sh

# The flow gate on the gated stage's own reports, but with a check_setup report of 41
# unconstrained endpoints, 3 unclocked register pins and a combinational loop, and 1,500 tracks
# over capacity, read with signoff/pending. No row may hold these open, since each is above the
# row's figure or names what no row lists. CI runs it after every layout's gate.
FLOW_COUNTS_BAD := $(BAD)/counts/$(FLOW_GATE_STAGE)

.PHONY: check-flow-bad-counts
check-flow-bad-counts: check-flow
	@rm -rf $(FLOW_COUNTS_BAD) && mkdir -p $(FLOW_COUNTS_BAD)
	@cp $(FLOW_DIR)/$(FLOW_GATE_STAGE)/$(FLOW_GATE_STAGE).log $(FLOW_DIR)/$(FLOW_GATE_STAGE)/drc.rpt \
	  $(FLOW_DIR)/$(FLOW_GATE_STAGE)/timing_summary.txt $(FLOW_COUNTS_BAD)/
	@cp $(CASES)/flow_check_setup_wide.txt $(FLOW_COUNTS_BAD)/check_setup.txt
	@$(EXPECT_FAILURE) $(BAD)/flow_counts.log \
	  'flow-unconstrained: 41 unconstrained endpoints .*above the 2 .*flow-check-setup: .*names not in its pending row .*flow-groute-overflow: 1500 tracks .*above the' \
	  env FLOW_GATE_OVERFLOW=$(CASES)/groute_overflow_wide.txt \
	  tclsh checks/flow.tcl $(FLOW_COUNTS_BAD) $(FLOW_GATE_PREVIOUS_DEF) $(CHECKS_DIR)/flow/layout_checks.txt $(PENDING)

check-bad-inputs:
	@mkdir -p $(BAD)
	@$(EXPECT_FAILURE) $(BAD)/floorplan.log 'pin-sides: 1 pins off' \
	  $(MAKE) --no-print-directory check-floorplan CHECK_EDIT=$(CASES)/floorplan_faults.tcl
	@$(EXPECT_FAILURE) $(BAD)/floorplan_chains.log 'chains not stitched' \
	  $(MAKE) --no-print-directory check-floorplan PLACED_DEF=$(FLOW_DIR)/scan_swap/$(DESIGN_TOP).def
	@sed 's/_ASAP7_75t_L /_ASAP7_75t_SL /' $(PLACED_DEF) > $(BAD)/slvt.def
	@$(EXPECT_FAILURE) $(BAD)/vt.log 'SLVT [0-9.]+% over' \
	  $(MAKE) --no-print-directory check-vt VT_NETLIST=$(BAD)/slvt.def
	@$(EXPECT_FAILURE) $(BAD)/clock.log 'tree pins over' \
	  env CLOCK_EXTRA_SDC=$(CASES)/clock_slew_limit.sdc $(MAKE) --no-print-directory check-clock CHECKS_DIR=$(BAD) PLACED_DEF=
	@$(EXPECT_FAILURE) $(BAD)/clock_ports.log 'port registers up to [0-9.]+ ps from their mean' \
	  env CLOCK_EXTRA_SDC=$(CASES)/clock_port_register_late.sdc $(MAKE) --no-print-directory check-clock CHECKS_DIR=$(BAD)/ports PLACED_DEF=
	@$(EXPECT_FAILURE) $(BAD)/reset_x.log 'rx_credit unknown' \
	  $(MAKE) --no-print-directory check-reset-x CHECKS_DIR=$(BAD) \
	  RESET_X_SOURCES="$(filter-out rtl/sae_ingress.v,$(RESET_X_SOURCES)) $(CASES)/sae_ingress_credit_unreset.v"
	@$(EXPECT_FAILURE) $(BAD)/scan.log 'bits wrong' \
	  env CHECK_EDIT=$(CASES)/scan_skip_flop.tcl $(MAKE) --no-print-directory check-scan CHECKS_DIR=$(BAD)
	@$(EXPECT_FAILURE) $(BAD)/flow.log 'flow-unrouted: [1-9]' \
	  $(MAKE) --no-print-directory check-flow CHECKS_DIR=$(BAD) FLOW_GATE_STAGE=groute FLOW_GATE_PREVIOUS=cts \
	  PENDING=$(CASES)/flow_pending.txt
