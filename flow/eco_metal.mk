.PHONY: eco-metal eco-metal-cells eco-metal-bad eco-metal-antenna-bad eco-metal-rtl eco-metal-patch eco-metal-signoff eco-metal-trial eco-metal-trial-clone eco-metal-trial-antenna

ECO_METAL := $(BUILD)/eco_metal
ECO_METAL_IN ?= $(BUILD)/8_final.odb
ECO_METAL_BASE ?= $(ECO_METAL_IN)
ECO_METAL_CASES := tests/cases/eco_metal

# METAL-ONLY ECO
# make eco-metal ECO_LIST=FILE applies a change list to the final database
# and routes the nets it touches (flow/eco_metal.tcl). The new database and
# GDS go to build/flow/eco_metal/. ECO_METAL_IN takes an earlier metal ECO
# as the input, and ECO_METAL_BASE then names the released database whose
# cells the result must keep. ECO_LISTS_BEFORE names the change lists of
# the earlier metal ECOs, whose used spares the tie check must find named.
# The targets name the released database as no prerequisite, because the
# RTL change of a metal revision would otherwise rebuild the whole flow
# over it.
eco-metal:
	@if [ -z "$(ECO_LIST)" ]; then \
	  echo "name the change list, for example make eco-metal ECO_LIST=$(ECO_METAL_CASES)/share_tie.eco"; exit 1; fi
	@mkdir -p $(ECO_METAL)
	ECO_IN=$(ECO_METAL_IN) ECO_BASE=$(ECO_METAL_BASE) ECO_LIST=$(ECO_LIST) ECO_OUT=$(ECO_METAL) \
	  $(OPENROAD) -log $(ECO_METAL)/eco_metal.log flow/eco_metal.tcl
	CHECK_DB=$(ECO_METAL)/8_final.odb SPARES_LISTED="$(ECO_LIST) $(ECO_LISTS_BEFORE)" \
	  $(OPENROAD) -log $(ECO_METAL)/check_ties.log flow/check_ties.tcl

# Spares and revision cells with their places and output nets, to write a
# change list from
eco-metal-cells:
	@mkdir -p $(ECO_METAL)
	ECO_IN=$(ECO_METAL_IN) ECO_LIST= ECO_OUT=$(ECO_METAL) \
	  $(OPENROAD) -log $(ECO_METAL)/cells.log flow/eco_metal.tcl
	@echo "listed in $(ECO_METAL)/cells.txt"

# BAD CASES
# The stage must stop before it writes a database on a list that would move
# a cell, on one that would add a cell, and on an input with a cell moved
# away from the base layers.
define eco_metal_bad
	@rm -rf $(ECO_METAL)/bad/$(1)
	@if ECO_IN=$(2) ECO_BASE=$(ECO_METAL_IN) ECO_LIST=$(3) ECO_OUT=$(ECO_METAL)/bad/$(1) \
	  $(OPENROAD) flow/eco_metal.tcl > $(ECO_METAL)/bad/$(1).log 2>&1; then \
	  echo "FAIL eco-metal passed $(1)"; exit 1; fi
	@grep -q "$(4)" $(ECO_METAL)/bad/$(1).log || \
	  { echo "FAIL eco-metal stopped on $(1) for another reason, see $(ECO_METAL)/bad/$(1).log"; exit 1; }
	@if [ -e $(ECO_METAL)/bad/$(1)/8_final.odb ]; then echo "FAIL eco-metal wrote a database for $(1)"; exit 1; fi
	@grep -m 1 "$(4)" $(ECO_METAL)/bad/$(1).log
	@echo "PASS eco-metal fails on $(1)"
endef

eco-metal-bad:
	@mkdir -p $(ECO_METAL)/bad
	$(call eco_metal_bad,moved_cell,$(ECO_METAL_IN),$(ECO_METAL_CASES)/bad_moved_cell.eco,the list would move)
	$(call eco_metal_bad,new_cell,$(ECO_METAL_IN),$(ECO_METAL_CASES)/bad_new_cell.eco,the list would add)
	CASE_IN=$(ECO_METAL_IN) CASE_OUT=$(ECO_METAL)/bad/moved_input.odb \
	  $(OPENROAD) -log $(ECO_METAL)/bad/moved_input_edit.log $(ECO_METAL_CASES)/move_cell.tcl
	$(call eco_metal_bad,moved_input,$(ECO_METAL)/bad/moved_input.odb,$(ECO_METAL_CASES)/share_tie.eco,cells differ from the base layers)

# The trial list of eco-metal-trial-antenna without its diodes must stop the
# stage on the buffered net, and the antenna report must show the rule it
# breaks. ECO_ANTENNA_BAD set to the trial list itself makes the target fail.
ECO_ANTENNA_BAD ?= $(ECO_METAL_CASES)/bad_far_load_antenna.eco

eco-metal-antenna-bad:
	@mkdir -p $(ECO_METAL)/bad
	$(call eco_metal_bad,far_load_antenna,$(ECO_METAL_IN),$(ECO_ANTENNA_BAD),trial_copy_buffered breaks the antenna rule)
	@grep -B4 VIOLATED $(ECO_METAL)/bad/far_load_antenna/antenna.txt

# TRIAL
# The RTL of a metal revision carries the same change (ECO_RTL_PATCH, by
# default metal revision bit 0 set). It is synthesized apart from the flow
# for the equivalence check of the trial configuration.
ECO_RTL_PATCH ?= $(ECO_METAL_CASES)/metal_revision_1.patch

# The patch must apply to this checkout's RTL without fuzz. A patch written
# against release 1.3's BASE line must not.
eco-metal-patch:
	patch --dry-run -F0 -s -p1 < $(ECO_RTL_PATCH)
	@if patch --dry-run -F0 -s -p1 < $(ECO_METAL_CASES)/bad_base_revision_1.patch > /dev/null 2>&1; then \
	  echo "FAIL eco-metal-patch applied a patch written for another base revision"; exit 1; fi
	@echo "PASS eco-metal-patch applies $(ECO_RTL_PATCH) and refuses $(ECO_METAL_CASES)/bad_base_revision_1.patch"

eco-metal-rtl:
	rm -rf $(ECO_METAL)/rtl
	mkdir -p $(ECO_METAL)/rtl
	cp -r rtl $(ECO_METAL)/rtl/rtl
	patch -s -p1 -d $(ECO_METAL)/rtl < $(ECO_RTL_PATCH)
	SYNTH_OUT=$(ECO_METAL)/synth \
	  SYNTH_RTL="$(ECO_METAL)/rtl/rtl/rsr_pkg.sv $(filter-out $(ECO_METAL)/rtl/rtl/rsr_pkg.sv,$(patsubst rtl/%,$(ECO_METAL)/rtl/rtl/%,$(RTL)))" \
	  yosys -q -l $(ECO_METAL)/synth.log -c flow/synth.tcl
	cp $(ECO_METAL)/synth/donegal_rsr.synth.v $(ECO_METAL)/1_synth.v

eco-metal-signoff:
	signoff run signoff/donegal_rsr_metal_trial.toml --out build/signoff/eco_metal

# TRIAL OF ONE REVISION BIT
# On a copy of the released final database in a checkout and build of its
# own: list the spares and revision cells, write the change list that sets
# metal revision bit 0 (scripts/revision_flip.py), apply it, synthesize the
# RTL with the same change (ECO_RTL_PATCH), and run the trial configuration's
# frozen check with its fault, equivalence, LVS and DRC.
eco-metal-trial:
	$(MAKE) eco-metal-cells
	python3 scripts/revision_flip.py $(ECO_METAL)/cells.txt 0 > $(BUILD)/revision_bit0.eco
	$(MAKE) eco-metal ECO_LIST=$(BUILD)/revision_bit0.eco
	$(MAKE) eco-metal-rtl
	signoff run signoff/donegal_rsr_metal_trial.toml --only frozen,faults,equiv,lvs,drc --out build/signoff/eco_metal

# TRIAL WITH SPARES
# A spare flop takes a copy of a functional flop on its smp_clk leaf and
# drives one of that flop's loads through a spare buffer, with a spare diode
# on the new net (tests/cases/eco_metal/clone_flop.eco, written for the
# release 1.3 database). The RTL does not change, so the released
# synthesized netlist is the reference for equivalence.
ECO_CLONE_CHECKS := frozen,faults,equiv,gatesim,timing,antenna,lvs,drc

eco-metal-trial-clone:
	$(MAKE) eco-metal ECO_LIST=$(ECO_METAL_CASES)/clone_flop.eco
	cp $(BUILD)/1_synth.v $(ECO_METAL)/1_synth.v
	scripts/clock_report.sh $(ECO_METAL)/8_final.odb $(BUILD)/reports/clock_eco_metal
	signoff run signoff/donegal_rsr_metal_trial.toml --only $(ECO_CLONE_CHECKS) --out build/signoff/eco_metal_clone

# TRIAL WITH A FAR LOAD
# A spare flop takes a copy of u_core.ch_i[11] and drives its load _51734_,
# 389 um to the south, through a spare buffer. Without a diode the buffered
# net breaks the antenna rule (eco-metal-antenna-bad), and so may the
# original net, which the stage reroutes whole. The list connects to each
# such net the free spare diode nearest to its gate
# (tests/cases/eco_metal/clone_far_load_1_4.eco, written for the release 1.4
# database). The checks are those of eco-metal-trial-clone.
ECO_SIGNOFF_JOBS ?= $(THREADS)

eco-metal-trial-antenna:
	$(MAKE) eco-metal ECO_LIST=$(ECO_METAL_CASES)/clone_far_load_1_4.eco
	cp $(BUILD)/1_synth.v $(ECO_METAL)/1_synth.v
	scripts/clock_report.sh $(ECO_METAL)/8_final.odb $(BUILD)/reports/clock_eco_metal_antenna
	signoff run signoff/donegal_rsr_metal_trial.toml --only $(ECO_CLONE_CHECKS) -j $(ECO_SIGNOFF_JOBS) \
	  --out build/signoff/eco_metal_antenna
