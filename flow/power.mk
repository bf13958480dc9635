POWER_BUILD ?= build
POWER_SIGNOFF ?= $(POWER_BUILD)/signoff/donegal_rsr
POWER_RUN ?= power_1_3
POWER_WORK ?= build/own/power
POWER_THREADS ?= 4
POWER_OPENROAD := openroad -exit -no_init -threads $(POWER_THREADS)

POWER_DB = $(POWER_BUILD)/flow/8_final.odb
POWER_NETLIST = $(POWER_BUILD)/flow/8_final.v
POWER_TABLE = $(POWER_SIGNOFF)/power/instances.tsv
POWER_REPORT = $(POWER_SIGNOFF)/report.json
POWER_TABLES = runs/$(POWER_RUN)

.PHONY: power-breakdown power-breakdown-bad

# POWER BREAKDOWN
# Tables of a sign-off run's power by unit and class, and of the workload
# activity on the final netlist of the same build. POWER_BUILD names the
# build folder and POWER_SIGNOFF the sign-off run in it.
power-breakdown:
	@mkdir -p $(POWER_WORK) $(POWER_TABLES)
	DATABASE=$(POWER_DB) LISTING=$(POWER_WORK)/instance_classes.tsv \
	  $(POWER_OPENROAD) -log $(POWER_WORK)/instance_classes.log scripts/instance_classes.tcl
	python3 scripts/power_breakdown.py --power $(POWER_TABLE) --report $(POWER_REPORT) \
	  --classes $(POWER_WORK)/instance_classes.tsv --out $(POWER_TABLES) --listing $(POWER_WORK)/instance_units.tsv
	python3 scripts/workload_activity.py --netlist $(POWER_NETLIST) --report $(POWER_REPORT) --power $(POWER_TABLE) \
	  --work $(POWER_WORK)/activity --threads $(POWER_THREADS) --gates-table $(POWER_TABLES)/clock_gates.txt \
	  --groups-table $(POWER_TABLES)/ungated_groups.txt --candidates-table $(POWER_TABLES)/gating_candidates.txt
	python3 scripts/sram_use.py --work $(POWER_WORK)/sram --ports $(POWER_WORK)/activity/ports.tsv \
	  --report $(POWER_REPORT) --threads $(POWER_THREADS) --table $(POWER_TABLES)/sram_ports.txt

# BAD CASES
# The breakdown must pass the small case under tests/cases/power/small and
# fail its doctored copies. Then each check must fail on a doctored copy of
# the inputs that power-breakdown read or wrote: a macro drawing 10 % more
# than sign-off measured, a cell of no unit, a flop the run did not note,
# and a port count the RTL run does not match.
POWER_SMALL = tests/cases/power/small

power-breakdown-bad:
	@rm -rf $(POWER_WORK)/bad
	python3 scripts/power_breakdown.py --power $(POWER_SMALL)/good/instances.tsv --report $(POWER_SMALL)/good/report.json \
	  --classes $(POWER_SMALL)/good/classes.tsv --out $(POWER_WORK)/bad/small_good
	@for case in stray short; do \
	  if python3 scripts/power_breakdown.py --power $(POWER_SMALL)/$$case/instances.tsv \
	    --report $(POWER_SMALL)/$$case/report.json --classes $(POWER_SMALL)/$$case/classes.tsv \
	    --out $(POWER_WORK)/bad/small_$$case > $(POWER_WORK)/bad/small_$$case.log 2>&1; then \
	    echo "FAIL power-breakdown passed the small case $$case"; exit 1; fi; \
	  grep -E '^(ERROR|FAIL)' $(POWER_WORK)/bad/small_$$case.log; \
	done
	@for case in scaled stray; do \
	  python3 tests/cases/power/doctor.py $$case --power $(POWER_TABLE) --classes $(POWER_WORK)/instance_classes.tsv \
	    --out $(POWER_WORK)/bad/$$case || exit 1; \
	  if python3 scripts/power_breakdown.py --power $(POWER_WORK)/bad/$$case/instances.tsv --report $(POWER_REPORT) \
	    --classes $(POWER_WORK)/bad/$$case/classes.tsv --out $(POWER_WORK)/bad/$$case/tables \
	    > $(POWER_WORK)/bad/$$case.log 2>&1; then echo "FAIL power-breakdown passed the case $$case"; exit 1; fi; \
	  grep -E '^(ERROR|FAIL)' $(POWER_WORK)/bad/$$case.log; \
	done
	python3 tests/cases/power/doctor.py lost_flop --activity $(POWER_WORK)/activity --out $(POWER_WORK)/bad/lost_flop
	@if python3 scripts/workload_activity.py --reuse --netlist $(POWER_NETLIST) --report $(POWER_REPORT) \
	  --work $(POWER_WORK)/bad/lost_flop --gates-table $(POWER_WORK)/bad/lost_flop/gates.txt \
	  --groups-table $(POWER_WORK)/bad/lost_flop/groups.txt > $(POWER_WORK)/bad/lost_flop.log 2>&1; then \
	  echo "FAIL workload-activity passed a run with a flop missing"; exit 1; fi
	@grep '^FAIL' $(POWER_WORK)/bad/lost_flop.log
	python3 tests/cases/power/doctor.py port_count --ports $(POWER_WORK)/activity/ports.tsv --out $(POWER_WORK)/bad/port_count
	@if python3 scripts/sram_use.py --work $(POWER_WORK)/bad/port_count/sram --ports $(POWER_WORK)/bad/port_count/ports.tsv \
	  --report $(POWER_REPORT) --threads $(POWER_THREADS) --table $(POWER_WORK)/bad/port_count/sram_ports.txt \
	  > $(POWER_WORK)/bad/port_count.log 2>&1; then echo "FAIL sram-use passed a port count off by one"; exit 1; fi
	@grep -E '^(ERROR|FAIL)' $(POWER_WORK)/bad/port_count.log
	@echo "PASS power-breakdown, workload-activity and sram-use fail on their doctored inputs"
