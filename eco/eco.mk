# Release 1.1 ECO on the routed database of release 1.0, included by the top Makefile

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/patches/*.patch))

# Patched sources
# The patches apply to a copy of rtl/, tb/ and tests/, so that the frozen sources keep building
# the 1.0 database. The copy is made again whenever a source or a patch changes content.
ECO_BASE := $(sort $(shell find rtl tb tests -type f 2>/dev/null))
ECO_RTL = $(sort $(wildcard $(ECO_SRC)/rtl/*.v))

$(ECO_DIR)/sources.sha: $(ECO_BASE) $(ECO_PATCHES) FORCE
	$(call stamp,$(ECO_BASE) $(ECO_PATCHES))

$(ECO_SRC)/patched: $(ECO_DIR)/sources.sha
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r rtl tb tests $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "patch $$patch"; \
	  patch --quiet --batch --no-backup-if-mismatch -d $(ECO_SRC) -p1 < $$patch || exit 1; \
	done
	@touch $@

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/patched

# Synthesis of the patched sources
# This netlist is the ECO's reference for sign-off, and its stages serve the equivalence check.
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(DESIGN_TOP).v

$(ECO_SYNTH_DIR)/inputs.sha: $(ECO_SRC)/patched $(SDC_FILES) $(TOOLS_FILES) FORCE
	$(call stamp,$(ECO_RTL) $(SDC_FILES) $(TOOLS_FILES))

$(ECO_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha
	@mkdir -p $(@D)
	$(call synthesize,$(@D)/synth.log,$(ECO_RTL),$(@D),16)

.PHONY: eco-synth
eco-synth: $(ECO_NETLIST)

# Patch logic
# The new logic of revision 1 is synthesized alone, with the libraries and cell choices of the
# full synthesis, at the core clock's period (ps).
ECO_PATCH_TOP := sae_park_peak_patch
ECO_PATCH_RTL := eco/$(ECO_PATCH_TOP).v
ECO_PATCH_PERIOD := 851
ECO_PATCH_DIR := $(ECO_DIR)/patch
ECO_PATCH_NETLIST := $(ECO_PATCH_DIR)/$(ECO_PATCH_TOP).v
ECO_FLOW_DIR := $(ECO_DIR)/flow

include tools/eco.mk

$(ECO_PATCH_DIR)/inputs.sha: $(ECO_PATCH_RTL) $(ECO_TOOLS_FILES) FORCE
	$(call stamp,$(ECO_PATCH_RTL) $(ECO_TOOLS_FILES))

$(ECO_PATCH_NETLIST): $(ECO_PATCH_DIR)/inputs.sha
	$(call synthesize_patch,$(ECO_PATCH_TOP),$(ECO_PATCH_RTL),$(@D),$(ECO_PATCH_PERIOD))

.PHONY: eco-patch
eco-patch: $(ECO_PATCH_NETLIST)

# ECO layout
# The stage reads the final 1.0 database and, where a sign-off run has left them, its slow and
# fast parasitics, and writes its own final folder with the same files as the 1.0 final stage.
# It also reads the 1.0 abstract, inside whose obstructions the new wires must stay.
ECO_BASE_ODB := $(BUILD)/flow/final/$(DESIGN_TOP).odb
ECO_BASE_RECORD := $(BUILD)/flow/cts/scan_chains.txt
ECO_SPEF_DIR := $(BUILD)/signoff/$(DESIGN_TOP)/parasitics
ECO_BASE_LEF := $(BUILD)/views/$(DESIGN_TOP).lef
ECO_FINAL := $(ECO_FLOW_DIR)/final

# Which changed 1.0 nets keep their wire in the ECO's route: every one that only gained pins
# (gained, release 1.1.1), or only those with wire above M4 (upper, release 1.1). The rule is a
# stage input, kept in a file that changes only with it.
ECO_KEPT_WIRES ?= gained
ECO_KEPT_RULE := $(ECO_FINAL)/kept_wires.txt

$(ECO_KEPT_RULE): FORCE
	@mkdir -p $(@D)
	@echo $(ECO_KEPT_WIRES) > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; fi

ECO_LAYOUT_INPUTS := eco/park_peak.tcl $(ECO_PATCH_NETLIST) $(ECO_BASE_ODB) $(ECO_BASE_RECORD) $(ECO_BASE_LEF) \
  $(ECO_KEPT_RULE) flow/reports.tcl checks/scan_chains.tcl $(FLOW_COMMON) \
  $(wildcard $(ECO_SPEF_DIR)/SS.spef $(ECO_SPEF_DIR)/FF.spef)

$(ECO_FINAL)/inputs.sha: $(ECO_LAYOUT_INPUTS) FORCE
	$(call stamp,$(ECO_LAYOUT_INPUTS))

$(ECO_FINAL)/$(DESIGN_TOP).odb: $(ECO_FINAL)/inputs.sha
	@echo "ECO stage park_peak"
	ECO_BASE_ODB=$(ECO_BASE_ODB) ECO_BASE_RECORD=$(ECO_BASE_RECORD) ECO_PATCH_NETLIST=$(ECO_PATCH_NETLIST) \
	ECO_SPEF_DIR=$(ECO_SPEF_DIR) ECO_BASE_LEF=$(ECO_BASE_LEF) ECO_KEPT_WIRES=$(ECO_KEPT_WIRES) \
	FLOW_DIR=$(ECO_FLOW_DIR) $(call layout,eco/park_peak.tcl,$(ECO_FINAL)/park_peak.log)

$(ECO_FINAL)/$(DESIGN_TOP).def $(ECO_FINAL)/$(DESIGN_TOP).v $(ECO_FINAL)/$(DESIGN_TOP)_logic.v \
  $(ECO_FINAL)/$(DESIGN_TOP).spef $(ECO_FINAL)/scan_chains.txt: $(ECO_FINAL)/$(DESIGN_TOP).odb

$(ECO_FINAL)/gds.sha: $(ECO_FINAL)/$(DESIGN_TOP).def flow/gds_merge.py FORCE
	$(call stamp,$(ECO_FINAL)/$(DESIGN_TOP).def flow/gds_merge.py)

$(ECO_FINAL)/$(DESIGN_TOP).gds: $(ECO_FINAL)/gds.sha
	python3 flow/gds_merge.py $(ECO_FINAL)/$(DESIGN_TOP).def $@ > $(ECO_FINAL)/gds.log 2>&1 || { cat $(ECO_FINAL)/gds.log; exit 1; }

.PHONY: eco-layout
eco-layout: $(ECO_FINAL)/$(DESIGN_TOP).odb $(ECO_FINAL)/$(DESIGN_TOP).gds

# Release 1.1 layout
# Release 1.1.1 changed only the rule of kept wires. Under the 1.1 rule the stage still builds
# the 1.1 layout, in a folder of its own, and its final DEF must equal that release's.
RELEASE_1_1_ECO_DIR := $(BUILD)/eco-1.1
RELEASE_1_1_DEF := $(RELEASE_1_1_ECO_DIR)/flow/final/$(DESIGN_TOP).def

.PHONY: eco-layout-1.1 check-release-1.1-def
eco-layout-1.1:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) ECO_DIR=$(RELEASE_1_1_ECO_DIR) \
	  ECO_KEPT_WIRES=upper $(RELEASE_1_1_ECO_DIR)/flow/final/$(DESIGN_TOP).odb

check-release-1.1-def: eco-layout-1.1
	@sh checks/release_def.sh eco/release_1.1.sha256 $(RELEASE_1_1_DEF)

# Release 1.1.1 layout
# The ECO stage under its own rule of kept wires builds the release 1.1.1 layout, whose final
# DEF must equal that release's while later releases change the shared flow scripts.
RELEASE_1_1_1_DEF_RECORD := eco/release_1.1.1.sha256

.PHONY: check-release-1.1.1-def
check-release-1.1.1-def: eco-layout
	@sh checks/release_def.sh $(RELEASE_1_1_1_DEF_RECORD) $(ECO_FINAL)/$(DESIGN_TOP).def

# Equivalence of the ECO layout with the patched RTL, and the same proof on a bad netlist
.PHONY: eco-equiv
eco-equiv: eco-equiv-proof

# Picture of the patch among the 1.0 cells, committed under runs/
.PHONY: eco-picture
eco-picture: $(ECO_FINAL)/$(DESIGN_TOP).def
	$(call pin,$(CPUS)) python3 eco/eco_picture.py $(ECO_FINAL)/$(DESIGN_TOP).def \
	  $(ECO_FINAL)/eco_summary.txt runs/eco_park_peak.png 800

include eco/bench.mk

# Own checks and views of the ECO
include eco/signoff.mk
