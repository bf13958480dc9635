.PHONY: chip-select chip-select-bad

CHIP_SELECT := build/cs_check
CHIP_SELECT_DB ?= $(BUILD)/8_final.odb
CHIP_SELECT_OPENROAD := openroad -exit -no_init -threads 4

# CHIP SELECT
# Stands in for the sign-off item that reads the sck copy of spi_cs_n, cut at
# the smp_clk synchronizers, as unbounded. The database is no prerequisite,
# so the target never starts the flow, and the check fails if a file is
# missing. The SPEF comes from the clock report next to the database.
chip-select:
	@mkdir -p $(CHIP_SELECT)
	status=0; \
	for corner in slow fast; do \
	  CORNER=$$corner DATABASE=$(CHIP_SELECT_DB) \
	    $(CHIP_SELECT_OPENROAD) -log $(CHIP_SELECT)/$$corner.log scripts/chip_select_check.tcl || status=1; \
	done; \
	exit $$status

# The check must reject the constraints without the max delay on the
# synchronizers.
chip-select-bad:
	@mkdir -p $(CHIP_SELECT)
	@if CORNER=slow DATABASE=$(CHIP_SELECT_DB) SDC=tests/cases/own/chip_select_unbounded.sdc \
	  $(CHIP_SELECT_OPENROAD) -log $(CHIP_SELECT)/bad.log scripts/chip_select_check.tcl > /dev/null; then \
	  echo "FAIL chip-select passed the chip select without its max delay"; exit 1; fi
	@grep 'not a max delay' $(CHIP_SELECT)/bad.log
	@echo "PASS chip-select fails on the chip select without its max delay"
