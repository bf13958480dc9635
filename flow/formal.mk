GATE_EQUIV := $(OWN)/gate_equiv
GATE_RELEASE := bdecb22
GATE_FILES := rsr_pfb rsr_fft16 rsr_quasar rsr_quasar_writer rsr_regs rsr_framer rsr_recorder_if
GATE_TASKS := pfb fft quasar regs framer recorder_if

.PHONY: formal-gates formal-gates-bad gate-equiv-release

# RELEASE 1.3 UNITS
# Each unit that gained clock gates is taken from the release commit with a
# _1_3 suffix on its module names, so that both versions fit in one miter.
# The base revision, STATUS DROPPED, the writer's deferred data word and the
# framer's arbitration are the other RTL changes since, and are carried over.
gate-equiv-release:
	rm -rf $(GATE_EQUIV)/release_1_3
	mkdir -p $(GATE_EQUIV)/release_1_3
	for name in $(GATE_FILES); do \
	  git show $(GATE_RELEASE):rtl/$$name.sv > $(GATE_EQUIV)/release_1_3/$$name.sv || exit 1; \
	  sed -E 's/\b(rsr_(pfb|fft16|quasar|quasar_writer|regs|framer|recorder_if))\b/\1_1_3/g' \
	    $(GATE_EQUIV)/release_1_3/$$name.sv > $(GATE_EQUIV)/release_1_3/$${name}_1_3.sv || exit 1; \
	  rm $(GATE_EQUIV)/release_1_3/$$name.sv; \
	done
	sed -i "s/BASE_REVISION = 8'h01;/BASE_REVISION = 8'h03;/" $(GATE_EQUIV)/release_1_3/rsr_regs_1_3.sv
	grep -q "BASE_REVISION = 8'h03;" $(GATE_EQUIV)/release_1_3/rsr_regs_1_3.sv
	patch -s $(GATE_EQUIV)/release_1_3/rsr_regs_1_3.sv < tests/cases/gate_equiv/regs_dropped.patch
	patch -s $(GATE_EQUIV)/release_1_3/rsr_framer_1_3.sv < tests/cases/gate_equiv/framer_arbitration.patch
	patch -s -d $(GATE_EQUIV)/release_1_3 < tests/cases/gate_equiv/writer_deferred_word.patch

# GATE EQUIVALENCE
# Every task must end in a proof. A failed or undecided task stops the target.
formal-gates: gate-equiv-release
	for task in $(GATE_TASKS); do \
	  (cd tests/formal/gate_equiv && sby -f -d $(CURDIR)/$(GATE_EQUIV)/$$task gate_equiv.sby $$task \
	    > $(CURDIR)/$(GATE_EQUIV)/$$task.log 2>&1); \
	  if grep -q "^PASS " $(GATE_EQUIV)/$$task/status; then echo "PASS gate_equiv $$task"; \
	  else tail -5 $(GATE_EQUIV)/$$task.log; echo "FAIL gate_equiv $$task"; exit 1; fi; \
	done

# The proof must fail on a framer whose read pointer gates lose the realign,
# and on an FFT whose frame time gate opens only on odd times. The second
# case runs on a task with cut products.
formal-gates-bad: gate-equiv-release
	rm -rf $(GATE_EQUIV)/bad_framer $(GATE_EQUIV)/bad_fft
	cd tests/formal/gate_equiv && sby -f --setup -d $(CURDIR)/$(GATE_EQUIV)/bad_framer gate_equiv.sby framer
	patch -s -p2 -d $(GATE_EQUIV)/bad_framer/src < tests/cases/gate_equiv/read_gate_without_realign.patch
	@if sby $(GATE_EQUIV)/bad_framer > $(GATE_EQUIV)/bad_framer.log 2>&1; then \
	  echo "FAIL gate_equiv proved a framer whose read pointers miss the realign"; exit 1; fi
	@grep -m 1 'failed assertion' $(GATE_EQUIV)/bad_framer.log
	cd tests/formal/gate_equiv && sby -f --setup -d $(CURDIR)/$(GATE_EQUIV)/bad_fft gate_equiv.sby fft
	patch -s -p2 -d $(GATE_EQUIV)/bad_fft/src < tests/cases/gate_equiv/fft_frame_gate_on_odd_time.patch
	@if sby $(GATE_EQUIV)/bad_fft > $(GATE_EQUIV)/bad_fft.log 2>&1; then \
	  echo "FAIL gate_equiv proved an FFT whose frame time gate skips even times"; exit 1; fi
	@grep -m 1 'failed assertion' $(GATE_EQUIV)/bad_fft.log
	@echo "PASS gate_equiv fails on both narrowed gates"
