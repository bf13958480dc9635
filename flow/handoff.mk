.PHONY: handoff-docs handoff-run hold-buffer-report skew-schedule-doc pad-ring-doc

HANDOFF := $(BUILD)/handoff
CLOCK_REPORTS := $(BUILD)/reports/clock
CLOCK_TABLES := $(CLOCK_REPORTS)/func_slow.txt $(CLOCK_REPORTS)/func_typ.txt $(CLOCK_REPORTS)/func_fast.txt
HANDOFF_COMMIT = $(shell git rev-parse --short HEAD)
HANDOFF_OPENROAD := openroad -exit -no_init -threads 4

# HAND-OFF DOCUMENTS
# make handoff-docs RUN=final3 writes the as-built tables of the skew schedule
# and of the pad ring into doc/, and the hold-buffer report into runs/RUN/.
# Each names the run and the commit it was made at.
handoff-docs: skew-schedule-doc pad-ring-doc

handoff-run:
	@if [ -z "$(RUN)" ]; then echo "name the run, for example make handoff-docs RUN=final3"; exit 1; fi

# The clock report writes every table even when it misses a limit, so its
# status is left to make clock-report.
$(CLOCK_TABLES) &: $(BUILD)/8_final.odb
	@mkdir -p $(LOGS)
	-scripts/clock_report.sh $< $(CLOCK_REPORTS) > $(LOGS)/clock_report_handoff.log

# Extracted SPEF is taken from the views or the clock report, whichever is
# newer than the database, and the placement estimate otherwise.
hold-buffer-report: handoff-run $(BUILD)/8_final.odb $(CLOCK_TABLES)
	@mkdir -p runs/$(RUN) $(HANDOFF) $(LOGS)
	DATABASE=$(BUILD)/8_final.odb HOLD_PATHS=1 GROUP_HOLD=$(HANDOFF)/group_hold.tsv \
	  HOLD_SPEF_SLOW="$(BUILD)/views/donegal_rsr_slow.spef $(CLOCK_REPORTS)/slow.spef" \
	  HOLD_SPEF_FAST="$(BUILD)/views/donegal_rsr_fast.spef $(CLOCK_REPORTS)/fast.spef" \
	  REPORT=runs/$(RUN)/hold_buffers.txt RUN=$(RUN) COMMIT=$(HANDOFF_COMMIT) \
	  $(HANDOFF_OPENROAD) -log $(LOGS)/hold_buffer_report.log scripts/hold_buffers.tcl

skew-schedule-doc: hold-buffer-report $(CLOCK_TABLES)
	python3 scripts/skew_schedule_doc.py --reports $(CLOCK_REPORTS) --hold $(HANDOFF)/group_hold.tsv \
	  --database $(BUILD)/8_final.odb --run $(RUN) --output doc/skew_schedule_built.inc

pad-ring-doc: handoff-run $(BUILD)/8_final.odb
	@mkdir -p $(LOGS)
	DATABASE=$(BUILD)/8_final.odb OUTPUT=doc/pad_ring.inc RUN=$(RUN) COMMIT=$(HANDOFF_COMMIT) \
	  $(HANDOFF_OPENROAD) -log $(LOGS)/pad_ring_doc.log scripts/pad_ring_doc.tcl
