.PHONY: cts route eco eco-setup eco-setup-bad finish gds views back-checks clock-report clock-report-bad hold-buffers \
  hold-buffers-bad tm2-spacing tm2-spacing-bad

cts: $(BUILD)/5_cts.odb
route: $(BUILD)/6_route.odb
eco: $(BUILD)/7_eco.odb
eco-setup: $(BUILD)/7_setup.odb
finish: $(BUILD)/8_final.odb
gds: $(BUILD)/8_final.gds

# CONTENT STAMPS
$(STAMPS)/cts: flow/cts.tcl flow/mirror.tcl flow/check_ties.tcl flow/skew_schedule.tcl flow/layers.tcl $(CONSTRAINTS) $(BUILD)/4_place.odb FORCE
	$(stamp)

$(STAMPS)/route: flow/route.tcl flow/check_ties.tcl flow/layers.tcl $(CONSTRAINTS) $(BUILD)/5_cts.odb FORCE
	$(stamp)

$(STAMPS)/eco: flow/eco.tcl flow/check_ties.tcl flow/hold_check.tcl flow/skew_schedule.tcl flow/layers.tcl $(CONSTRAINTS) $(BUILD)/6_route.odb FORCE
	$(stamp)

$(STAMPS)/eco_setup: flow/eco_setup.tcl flow/check_ties.tcl flow/hold_check.tcl flow/layers.tcl $(CONSTRAINTS) $(BUILD)/7_eco.odb FORCE
	$(stamp)

$(STAMPS)/finish: flow/finish.tcl flow/check_ties.tcl flow/metal_fill.py $(BUILD)/7_setup.odb FORCE
	$(stamp)

# STAGES
$(BUILD)/5_cts.odb: $(STAMPS)/cts
	@mkdir -p $(LOGS)
	$(OPENROAD) -log $(LOGS)/5_cts.log flow/cts.tcl

$(BUILD)/6_route.odb: $(STAMPS)/route
	@mkdir -p $(LOGS)
	$(OPENROAD) -log $(LOGS)/6_route.log flow/route.tcl

# An ECO round writes its input unchanged when nothing is left to repair, or
# when its repairs changed no cell. The rounds go on until one ends so, so
# that the last repair is checked on the wires of its own reroute.
$(BUILD)/7_eco.odb: $(STAMPS)/eco
	@mkdir -p $(LOGS) $(BUILD)/eco
	input=$(BUILD)/6_route.odb; \
	for round in 1 2 3 4 5 6; do \
	  ECO_IN=$$input ECO_OUT=$(BUILD)/eco/round$$round.odb \
	    $(OPENROAD) -log $(LOGS)/7_eco_$$round.log flow/eco.tcl || exit 1; \
	  input=$(BUILD)/eco/round$$round.odb; \
	  if grep -q 'the routed database stands' $(LOGS)/7_eco_$$round.log; then break; fi; \
	  if [ $$round = 6 ]; then echo "ECO: round 6 still repaired, its reroute is not checked"; fi; \
	done; \
	cp $$input $@

# The last setup misses on the routed database: weak drivers on
# near-critical paths are sized up, each size judged on the extracted wires,
# in up to three passes (flow/eco_setup.tcl).
# When the stage keeps its input, the copy carries the input's date, so
# touch it to keep make from running the stage again.
$(BUILD)/7_setup.odb: $(STAMPS)/eco_setup
	@mkdir -p $(LOGS)
	$(OPENROAD) -log $(LOGS)/7_setup.log flow/eco_setup.tcl
	touch $@

# Bad case: the ECO's database with four delay cells in front of its worst
# setup endpoint (tests/cases/own/eco_setup_slow_path.tcl). With the slew
# limit out of reach and the schedule step left out nothing is repaired,
# and the closing check must fail.
eco-setup-bad: $(BUILD)/7_eco.odb
	@mkdir -p $(BUILD)/eco_setup_bad $(LOGS)
	@DATABASE=$(BUILD)/7_eco.odb OUTPUT=$(BUILD)/eco_setup_bad/7_eco.odb $(OPENROAD) \
	  -log $(LOGS)/7_setup_bad_input.log tests/cases/own/eco_setup_slow_path.tcl > /dev/null 2>&1 || \
	  { echo "FAIL eco-setup-bad could not write its input, see $(LOGS)/7_setup_bad_input.log"; exit 1; }
	@if FLOW_BUILD=$(BUILD)/eco_setup_bad SETUP_ECO_SLEW=100 SETUP_ECO_SCHEDULE=0 $(OPENROAD) -log $(LOGS)/7_setup_bad.log \
	  flow/eco_setup.tcl > $(LOGS)/7_setup_bad.out 2>&1; then \
	  echo "FAIL eco-setup passed a database with a setup miss and nothing repaired"; exit 1; fi
	@grep -q "negative slack on the new wires" $(LOGS)/7_setup_bad.out || \
	  { echo "FAIL eco-setup-bad stopped for another reason, see $(LOGS)/7_setup_bad.out"; exit 1; }
	@echo "PASS eco-setup fails on a database with a setup miss and nothing repaired"

$(BUILD)/8_final.odb $(BUILD)/8_final.gds &: $(STAMPS)/finish
	@mkdir -p $(LOGS)
	$(OPENROAD) -log $(LOGS)/8_finish.log flow/finish.tcl

# HAND-OFF VIEWS
# Netlist, GDS, abstract LEF, SPEF and Liberty at each corner, and the SDCs
views: $(BUILD)/8_final.odb
	FLOW_BUILD=$(BUILD) flow/views.sh

# CHECKS
back-checks: clock-report clock-report-bad hold-buffers hold-buffers-bad tm2-spacing tm2-spacing-bad

clock-report: $(BUILD)/8_final.odb
	scripts/clock_report.sh $< $(BUILD)/reports/clock

hold-buffers: $(BUILD)/8_final.odb
	DATABASE=$< $(OPENROAD) -log $(LOGS)/hold_buffers.log scripts/hold_buffers.tcl

tm2-spacing: $(BUILD)/8_final.gds
	klayout -b -r scripts/tm2_spacing.py -rd gds=$< > $(LOGS)/tm2_spacing.log || { cat $(LOGS)/tm2_spacing.log; exit 1; }
	@cat $(LOGS)/tm2_spacing.log

# Each check must reject its bad case.
clock-report-bad: $(BUILD)/8_final.odb
	CASE_IN=$< CASE_OUT=$(BUILD)/bad_clock.odb $(OPENROAD) tests/cases/back/slow_capture_tap.tcl
	@if scripts/clock_report.sh $(BUILD)/bad_clock.odb $(BUILD)/reports/clock_bad > $(LOGS)/clock_report_bad.log; then \
	  echo "clock_report passed a late capture group"; exit 1; fi
	@grep '^capture.*FAIL' $(LOGS)/clock_report_bad.log

hold-buffers-bad: $(BUILD)/8_final.odb
	CASE_IN=$< CASE_OUT=$(BUILD)/bad_hold_buffers.odb $(OPENROAD) tests/cases/back/hold_buffers_excess.tcl
	@if DATABASE=$(BUILD)/bad_hold_buffers.odb $(OPENROAD) -log $(LOGS)/hold_buffers_bad.log scripts/hold_buffers.tcl; then \
	  echo "hold_buffers passed a database over the budget"; exit 1; fi
	@grep 'over the limit' $(LOGS)/hold_buffers_bad.log

tm2-spacing-bad:
	klayout -b -r tests/cases/back/tm2_close_straps.py -rd output=$(BUILD)/tm2_close_straps.gds
	@if klayout -b -r scripts/tm2_spacing.py -rd gds=$(BUILD)/tm2_close_straps.gds > $(LOGS)/tm2_spacing_bad.log; then \
	  echo "tm2_spacing passed straps 3 um apart"; exit 1; fi
	@grep 'violations' $(LOGS)/tm2_spacing_bad.log
