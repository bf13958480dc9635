OWN := build/own
OWN_OPENROAD := openroad -exit -no_init -threads 4

XPROP_NETLIST ?= $(BUILD)/1_synth.v
SCAN_DB ?= $(BUILD)/4_place.odb
SCAN_CHAINS ?= $(BUILD)/scan_chains.txt

.PHONY: xprop xprop-rtl xprop-bad xprop-netlist scan-shift scan-shift-trial formal-queue

# FOUR-STATE RESET CHECK
xprop: xprop-rtl xprop-bad xprop-netlist

xprop-rtl:
	scripts/xprop_check.sh rtl rtl $(OWN)/xprop/rtl

# The check must fail on the RTL with the reset of the framer state removed.
xprop-bad:
	rm -rf $(OWN)/xprop/bad
	mkdir -p $(OWN)/xprop/bad
	cp -r rtl $(OWN)/xprop/bad/rtl
	patch -s -p1 -d $(OWN)/xprop/bad/rtl < tests/cases/own/framer_state_no_reset.patch
	@if scripts/xprop_check.sh rtl $(OWN)/xprop/bad/rtl $(OWN)/xprop/bad > $(OWN)/xprop/bad.log 2>&1; then \
	  echo "FAIL xprop passed the RTL without the framer state reset"; exit 1; fi
	@grep -m 3 ERROR $(OWN)/xprop/bad.log
	@echo "PASS xprop fails on the RTL without the framer state reset"

xprop-netlist: $(XPROP_NETLIST)
	scripts/xprop_check.sh netlist $(XPROP_NETLIST) $(OWN)/xprop/netlist

# SCAN SHIFT
# The stitch writes its listing during placement, next to the database.
scan-shift: $(SCAN_DB)
	scripts/scan_shift_check.py --db $(SCAN_DB) --chains $(SCAN_CHAINS) --work $(OWN)/scan/good
	@mkdir -p $(OWN)/scan
	CASE_IN=$(SCAN_DB) CASE_CHAINS=$(SCAN_CHAINS) CASE_OUT=$(OWN)/scan/bad.odb \
	  $(OWN_OPENROAD) -log $(OWN)/scan/bad_edit.log tests/cases/own/scan_swap.tcl
	@if scripts/scan_shift_check.py --db $(OWN)/scan/bad.odb --chains $(SCAN_CHAINS) --work $(OWN)/scan/bad \
	  > $(OWN)/scan/bad.log 2>&1; then echo "FAIL scan-shift passed a chain with two scan inputs swapped"; exit 1; fi
	@grep ERROR $(OWN)/scan/bad.log
	@echo "PASS scan-shift fails on a chain with two scan inputs swapped"

# The same check on a slice of the chip, which builds in under a minute.
TRIAL := $(OWN)/scan_trial
TRIAL_RTL := rtl/rsr_pkg.sv $(filter-out rtl/rsr_pkg.sv,$(RTL)) $(wildcard tests/own/scan_trial/*.sv)

scan-shift-trial:
	@mkdir -p $(TRIAL)
	SYNTH_TOP=scan_trial SYNTH_OUT=$(TRIAL)/synth SYNTH_RTL="$(TRIAL_RTL)" \
	  yosys -q -l $(TRIAL)/synth.log -c flow/synth.tcl
	FLOW_BUILD=$(TRIAL) THREADS=4 $(OWN_OPENROAD) -log $(TRIAL)/scan.log tests/own/scan_trial/scan_trial.tcl
	scripts/scan_shift_check.py --db $(TRIAL)/scan_trial.odb --chains $(TRIAL)/scan_chains.txt \
	  --work $(TRIAL)/good --top scan_trial
	CASE_IN=$(TRIAL)/scan_trial.odb CASE_CHAINS=$(TRIAL)/scan_chains.txt CASE_OUT=$(TRIAL)/bad.odb \
	  $(OWN_OPENROAD) -log $(TRIAL)/bad_edit.log tests/cases/own/scan_swap.tcl
	@if scripts/scan_shift_check.py --db $(TRIAL)/bad.odb --chains $(TRIAL)/scan_chains.txt \
	  --work $(TRIAL)/bad --top scan_trial > $(TRIAL)/bad.log 2>&1; then \
	  echo "FAIL scan-shift passed a chain with two scan inputs swapped"; exit 1; fi
	@grep ERROR $(TRIAL)/bad.log
	@echo "PASS scan-shift fails on a chain with two scan inputs swapped"

# QUEUE OVERWRITE PROOF
# An entry written without an accepted push is never read while it holds a
# sample. The proof must fail on a tracker whose full queue may wait.
FORMAL := $(OWN)/queue_overwrite

formal-queue:
	cd tests/formal/queue_overwrite && sby -f -d $(CURDIR)/$(FORMAL)/prove queue_overwrite.sby prove
	cd tests/formal/queue_overwrite && sby -f -d $(CURDIR)/$(FORMAL)/reach queue_overwrite.sby reach
	rm -rf $(FORMAL)/bad
	cd tests/formal/queue_overwrite && sby -f --setup -d $(CURDIR)/$(FORMAL)/bad queue_overwrite.sby prove
	patch -s -p2 -d $(FORMAL)/bad/src < tests/cases/queue_overwrite/head_waits_on_even.patch
	@if sby $(FORMAL)/bad > $(FORMAL)/bad.log 2>&1; then \
	  echo "FAIL queue_overwrite proved a tracker that lets a full queue wait"; exit 1; fi
	@grep -m 1 'failed assertion' $(FORMAL)/bad.log
	@echo "PASS queue_overwrite fails on a tracker that lets a full queue wait"
