.PHONY: metal1 metal1-src metal1-synth metal1-start metal1-start-bad metal1-checks metal1-clock metal1-clock-bad metal1-scan metal1-views metal1-signoff metal1-bench

# METAL REVISION 1
# STATUS DROPPED in metal and vias alone on the release 1.4 database that
# make rebuilds. The RTL, model and bench changes are one patch that is
# applied to a copy in build/metal1/src, and the change list is applied to
# the final database by the metal-only stage (flow/eco_metal.tcl).
METAL1 := build/metal1
METAL1_SRC := $(METAL1)/src
METAL1_FLOW := $(BUILD)/metal1
METAL1_PATCH := eco/metal_revision_1.patch
METAL1_LIST := eco/metal_revision_1.eco
METAL1_FINGERPRINT := eco/release_1_4.fingerprint
METAL1_CONFIG := signoff/donegal_rsr_metal1.toml
METAL1_FLOP := spare_dfrbpq_1_4
METAL1_CHAIN := 2

# PATCHED SOURCES
# The patch must apply without fuzz to this checkout's RTL, model, bench
# and case data.
metal1-src:
	rm -rf $(METAL1_SRC)
	mkdir -p $(METAL1_SRC)/tests
	cp -r rtl tb model $(METAL1_SRC)/
	cp -r tests/cases tests/unit $(METAL1_SRC)/tests/
	patch -s -F0 -p1 -d $(METAL1_SRC) < $(METAL1_PATCH)
	cd $(METAL1_SRC) && python3 -m model.gen_cases --check

metal1-synth: metal1-src
	SYNTH_OUT=$(METAL1)/synth \
	  SYNTH_RTL="$(METAL1_SRC)/rtl/rsr_pkg.sv $(filter-out $(METAL1_SRC)/rtl/rsr_pkg.sv,$(patsubst rtl/%,$(METAL1_SRC)/rtl/%,$(RTL)))" \
	  yosys -q -l $(METAL1)/synth.log -c flow/synth.tcl
	cp $(METAL1)/synth/donegal_rsr.synth.v $(METAL1)/1_synth.v

# The bench of the patched copy, as CI runs it, and the unit bench of the
# writer's drop output past a saturated count, which the pins cannot reach
# in a bench run
metal1-bench: metal1-src
	signoff run $(METAL1_CONFIG) --only lock,design,bench --out build/signoff/metal1_bench
	cd $(METAL1_SRC) && python3 tests/unit/dropped/run_test.py

# START
# The final database and GDS that the stage starts from must match the
# fingerprint of the release 1.4 build, so that the new metal and via masks
# fit the base wafers. A start with one cell moved must stop it.
metal1-start: $(BUILD)/8_final.gds
	@mkdir -p $(METAL1)
	scripts/base_fingerprint.sh $(BUILD)/8_final.odb $(BUILD)/8_final.gds $(METAL1)/start.fingerprint
	@grep -v '^#' $(METAL1_FINGERPRINT) | diff - $(METAL1)/start.fingerprint || \
	  { echo "FAIL metal1-start: $(BUILD)/8_final.odb is not the release 1.4 base"; exit 1; }
	@echo "PASS metal1-start: the start matches $(METAL1_FINGERPRINT)"

metal1-start-bad: $(BUILD)/8_final.gds
	@mkdir -p $(METAL1)/bad
	CASE_IN=$(BUILD)/8_final.odb CASE_OUT=$(METAL1)/bad/moved_cell.odb \
	  $(OPENROAD) -log $(METAL1)/bad/moved_cell.log tests/cases/eco_metal/move_cell.tcl
	scripts/base_fingerprint.sh $(METAL1)/bad/moved_cell.odb $(BUILD)/8_final.gds $(METAL1)/bad/moved_cell.fingerprint
	@if grep -v '^#' $(METAL1_FINGERPRINT) | diff - $(METAL1)/bad/moved_cell.fingerprint > $(METAL1)/bad/moved_cell.diff; then \
	  echo "FAIL metal1-start-bad: a start with one cell moved matches the fingerprint"; exit 1; fi
	@cat $(METAL1)/bad/moved_cell.diff
	@echo "PASS metal1-start-bad: a start with one cell moved does not match"

# STAGE
# The stage reruns when the change list, the stage or its start change.
metal1: $(METAL1_FLOW)/8_final.odb

$(STAMPS)/metal1: $(METAL1_LIST) $(METAL1_FINGERPRINT) flow/eco_metal.tcl flow/check_ties.tcl $(BUILD)/8_final.odb $(BUILD)/8_final.gds FORCE
	$(stamp)

$(METAL1_FLOW)/8_final.odb $(METAL1_FLOW)/8_final.gds &: $(STAMPS)/metal1
	$(MAKE) metal1-start
	@mkdir -p $(METAL1_FLOW)
	ECO_IN=$(BUILD)/8_final.odb ECO_BASE=$(BUILD)/8_final.odb ECO_LIST=$(METAL1_LIST) ECO_OUT=$(METAL1_FLOW) \
	  $(OPENROAD) -log $(METAL1_FLOW)/eco_metal.log flow/eco_metal.tcl
	CHECK_DB=$(METAL1_FLOW)/8_final.odb SPARES_LISTED=$(METAL1_LIST) \
	  $(OPENROAD) -log $(METAL1_FLOW)/check_ties.log flow/check_ties.tcl

# OWN CHECKS
# The clock report at three corners with the new flop named, its bad case on
# a scheduled capture flop, the timing through the touched pins and nets,
# the hold-buffer and TopMetal2 checks, and the scan shift with chain 2 one
# flop longer and DROPPED captured and shifted out.
METAL1_PINS := $(METAL1_FLOP)/D $(METAL1_FLOP)/Q u_core.spi_rdata[2]_reg/D u_core.u_regs.state[2]_reg/SCD
METAL1_NETS := net8477 net8588 net8478 net8479 _17370_ _17372_ _17618_ _31680_ u_core.u_regs.answer[2] \
  u_core.u_regs.wait_count[2] scan_en_fanout_1_2812359 net11080 clknet_leaf_360_core_smp_clk_regs \
  u_core.u_regs.g_metal_revision[0].u_metal_bit.low

metal1-checks: metal1-clock metal1-clock-bad metal1-scan
	DATABASE=$(METAL1_FLOW)/8_final.odb $(OPENROAD) -log $(METAL1_FLOW)/hold_buffers.log scripts/hold_buffers.tcl
	klayout -b -r scripts/tm2_spacing.py -rd gds=$(METAL1_FLOW)/8_final.gds > $(METAL1_FLOW)/tm2_spacing.log || \
	  { cat $(METAL1_FLOW)/tm2_spacing.log; exit 1; }
	@cat $(METAL1_FLOW)/tm2_spacing.log

metal1-clock: $(METAL1_FLOW)/8_final.odb
	CLOCK_SINKS=$(METAL1_FLOP)/CLK scripts/clock_report.sh $< $(METAL1_FLOW)/reports/clock
	for corner in slow typ fast; do for mode in func shift; do \
	  CORNER=$$corner MODE=$$mode DATABASE=$< SPEF=$(METAL1_FLOW)/reports/clock/$$corner.spef \
	    ECO_PINS='$(METAL1_PINS)' ECO_NETS='$(METAL1_NETS)' \
	    $(OPENROAD) -log $(METAL1_FLOW)/reports/paths_$${mode}_$$corner.log scripts/eco_paths.tcl || exit 1; \
	  sed -n '/^ECO paths,/,$$p' $(METAL1_FLOW)/reports/paths_$${mode}_$$corner.log; \
	done; done

metal1-clock-bad: $(METAL1_FLOW)/8_final.odb
	@if CLOCK_SINKS='u_core.cap_q[5]_reg/CLK' scripts/clock_report.sh $< $(METAL1_FLOW)/reports/clock_bad \
	  > $(METAL1_FLOW)/reports/clock_bad.log; then \
	  echo "FAIL clock_report passed a scheduled capture flop as an added sink"; exit 1; fi
	@grep '^Added sink.*FAIL' $(METAL1_FLOW)/reports/clock_bad.log
	@echo "PASS clock_report fails on a scheduled capture flop as an added sink"

# The release database, where the flop is in no chain, must fail the same
# check.
metal1-scan: $(METAL1_FLOW)/8_final.odb
	scripts/scan_shift_check.py --db $< --chains $(BUILD)/scan_chains.txt --work $(OWN)/metal1_scan/good \
	  --threads $(THREADS) --grown $(METAL1_CHAIN) --capture $(METAL1_FLOP):$(METAL1_CHAIN)
	@if scripts/scan_shift_check.py --db $(BUILD)/8_final.odb --chains $(BUILD)/scan_chains.txt \
	  --work $(OWN)/metal1_scan/bad --threads $(THREADS) --grown $(METAL1_CHAIN) \
	  --capture $(METAL1_FLOP):$(METAL1_CHAIN) > $(OWN)/metal1_scan/bad.log 2>&1; then \
	  echo "FAIL scan-shift passed the release database as metal revision 1"; exit 1; fi
	@grep ERROR $(OWN)/metal1_scan/bad.log
	@echo "PASS scan-shift fails on the release database as metal revision 1"

# VIEWS
# As make views writes them for release 1.4. The LEF and the SDCs must not
# change.
metal1-views: $(METAL1_FLOW)/8_final.odb
	FLOW_BUILD=$(METAL1_FLOW) flow/views.sh
	cmp $(BUILD)/views/donegal_rsr.lef $(METAL1_FLOW)/views/donegal_rsr.lef
	for mode in func shift; do cmp $(BUILD)/views/donegal_rsr_$$mode.sdc $(METAL1_FLOW)/views/donegal_rsr_$$mode.sdc || exit 1; done

# SIGN-OFF
metal1-signoff:
	signoff run $(METAL1_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/donegal_rsr_metal1
