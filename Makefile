# Bluetail-SAE scatter-add engine: synthesis, layout and hand-off views

DESIGN_TOP := sae
THREADS ?= 8
CPUS ?=
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD := build

# Lanes of the top, 16 or 8. Other lane counts build in folders of their own.
LANES ?= 16
LANES_SUFFIX := $(if $(filter-out 16,$(LANES)),_lanes$(LANES))
SYNTH_DIR := $(BUILD)/synth$(LANES_SUFFIX)
FLOW_DIR := $(BUILD)/flow$(LANES_SUFFIX)

RTL := $(sort $(wildcard rtl/*.v))
FUNC_SDC := constraints/sae_func.sdc
SDC_FILES := $(sort $(wildcard constraints/*.sdc))
NETLIST := $(SYNTH_DIR)/$(DESIGN_TOP).v

export DESIGN_TOP PLATFORM_DIR FLOW_DIR SYNTH_DIR FUNC_SDC NETLIST

include tools/tools.mk
-include models/model.mk
-include signoff/signoff.mk
include tb/bench.mk

.PHONY: all synth floorplan place cts groute route eco final views picture unit-picture readme-picture congestion-picture clean FORCE
all: final

# CPU pinning
# Runs keep their thread count everywhere, and are pinned to a CPU set only where one is given
# (make CPUS=0-7), since no single set exists on every machine.
# $(call pin,cpus)
pin = $(if $(strip $(1)),taskset -c $(1))

# Content stamps
# A stamp holds the hashes of a step's inputs and is rewritten only when they change, so a step
# is redone for new content and never for a new date alone.
# $(call stamp,inputs)
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; fi
endef

# Synthesis
SYNTH_INPUTS := $(RTL) $(SDC_FILES) $(TOOLS_FILES)

$(SYNTH_DIR)/inputs.sha: $(SYNTH_INPUTS) FORCE
	$(call stamp,$(SYNTH_INPUTS))

$(NETLIST): $(SYNTH_DIR)/inputs.sha
	@mkdir -p $(SYNTH_DIR)
	$(call synthesize,$(SYNTH_DIR)/synth.log)

synth: $(NETLIST)

# Layout stages
# Each stage reads the database of the one before it and writes its own database and DEF. A
# derivative (FLOW_VARIANT) adds its own settings file, which the scripts read after the others.
FLOW_VARIANT ?=
VARIANT_SETTINGS := $(if $(FLOW_VARIANT),flow/$(FLOW_VARIANT).tcl)
export FLOW_VARIANT
FLOW_COMMON := flow/settings.tcl flow/common.tcl $(VARIANT_SETTINGS) $(SDC_FILES) tools/tools.mk
STAGES := floorplan grid scan_swap place cts groute droute eco final

floorplan_INPUTS := flow/floorplan.tcl $(NETLIST)
grid_INPUTS := flow/grid.tcl $(FLOW_DIR)/floorplan/$(DESIGN_TOP).odb
scan_swap_INPUTS := flow/scan_swap.tcl $(FLOW_DIR)/grid/$(DESIGN_TOP).odb
place_INPUTS := flow/place.tcl flow/scan_stitch.tcl flow/reports.tcl $(FLOW_DIR)/scan_swap/$(DESIGN_TOP).odb
cts_INPUTS := flow/cts.tcl flow/scan_stitch.tcl flow/reports.tcl $(FLOW_DIR)/place/$(DESIGN_TOP).odb
groute_INPUTS := flow/groute.tcl flow/reports.tcl $(FLOW_DIR)/cts/$(DESIGN_TOP).odb
droute_INPUTS := flow/droute.tcl flow/reports.tcl $(FLOW_DIR)/groute/$(DESIGN_TOP).odb
eco_INPUTS := flow/eco.tcl flow/reports.tcl $(FLOW_DIR)/droute/$(DESIGN_TOP).odb
final_INPUTS := flow/final.tcl flow/reports.tcl $(FLOW_DIR)/eco/$(DESIGN_TOP).odb

define layout_stage
$(FLOW_DIR)/$(1)/inputs.sha: $$($(1)_INPUTS) $(FLOW_COMMON) FORCE
	$$(call stamp,$$($(1)_INPUTS) $(FLOW_COMMON))

$(FLOW_DIR)/$(1)/$(DESIGN_TOP).odb: $(FLOW_DIR)/$(1)/inputs.sha
	@echo "layout stage $(1)"
	$$(call layout,flow/$(1).tcl,$(FLOW_DIR)/$(1)/$(1).log)
endef
$(foreach stage,$(STAGES),$(eval $(call layout_stage,$(stage))))

floorplan: $(FLOW_DIR)/scan_swap/$(DESIGN_TOP).odb
place: $(FLOW_DIR)/place/$(DESIGN_TOP).odb
cts: $(FLOW_DIR)/cts/$(DESIGN_TOP).odb
groute: $(FLOW_DIR)/groute/$(DESIGN_TOP).odb
route: $(FLOW_DIR)/droute/$(DESIGN_TOP).odb
eco: $(FLOW_DIR)/eco/$(DESIGN_TOP).odb
final: $(FLOW_DIR)/final/$(DESIGN_TOP).odb

# GDS
# The final layout is streamed with the kit's layer map, and the cells take their own GDS.
FINAL_GDS := $(FLOW_DIR)/final/$(DESIGN_TOP).gds

$(FLOW_DIR)/final/gds.sha: $(FLOW_DIR)/final/$(DESIGN_TOP).def flow/gds_merge.py FORCE
	$(call stamp,$(FLOW_DIR)/final/$(DESIGN_TOP).def flow/gds_merge.py)

$(FLOW_DIR)/final/$(DESIGN_TOP).def: $(FLOW_DIR)/final/$(DESIGN_TOP).odb

$(FINAL_GDS): $(FLOW_DIR)/final/gds.sha
	python3 flow/gds_merge.py $(FLOW_DIR)/final/$(DESIGN_TOP).def $@ > $(FLOW_DIR)/final/gds.log 2>&1 || { cat $(FLOW_DIR)/final/gds.log; exit 1; }

final: $(FINAL_GDS)

# Hand-off views
# Each Liberty view is written in a session of its own with one corner's libraries, in the
# functional mode (sae_SS.lib) or in scan shift (sae_shift_SS.lib), and each mode's constraints
# in another. The GDS and the netlist without fillers and taps are copies of
# the final ones, and the manifest is written afresh on every call. The folder holds the views
# alone, and their logs stay with the flow.
VIEWS_DIR := $(BUILD)/views
VIEWS_RUN := $(FLOW_DIR)/views
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
VIEW_MODELS := $(VIEW_CORNERS) $(addprefix shift_,$(VIEW_CORNERS))
VIEW_LIBS := $(foreach model,$(VIEW_MODELS),$(VIEWS_DIR)/$(DESIGN_TOP)_$(model).lib)
VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(DESIGN_TOP)_$(mode).sdc)
VIEW_COPIES := $(foreach suffix,gds v spef,$(VIEWS_DIR)/$(DESIGN_TOP).$(suffix))
VIEW_CHAINS := $(VIEWS_DIR)/$(DESIGN_TOP)_scan_chains.txt
VIEW_FILES := $(VIEWS_DIR)/$(DESIGN_TOP).lef $(VIEW_LIBS) $(VIEW_SDCS) $(VIEW_COPIES) $(VIEW_CHAINS)

$(FLOW_DIR)/final/$(DESIGN_TOP).spef $(FLOW_DIR)/final/$(DESIGN_TOP)_logic.v: $(FLOW_DIR)/final/$(DESIGN_TOP).odb

# Saved database
# Every view and every port-timing table of the view check reads one copy of the final database
# and SPEF, taken again only when their content changes. A layout rebuilt while the views are
# written then cannot give them two databases. The SPEF view is this copy, and the manifest
# records the sha256 of both files.
FINAL_DATABASE := $(FLOW_DIR)/final/$(DESIGN_TOP).odb
FINAL_PARASITICS := $(FLOW_DIR)/final/$(DESIGN_TOP).spef
VIEWS_DATABASE := $(VIEWS_RUN)/$(DESIGN_TOP).odb
VIEWS_PARASITICS := $(VIEWS_RUN)/$(DESIGN_TOP).spef
export VIEWS_DATABASE VIEWS_PARASITICS

$(VIEWS_RUN)/database.sha: $(FINAL_DATABASE) $(FINAL_PARASITICS) FORCE
	$(call stamp,$(FINAL_DATABASE) $(FINAL_PARASITICS))

$(VIEWS_DATABASE): $(VIEWS_RUN)/database.sha
	cp $(FINAL_DATABASE) $@.next
	cp $(FINAL_PARASITICS) $(VIEWS_PARASITICS).next
	mv -f $(VIEWS_PARASITICS).next $(VIEWS_PARASITICS)
	mv -f $@.next $@

$(VIEWS_PARASITICS): $(VIEWS_DATABASE)

# Views of the saved database
VIEWS_INPUTS := flow/views.tcl $(VIEWS_RUN)/database.sha $(FLOW_COMMON)

$(VIEWS_RUN)/inputs.sha: $(VIEWS_INPUTS) FORCE
	$(call stamp,$(VIEWS_INPUTS))

$(VIEWS_DIR)/$(DESIGN_TOP)_%.lib: $(VIEWS_RUN)/inputs.sha $(VIEWS_DATABASE)
	VIEW=$* VIEWS_DIR=$(VIEWS_DIR) $(call layout,flow/views.tcl,$(VIEWS_RUN)/views_$*.log)

$(VIEWS_DIR)/$(DESIGN_TOP).lef: $(VIEWS_DIR)/$(DESIGN_TOP)_SS.lib

$(VIEWS_DIR)/$(DESIGN_TOP)_%.sdc: $(VIEWS_RUN)/inputs.sha $(VIEWS_DATABASE)
	VIEW=$* VIEW_SDC=constraints/$(DESIGN_TOP)_$*.sdc VIEWS_DIR=$(VIEWS_DIR) $(call layout,flow/views.tcl,$(VIEWS_RUN)/views_$*.log)

$(VIEWS_DIR)/$(DESIGN_TOP).gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN_TOP).v: $(FLOW_DIR)/final/$(DESIGN_TOP)_logic.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN_TOP).spef: $(VIEWS_PARASITICS)
	@mkdir -p $(@D)
	cp $< $@

# Scan chain description of the views' netlist, for pattern generation
$(VIEW_CHAINS): $(VIEWS_DIR)/$(DESIGN_TOP).v flow/scan_description.tcl checks/scan_chains.tcl $(FLOW_COMMON)
	@mkdir -p $(VIEWS_RUN)
	SCAN_NETLIST=$< SCAN_DESCRIPTION=$@ $(call layout,flow/scan_description.tcl,$(VIEWS_RUN)/scan_description.log)

views: $(VIEW_FILES)
	tclsh flow/views_manifest.tcl $(VIEWS_DIR) $(VIEW_FILES)

include checks/views.mk
include checks/chains.mk

# Pictures of the placed and the final layout
VIEWER ?= openroad
PICTURE_DEF ?= $(lastword $(wildcard $(FLOW_DIR)/place/$(DESIGN_TOP).def $(FLOW_DIR)/final/$(DESIGN_TOP).def))

picture:
	PICTURE_DEF=$(PICTURE_DEF) QT_QPA_PLATFORM=offscreen $(call pin,$(CPUS)) \
	  $(VIEWER) -no_splash -exit flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1

# The placed design coloured by unit, committed under runs/ beside the routed picture
unit-picture: place
	$(call pin,$(CPUS)) python3 flow/unit_picture.py $(FLOW_DIR)/place/$(DESIGN_TOP).def runs/sae_units.png 640

# The README's small picture of the final layout, committed under runs/
# The signal wires are left out, so that the macros, the units and the grid can be seen at
# this size.
README_PICTURE ?= runs/sae_layout.png

readme-picture: final
	$(call pin,$(CPUS)) python3 flow/layout_picture.py $(FLOW_DIR)/final/$(DESIGN_TOP).def $(README_PICTURE) 900

# The global router's overflow over the macros and blockages of the global-route layout. The
# marker view needs OpenROAD's window, drawn offscreen.
CONGESTION_PNG ?= $(FLOW_DIR)/groute/congestion.png

congestion-picture: $(FLOW_DIR)/groute/$(DESIGN_TOP).odb
	PICTURE_DEF=$(FLOW_DIR)/groute/$(DESIGN_TOP).def PICTURE_REPORT=$(FLOW_DIR)/groute/congestion.rpt \
	  PICTURE_PNG=$(CONGESTION_PNG) PICTURE_WIDTH=800 QT_QPA_PLATFORM=offscreen $(call pin,$(CPUS)) \
	  $(VIEWER) -gui -no_splash flow/congestion.tcl > $(FLOW_DIR)/groute/congestion_picture.log 2>&1

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(VIEWS_DIR)

# Release 1.1 ECO
include eco/eco.mk

# Release 2.0 compact derivative
include compact/compact.mk

# Release 3.0 speed grade
include fast/fast.mk
