# Sign-off and the landing checks, included by the top Makefile

SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/sae.toml
SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_CORES ?= 8
PLACED_DEF := $(FLOW_DIR)/place/$(DESIGN_TOP).def

-include checks/checks.mk
include checks/risk.mk
include tools/equiv.mk

.PHONY: ci ci-function ci-flow ci-early signoff signoff-function

# Function checks on the sources alone
ci-function:
	$(SIGNOFF) lock
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci-function

# Constraints and taps on the placed design
ci-early: place
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(PLACED_DEF) --out $(SIGNOFF_OUT)/ci-early

# Full-size flow through detailed routing and the ECO stage on the routed database, then its
# own gates on the ECO stage's reports
ci-flow: eco
	$(MAKE) check-floorplan check-flow equiv-route EQUIV_STAGE=eco

ci: ci-function ci-flow ci-early

# Whole sign-off from a clean build
signoff: final
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/sae
	$(MAKE) checks check-risk-paths check-views

# Protocol models, outside CI
.PHONY: model
model:
	$(MAKE) -C models model
