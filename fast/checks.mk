# Checks of the speed grade beyond those of release 2.0

# Abstract against release 2.0
# The speed grade takes the slots of release 2.0 in the chip, so its outline and every pin must
# equal those of release 2.0. Its obstructions follow its own wires and are not compared.
FAST_ABSTRACT ?= $(BUILD)/fast/views/$(DESIGN_TOP).lef
RELEASE_2_0_ABSTRACT ?= $(BUILD)/compact/views/$(DESIGN_TOP).lef
FAST_ABSTRACT_DIR := $(BUILD)/fast/checks/abstract
FAST_ABSTRACT_LOG ?= $(FAST_ABSTRACT_DIR)/abstract.log

.PHONY: check-fast-abstract check-fast-abstract-bad-input

check-fast-abstract:
	@mkdir -p $(dir $(FAST_ABSTRACT_LOG))
	@PENDING_PREFIX=fast- tclsh checks/lef_compare.tcl -drop_in $(RELEASE_2_0_ABSTRACT) $(FAST_ABSTRACT) \
	  > $(FAST_ABSTRACT_LOG) 2>&1; status=$$?; cat $(FAST_ABSTRACT_LOG); \
	  if [ $$status -ne 0 ] && ! grep -q '^FAIL' $(FAST_ABSTRACT_LOG); then echo "FAIL $@: no verdict, see $(FAST_ABSTRACT_LOG)"; fi; \
	  exit $$status

# Bad input
# Release 2.0's abstract with the rectangle of rx_valid one track further north
FAST_ABSTRACT_BAD := $(FAST_ABSTRACT_DIR)/bad

check-fast-abstract-bad-input:
	@mkdir -p $(FAST_ABSTRACT_BAD)
	@awk -f tests/cases/fast/lef_pin_moved.awk $(RELEASE_2_0_ABSTRACT) > $(FAST_ABSTRACT_BAD)/$(DESIGN_TOP).lef
	@$(EXPECT_FAILURE) $(FAST_ABSTRACT_BAD)/expect.log 'pins: 1 of [0-9]+ pins differ: rx_valid M4 RECT [0-9. ]+ against M4 RECT ' \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-fast-abstract \
	  FAST_ABSTRACT=$(FAST_ABSTRACT_BAD)/$(DESIGN_TOP).lef FAST_ABSTRACT_LOG=$(FAST_ABSTRACT_BAD)/abstract.log
