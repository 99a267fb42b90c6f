# Sign-off and the landing checks, included by the top Makefile

SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/sae.toml
SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_CORES ?= 8
PLACED_DEF := $(FLOW_DIR)/place/$(DESIGN_TOP).def
ECO_SIGNOFF_CONFIG := signoff/sae_eco.toml
ECO_SIGNOFF_RUN := $(SIGNOFF_OUT)/sae_eco
COMPACT_SIGNOFF_CONFIG := signoff/sae_compact.toml
COMPACT_SIGNOFF_RUN := $(SIGNOFF_OUT)/sae_compact
FAST_SIGNOFF_CONFIG := signoff/sae_fast.toml
FAST_SIGNOFF_RUN := $(SIGNOFF_OUT)/sae_fast

-include checks/checks.mk
include checks/risk.mk
include tools/equiv.mk

.PHONY: ci ci-function ci-flow ci-early ci-eco-function ci-eco-flow ci-compact ci-fast signoff signoff-function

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
	$(MAKE) check-floorplan check-flow check-flow-bad-counts equiv-route EQUIV_STAGE=eco

# Release 1.1 ECO: function checks on the patched sources, then the ECO stage on the 1.0 final
# database, once that is seen to equal the release, the proof of its netlist against the
# patched RTL, its final DEF against release 1.1.1's, and the 1.1 layout again under its own
# rule of kept wires
ci-eco-function: eco-sources
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci-eco-function

ci-eco-flow: ci-flow
	$(MAKE) $(FLOW_DIR)/final/$(DESIGN_TOP).odb
	$(MAKE) check-release-def
	$(MAKE) eco-layout eco-equiv
	$(MAKE) check-release-1.1.1-def check-release-1.1-def

# Release 2.0 compact derivative: its design file, which is the ECO's and whose bench
# ci-eco-function runs, then its flow through the ECO stage, its floorplan and flow gates, the
# proof of the ECO stage's netlist, and its constraints and taps on its placed design
ci-compact: eco-sources
	$(SIGNOFF) run $(COMPACT_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design --out $(SIGNOFF_OUT)/ci-compact-function
	$(MAKE) compact-eco
	$(MAKE) compact-check-floorplan compact-check-flow compact-check-flow-bad-counts
	$(MAKE) compact-equiv COMPACT_EQUIV_STAGE=eco
	$(SIGNOFF) run $(COMPACT_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(COMPACT_FLOW_DIR)/place/$(DESIGN_TOP).def \
	  --out $(SIGNOFF_OUT)/ci-compact-early

# Release 3.0 speed grade: its configuration and design file, then its own synthesis at 800 ps
# and its flow through detailed routing and the ECO stage, its floorplan and flow gates, the
# proofs of its synthesized and ECO-stage netlists, and its constraints and taps on its placed
# design
ci-fast: eco-sources
	$(SIGNOFF) run $(FAST_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design --out $(SIGNOFF_OUT)/ci-fast-function
	$(MAKE) fast-eco
	$(MAKE) fast-check-floorplan fast-check-flow fast-check-flow-bad-counts
	$(MAKE) fast-equiv FAST_EQUIV_STAGE=eco
	$(SIGNOFF) run $(FAST_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(FAST_FLOW_DIR)/place/$(DESIGN_TOP).def \
	  --out $(SIGNOFF_OUT)/ci-fast-early

ci: ci-function ci-flow ci-early ci-eco-function ci-eco-flow ci-compact ci-fast

# Whole sign-off from a clean build, of release 1.0 and then of the ECO on its final database.
# The 1.0 final DEF must equal the release before the ECO starts from it, and the ECO stage must
# still build the release 1.1.1 layout, and the release 1.1 layout under the 1.1 rule. The ECO's sign-off
# takes the synthesis of the patched RTL as its netlist, which the ECO stage itself never needs.
# The compact derivative follows, from its own synthesis to GDS, with its equivalence proof on
# the final netlist and its final DEF against release 2.0's, and then the speed grade in the
# same way, with its abstract against the derivative's.
signoff: final
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/sae
	$(MAKE) checks check-risk-paths check-views check-chains
	$(MAKE) check-release-def
	$(MAKE) eco-sources eco-synth eco-layout
	$(MAKE) check-release-1.1.1-def check-release-1.1-def
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(ECO_SIGNOFF_RUN)
	$(MAKE) eco-checks eco-check-views eco-check-chains
	$(MAKE) compact-final
	$(SIGNOFF) run $(COMPACT_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(COMPACT_SIGNOFF_RUN)
	$(MAKE) compact-checks compact-equiv compact-check-views compact-check-chains check-release-2.0-def
	$(MAKE) fast-final
	$(SIGNOFF) run $(FAST_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(FAST_SIGNOFF_RUN)
	$(MAKE) fast-checks fast-equiv fast-check-views fast-check-chains check-fast-abstract

# Protocol models, outside CI
.PHONY: model
model:
	$(MAKE) -C models model
