# Equivalence of the compact derivative's layout by eqcheck, included by compact/compact.mk
#
# The reference is the ECO's, the patched RTL without the scan outputs, and the hints are the
# stages of the derivative's own synthesis. CI proves the ECO stage's database (routed, with the
# hold repair) and make signoff the final one.

COMPACT_EQUIV_STAGE ?= final
COMPACT_EQUIV_DIR := $(shell realpath -m $(COMPACT_DIR))/equiv
COMPACT_EQUIV_ODB := $(COMPACT_FLOW_DIR)/$(COMPACT_EQUIV_STAGE)/$(DESIGN_TOP).odb
COMPACT_EQUIV_NETLIST_DIR := $(COMPACT_EQUIV_DIR)/$(COMPACT_EQUIV_STAGE)
COMPACT_EQUIV_COMPARED := $(COMPACT_EQUIV_NETLIST_DIR)/$(DESIGN_TOP)_compared.v
COMPACT_EQUIV_STAGES := $(COMPACT_SYNTH_DIR)/stages
COMPACT_EQUIV_BAD := $(COMPACT_EQUIV_DIR)/bad/$(COMPACT_EQUIV_STAGE)

# Netlist of the layout, in full and without the scan outputs
$(COMPACT_EQUIV_COMPARED): $(COMPACT_EQUIV_ODB) $(EQUIV_NETLIST_SCRIPT)
	@mkdir -p $(@D)
	@echo "netlist of $(COMPACT_EQUIV_ODB)"
	@EQUIV_ODB=$(COMPACT_EQUIV_ODB) EQUIV_NETLIST=$(@D)/$(DESIGN_TOP).v EQUIV_COMPARED=$@ EQUIV_REMOVE_PORTS=scan_out \
	  $(call pin,$(EQUIV_CPUS)) $(PNR_EXE) -threads $(EQUIV_THREADS) -no_splash -exit $(EQUIV_NETLIST_SCRIPT) \
	  > $(@D)/netlist.log 2>&1 || { rm -f $@; tail -20 $(@D)/netlist.log; exit 1; }

.PHONY: compact-equiv compact-equiv-bad-input

compact-equiv: $(ECO_EQUIV_DIR)/reference/layout.v $(COMPACT_EQUIV_COMPARED) compact-synth
	$(call equiv_run,$(COMPACT_EQUIV_NETLIST_DIR)/proof,$<,$(COMPACT_EQUIV_COMPARED),$(EQUIV_LAYOUT),$(COMPACT_EQUIV_STAGES))

# Bad input
# One AND gate on the data of an adder lane becomes an OR, and the proof must then end as not
# equivalent.
compact-equiv-bad-input: $(ECO_EQUIV_DIR)/reference/layout.v $(COMPACT_EQUIV_COMPARED) compact-synth
	@mkdir -p $(COMPACT_EQUIV_BAD)
	awk -f $(EQUIV_BAD_SCRIPT) $(COMPACT_EQUIV_COMPARED) $(COMPACT_EQUIV_COMPARED) > $(COMPACT_EQUIV_BAD)/$(DESIGN_TOP).v
	$(call equiv_run,$(COMPACT_EQUIV_BAD)/proof,$<,$(COMPACT_EQUIV_BAD)/$(DESIGN_TOP).v,$(EQUIV_LAYOUT) --expect fail,$(COMPACT_EQUIV_STAGES))
