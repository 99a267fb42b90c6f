# Worst slack on the stall and broadcast registers of a whole sign-off run

RISK_RUN ?= $(BUILD)/signoff/sae
RISK_DIR ?= $(BUILD)/checks/risk
RISK_STALL ?= u_scoreboard.stall*
RISK_BROADCAST ?= u_issue.r_* u_issue.g_data*.bits*
RISK_TIMER ?= openroad
RISK_CPUS ?= $(CPUS)
RISK_THREADS ?= 2
RISK_TIMEOUT ?= 30m

.PHONY: check-risk-paths check-risk-paths-bad

# The two corners run side by side, each with half of the threads.
check-risk-paths: export RISK_RUN := $(RISK_RUN)
check-risk-paths: export RISK_DIR := $(RISK_DIR)
check-risk-paths: export RISK_STALL := $(RISK_STALL)
check-risk-paths: export RISK_BROADCAST := $(RISK_BROADCAST)
check-risk-paths:
	@mkdir -p $(RISK_DIR)
	@rm -f $(RISK_DIR)/SS.tsv $(RISK_DIR)/FF.tsv
	@for corner in SS FF; do \
	  RISK_CORNER=$$corner timeout $(RISK_TIMEOUT) $(call pin,$(RISK_CPUS)) \
	    $(RISK_TIMER) -threads $(RISK_THREADS) -no_splash -exit checks/risk_paths.tcl > $(RISK_DIR)/$$corner.log 2>&1 & \
	done; wait
	@grep -h '^  ' $(RISK_DIR)/SS.log $(RISK_DIR)/FF.log || true
	@RISK_CORNER=verdict tclsh checks/risk_paths.tcl

check-risk-paths-bad:
	@checks/expect_failure.sh $(RISK_DIR)/bad/risk.log 'stall matches no register' \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-risk-paths \
	  RISK_DIR=$(RISK_DIR)/bad RISK_STALL=u_scoreboard.no_such_register
