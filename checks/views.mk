# Hand-off views against the final layout, included by the top Makefile

VIEWS_CHECK_DIR := $(BUILD)/checks/views
VIEWS_TABLES := $(foreach model,$(VIEW_MODELS),$(VIEWS_CHECK_DIR)/ports_$(model).tsv)
VIEWS_TABLE_INPUTS := checks/views_timing.tcl checks/layout.tcl $(VIEWS_RUN)/inputs.sha $(VIEWS_DATABASE)
VIEWS_CASES := tests/cases/views

# The integration notes give this margin between the Liberty views and the layout.
VIEWS_MARGIN_PS := 2

.PHONY: check-views check-views-bad-inputs

# Port timing of the saved database that the views read, one session a mode and corner
# A session that fails leaves no table, so the check fails on it rather than on an old one.
$(VIEWS_CHECK_DIR)/ports_%.tsv: $(VIEWS_TABLE_INPUTS)
	@mkdir -p $(@D)
	@rm -f $@
	-@VIEWS_MODEL=$* VIEWS_TABLE=$@ $(call pin,$(CPUS)) $(PNR_EXE) -threads $(THREADS) -no_splash -exit \
	  checks/views_timing.tcl > $(VIEWS_CHECK_DIR)/ports_$*.log 2>&1

# $(call check_views,views folder,tables folder[,final database])
define check_views
VIEWS_DIR=$(1) VIEWS_TABLES=$(2) $(if $(3),VIEWS_FINAL_DATABASE=$(3)) VIEWS_CORNERS="$(VIEW_CORNERS)" VIEWS_MODES="$(VIEW_MODES)" VIEWS_MARGIN_PS=$(VIEWS_MARGIN_PS) tclsh checks/views.tcl
endef

check-views: views $(VIEWS_TABLES)
	@$(call check_views,$(VIEWS_DIR),$(VIEWS_CHECK_DIR))

# Bad inputs
# Each case is a folder of links to the good views and tables with one file changed or taken
# away, or with another layout's shift view (VIEWS_OTHER_LAYOUT, release 2.0's unless given). Two Liberty views are written wrong by the router itself: the SS view without the
# parasitics, and the FF view with the slow corner's delays in a session with both corners loaded.
# The ECO stage's database stands for a final layout rebuilt after the views.
VIEWS_BAD := $(VIEWS_CHECK_DIR)/bad
VIEWS_WRONG := $(VIEWS_BAD)/wrong
VIEWS_MIXED := $(VIEWS_BAD)/mixed
VIEWS_REBUILT := $(FLOW_DIR)/eco/$(DESIGN_TOP).odb
VIEWS_OTHER_SUM := e3b0c44298fc
VIEWS_OTHER_LAYOUT ?= $(BUILD)/compact/views

$(VIEWS_WRONG)/$(DESIGN_TOP)_SS.lib: $(VIEWS_RUN)/inputs.sha $(VIEWS_DATABASE) $(VIEWS_CASES)/view_without_parasitics.tcl
	@mkdir -p $(@D)
	VIEWS_DIR=$(@D) $(call layout,$(VIEWS_CASES)/view_without_parasitics.tcl,$(@D)/view_without_parasitics.log)

$(VIEWS_MIXED)/$(DESIGN_TOP)_FF.lib: $(VIEWS_RUN)/inputs.sha $(VIEWS_DATABASE) $(VIEWS_CASES)/view_corners_mixed.tcl
	@mkdir -p $(@D)
	VIEWS_DIR=$(@D) $(call layout,$(VIEWS_CASES)/view_corners_mixed.tcl,$(@D)/view_corners_mixed.log)

# $(call expect_views_failure,case,pattern[,final database]), with $(comma) for a comma in the pattern
comma := ,
define expect_views_failure
	@checks/expect_failure.sh $(VIEWS_BAD)/$(1).log '$(2)' \
	  env $(call check_views,$(VIEWS_BAD)/$(1),$(VIEWS_BAD)/$(1)/tables,$(3))
endef

check-views-bad-inputs: views $(VIEWS_TABLES) $(VIEWS_WRONG)/$(DESIGN_TOP)_SS.lib $(VIEWS_MIXED)/$(DESIGN_TOP)_FF.lib
	@sh $(VIEWS_CASES)/make_cases.sh $(VIEWS_DIR) $(VIEWS_CHECK_DIR) $(VIEWS_WRONG) $(VIEWS_BAD) $(VIEWS_MIXED) $(VIEWS_OTHER_LAYOUT)
	$(call expect_views_failure,lef_size,lef-size: SIZE 200)
	$(call expect_views_failure,lef_pin_missing,lef-pins: .*rx_valid missing)
	$(call expect_views_failure,lef_pin_direction,lef-pins: .*rx_credit input against output)
	$(call expect_views_failure,lef_pin_layer,lef-pins: .*cfg_req on M3 against M5)
	$(call expect_views_failure,lib_port_missing,SS-ports: .*cfg_req missing)
	$(call expect_views_failure,lib_direction,TT-ports: .*rx_credit input against output)
	$(call expect_views_failure,lib_bus_width,FF-buses: .*rx_data width/from/to 511/510/0 against 512/511/0)
	$(call expect_views_failure,lib_no_parasitics,SS-timing: [1-9][0-9]* setup$(comma) [0-9]* hold and [1-9][0-9]* clock-to-output)
	$(call expect_views_failure,lib_slow_delays,FF-timing: [1-9][0-9]* setup$(comma) [1-9][0-9]* hold and [1-9][0-9]* clock-to-output)
	$(call expect_views_failure,lib_setup_raised,TT-timing: 1 setup$(comma) 0 hold and 0 clock-to-output .*rx_valid setup)
	$(call expect_views_failure,lib_hold_raised,FF-timing: 0 setup$(comma) 1 hold and 0 clock-to-output .*rx_valid hold)
	$(call expect_views_failure,lib_reset_hold,SS-timing: 0 setup$(comma) 1 hold and 0 clock-to-output .*rst_n has a hold arc to reg_clk and no hold path)
	$(call expect_views_failure,lib_output_raised,FF-timing: 0 setup$(comma) 0 hold and 2 clock-to-output .*drain_valid late)
	$(call expect_views_failure,shift_setup_moved,shift_SS-timing: 1 setup$(comma) 0 hold and 0 clock-to-output .*scan_in\[3\] setup)
	$(call expect_views_failure,shift_output_missing,shift_TT-timing: 0 setup$(comma) 0 hold and 1 clock-to-output .*scan_out\[3\] no clock-to-output arc from clk)
	$(call expect_views_failure,shift_other_layout,shift_FF-timing: [1-9][0-9]* setup$(comma) [0-9]* hold and [0-9]* clock-to-output)
	$(call expect_views_failure,shift_from_functional,shift_SS-library: .*library sae_SS in the view)
	$(call expect_views_failure,manifest_database,database: .*manifest.txt has $(DESIGN_TOP).odb $(VIEWS_OTHER_SUM))
	$(call expect_views_failure,table_database,database: .*ports_FF.tsv has $(DESIGN_TOP).spef $(VIEWS_OTHER_SUM))
	$(call expect_views_failure,database_rebuilt,database: .*manifest.txt has $(DESIGN_TOP).odb [0-9a-f]{12}$(comma) ports_SS.tsv has $(DESIGN_TOP).odb,$(VIEWS_REBUILT))
	$(call expect_views_failure,lib_missing,no Liberty view)
	$(call expect_views_failure,lib_unparsed,unparsed line)
	$(call expect_views_failure,table_missing,no port timing table)
	$(call expect_views_failure,manifest_unstamped,no sha256 of the .odb in .*manifest.txt)
