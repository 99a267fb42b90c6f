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

# Own checks and views of the ECO
include eco/signoff.mk
