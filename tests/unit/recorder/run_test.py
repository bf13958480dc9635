#!/usr/bin/env python3
import argparse
import os
import shutil
import subprocess
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model import recorder

BUILD = ROOT / "build" / "recorder"
HERE = Path(__file__).resolve().parent

RTL = [
    "rsr_pkg.sv",
    "rsr_sync.sv",
    "rsr_clock_gate.sv",
    "rsr_quasar_requant.sv",
    "rsr_quasar_writer.sv",
    "rsr_quasar.sv",
    "rsr_framer.sv",
    "rsr_recorder_if.sv",
    "rsr_sram_2p1024x32.sv",
    "rsr_sram_2p256x32.sv",
]

SRAM_MODELS = [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist.v",
    "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]

SETTINGS = [(1, 3, 0), (1, 8, 4), (1, 15, 8), (1, 3, 12)]
CHANGED = [(1, 3, 3), (1, 9, 4), (1, 15, 8), (1, 3, 12)]
TIGHT = [(1, 3, 0), (1, 8, 4), (1, 0, 8), (0, 3, 12)]
TIGHT_CHANGED = [(1, 3, 0), (1, 8, 4), (1, 4, 8), (1, 3, 12)]
CHANGE_FRAME = 600
SECONDS = 41
ORDER_MARGIN = 40  # bytes between the framer's choice and the end of a frame on the pins, with room to spare
FIRST_SAMPLE = 99_990_000
SAMPLES_PER_SECOND = 100_000_000


# STIMULUS

def make_frames(count, seed):
    generator = np.random.default_rng(seed)
    frames = []
    seconds = SECONDS
    sample = FIRST_SAMPLE
    for _ in range(count):
        kind = generator.integers(0, 3, size=(16, 2))
        full = generator.integers(-32768, 32768, size=(16, 2))
        small = generator.integers(-300, 301, size=(16, 2))
        middle = generator.integers(-4000, 4001, size=(16, 2))
        values = np.where(kind == 0, full, np.where(kind == 1, small, middle))
        time = (seconds << 32) | sample
        frames.append((time, [(int(v[0]), int(v[1])) for v in values]))
        sample += 16
        if sample >= SAMPLES_PER_SECOND:
            sample = 0
            seconds += 1
    return frames


def write_stimulus(frames, path):
    lines = []
    for time, values in frames:
        lines.append("%08x" % (time >> 32))
        lines.append("%08x" % (time & 0xFFFFFFFF))
        for i, q in values:
            lines.append("%08x" % (((q & 0xFFFF) << 16) | (i & 0xFFFF)))
    path.write_text("\n".join(lines) + "\n")


def settings_word(settings, prefix="cfg"):
    enable = sum(int(e) << j for j, (e, _, _) in enumerate(settings))
    channel = sum(c << (4 * j) for j, (_, c, _) in enumerate(settings))
    shift = sum(s << (4 * j) for j, (_, _, s) in enumerate(settings))
    return ["+%s_enable=%x" % (prefix, enable), "+%s_channel=%04x" % (prefix, channel),
            "+%s_shift=%04x" % (prefix, shift)]


def record_word(number, index):
    return (number * 0x9E3779B1 + index * 0x85EBCA77) & 0xFFFFFFFF


# SIMULATION

def build():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise SystemExit("PDK_ROOT is not set")
    sram = Path(pdk) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
    cells = Path(pdk) / "ihp-sg13g2" / "libs.ref" / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v"
    if shutil.which("verilator") is None:
        raise SystemExit("verilator not found")
    sources = [str(ROOT / "rtl" / name) for name in RTL]
    sources += [str(sram / name) for name in SRAM_MODELS]
    sources += [str(cells.parent / "sg13g2_udp.v"), str(cells), str(HERE / "tb_recorder.sv")]
    command = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-SPECIFYIGN", "+define+FUNCTIONAL", "--top-module", "tb_recorder",
               "-j", "4", "--Mdir", str(BUILD / "obj"), "-o", "tb_recorder"] + sources
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode:
        sys.stdout.write(result.stdout[-4000:] + result.stderr[-4000:])
        raise SystemExit("verilator build failed")
    return BUILD / "obj" / "tb_recorder"


def simulate(binary, stimulus_path, plusargs):
    command = [str(binary), "+stimulus=%s" % stimulus_path] + plusargs
    result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    lines = result.stdout.splitlines() + result.stderr.splitlines()
    if result.returncode:
        lines.append("%%Error: simulation exited with %d" % result.returncode)
    return lines


# LOG

class Log:
    last = None
    runs = 0

    def __init__(self, lines):
        Log.last = self
        Log.runs += 1
        self.pairs = []
        self.marks = []
        self.records = []
        self.record_marks = []
        self.drop_marks = []
        self.drops = None
        self.pointers = None
        self.events = {}
        self.errors = []
        for line in lines:
            fields = line.split()
            if not fields:
                continue
            tag = fields[0]
            if tag == "B":
                self.pairs.append((int(fields[1], 16), 1, int(fields[2])))
            elif tag == "I":
                self.pairs.append((0, 0, 0))
            elif tag == "RECORD":
                self.records.append(int(fields[1]))
                self.record_marks.append(len(self.pairs))
            elif tag == "RECDROP":
                self.drop_marks.append(len(self.pairs))
            elif tag in ("OUTRESET", "DPRESET", "RESUME", "CFGCHANGE", "STALL", "READY"):
                self.events[tag] = int(fields[1])
                self.marks.append((len(self.pairs), tag))
            elif tag == "DROPS":
                self.drops = [int(v) for v in fields[1:5]]
            elif tag == "POINTERS":
                self.pointers = fields[1:]
            elif tag == "WATCHDOG" or "Assertion failed" in line or "%Error" in line:
                self.errors.append(line)
        high_on_rise = all(rise == 1 for k, (_, framed, rise) in enumerate(self.framed_only()) if k % 2 == 0)
        if not high_on_rise:
            self.errors.append("a high byte was not sent on the rising edge of rec_clk")
        self.frames = recorder.parse_bus([(data, framed) for data, framed, _ in self.pairs])
        self.frame_marks = self._frame_positions()
        self.frame_ends = [k for k in range(1, len(self.pairs) + 1)
                           if self.pairs[k - 1][1] and (k == len(self.pairs) or not self.pairs[k][1])]

    def summary(self):
        quasar = sum(1 for f in self.frames if f.complete and f.source < recorder.QUASARS)
        records = sum(f.field + 1 for f in self.frames if f.complete and f.source == recorder.RECORD_SOURCE)
        cut = sum(1 for f in self.frames if not f.complete)
        return "%d blocks, %d records, %d cut frames, drop counts %s" % (quasar, records, cut, self.drops)

    def framed_only(self):
        result = []
        for data, framed, rise in self.pairs:
            if framed:
                result.append((data, framed, rise))
            elif len(result) % 2:
                result.pop()
        return result

    def _frame_positions(self):
        # Position in the frame list at which each event was logged
        positions = {}
        count = 0
        in_frame = False
        mark_index = 0
        for index, (_, framed, _) in enumerate(self.pairs + [(0, 0, 0)]):
            while mark_index < len(self.marks) and self.marks[mark_index][0] <= index:
                positions[self.marks[mark_index][1]] = count + int(in_frame)
                mark_index += 1
            if framed:
                in_frame = True
            elif in_frame:
                count += 1
                in_frame = False
        return positions


# CHECKS

def source_frames(log, source):
    return [(k, frame) for k, frame in enumerate(log.frames) if frame.source == source]


def check_common(log, expected_blocks, writer_gaps, lossless_blocks, lossless_records):
    errors = list(log.errors)
    if log.drops is None:
        return errors + ["the run did not finish"]
    bad_headers = [k for k, frame in enumerate(log.frames) if (frame.words[0] >> 12) != recorder.SYNC]
    if bad_headers:
        errors.append("frames without the sync pattern: %s" % bad_headers[:5])
    restart_at = log.frame_marks.get("OUTRESET")
    for buffer in range(recorder.QUASARS):
        pairs = source_frames(log, buffer)
        frames = [frame for _, frame in pairs]
        restarts = set()
        if restart_at is not None:
            after = [n for n, (k, _) in enumerate(pairs) if k >= restart_at]
            if after:
                restarts.add(after[0])
        blocks = expected_blocks[buffer]
        problems = recorder.check_quasar(blocks, frames, writer_gaps=writer_gaps)
        problems += recorder.check_sequence(frames, restarts)
        complete = [frame for frame in frames if frame.complete]
        if not complete or not complete[0].gap:
            problems.append("first frame missing or without the gap flag")
        if lossless_blocks and len(complete) != len(blocks):
            problems.append("%d of %d blocks arrived" % (len(complete), len(blocks)))
        errors += ["quasar %d: %s" % (buffer, text) for text in problems]
    records = [[record_word(n, k) for k in range(4)] for n in log.records]
    pairs = source_frames(log, recorder.RECORD_SOURCE)
    frames = [frame for _, frame in pairs]
    problems = recorder.check_records(records, frames, lossless=lossless_records)
    restarts = set()
    if restart_at is not None:
        after = [n for n, (k, _) in enumerate(pairs) if k >= restart_at]
        if after:
            restarts.add(after[0])
    problems += recorder.check_sequence(frames, restarts)
    errors += ["records: %s" % text for text in problems]
    return errors


def received_ordinals(blocks, frames):
    by_time = {(b.seconds, b.sample): b.ordinal for b in blocks}
    return [by_time.get((f.payload[0] & 0x7FFFFFFF, f.payload[1])) for f in frames if f.complete]


def check_order(log):
    """Records committed well before a frame ends must be sent by the frame after it."""
    committed = 0
    sent = 0
    waiting = []
    for frame, end in zip(log.frames, log.frame_ends):
        while committed < len(log.record_marks) and log.record_marks[committed] <= end - ORDER_MARGIN:
            committed += 1
        if frame.source == recorder.RECORD_SOURCE and frame.complete:
            sent += frame.field + 1
        waiting.append(committed > sent)
    return recorder.check_order(log.frames, waiting)


def check_stall_losses(log):
    """Records may be dropped during a stall, but not after the first record frame that follows it."""
    stalls = [pair for pair, tag in log.marks if tag == "STALL"]
    returns = [pair for pair, tag in log.marks if tag == "READY" and stalls and pair >= stalls[-1]]
    if not returns:
        return ["rec_ready did not return after the stall"]
    ends = [end for frame, end in zip(log.frames, log.frame_ends)
            if end > returns[0] and frame.source == recorder.RECORD_SOURCE]
    if not ends:
        return ["no record frame after the stall"]
    late = [pair for pair in log.drop_marks if pair > ends[0]]
    if late:
        return ["%d records dropped after the first record frame that followed the stall" % len(late)]
    return []


def scenario_normal(binary):
    frames = make_frames(1200, 1)
    path = BUILD / "normal.hex"
    write_stimulus(frames, path)
    log = Log(simulate(binary, path, ["+frames=1200"] + settings_word(SETTINGS)))
    blocks = recorder.quasar_blocks(frames, SETTINGS)
    errors = check_common(log, blocks, True, True, True)
    errors += check_order(log)
    if log.drops and any(log.drops):
        errors.append("drop counts %s, expected none" % log.drops)
    if log.frames and any(not frame.complete for frame in log.frames):
        errors.append("a frame was cut")

    # Rebuild every frame with the model's frame builder
    records = [[record_word(n, k) for k in range(4)] for n in log.records]
    taken = 0
    rebuilt = []
    for source in range(recorder.QUASARS + 1):
        for sequence, frame in enumerate(recorder.frames_of(log.frames, source)):
            if source < recorder.QUASARS:
                if sequence < len(blocks[source]):
                    rebuilt.append(recorder.quasar_frame(blocks[source][sequence], source, sequence))
            else:
                count = frame.field + 1
                rebuilt.append(recorder.record_frame(records[taken:taken + count], sequence, sequence == 0))
                taken += count
    received = sorted(frame.words for frame in log.frames)
    pairs = []
    for words in rebuilt:
        pairs += recorder.words_to_bytes(words) + recorder.words_to_bytes([0], frame=False)
    if sorted(frame.words for frame in recorder.parse_bus(pairs)) != received:
        errors.append("frames rebuilt by the model differ from the bus")
    return errors


def scenario_settings(binary):
    frames = make_frames(1000, 2)
    path = BUILD / "settings.hex"
    write_stimulus(frames, path)
    log = Log(simulate(binary, path, ["+frames=1000", "+cfg_change_frame=%d" % CHANGE_FRAME]
                      + settings_word(SETTINGS) + settings_word(CHANGED, "new")))

    def settings(frame, buffer):
        return CHANGED[buffer] if frame >= CHANGE_FRAME else SETTINGS[buffer]

    blocks = recorder.quasar_blocks(frames, settings)
    errors = check_common(log, blocks, True, True, True)
    errors += check_order(log)
    for buffer in (0, 1):
        changed = [b for b in blocks[buffer] if b.frame >= CHANGE_FRAME]
        if not changed or not changed[0].gap:
            errors.append("quasar %d: the first block after the change has no gap flag" % buffer)
    return errors


def scenario_settings_stall(binary):
    # Buffer 2 moves from channel 0 to channel 4, two slots later, while its
    # ring is full, so its next block starts two cycles after the last one.
    count = 3200
    change = 2000
    frames = make_frames(count, 8)
    path = BUILD / "settings_stall.hex"
    write_stimulus(frames, path)
    stall = ["+stall_start=%d" % (16 * 200 + 3), "+stall_cycles=37000", "+drain_cycles=50000"]
    log = Log(simulate(binary, path, ["+frames=%d" % count, "+cfg_change_frame=%d" % change] + stall
                       + settings_word(TIGHT) + settings_word(TIGHT_CHANGED, "new")))

    def settings(frame, buffer):
        return TIGHT_CHANGED[buffer] if frame >= change else TIGHT[buffer]

    clean = recorder.quasar_blocks(frames, settings)
    dropped = {}
    for buffer in range(recorder.QUASARS):
        got = set(received_ordinals(clean[buffer], recorder.frames_of(log.frames, buffer)))
        dropped[buffer] = {b.ordinal for b in clean[buffer] if b.ordinal not in got}
    blocks = recorder.quasar_blocks(frames, settings, dropped=dropped)
    errors = check_common(log, blocks, True, True, False)
    errors += check_order(log) + check_stall_losses(log)
    if log.drops is not None and log.drops[2] != len(dropped[2]):
        errors.append("quasar 2: drop count %d, %d blocks missing" % (log.drops[2], len(dropped[2])))
    restart = [b for b in clean[2] if b.frame >= change]
    if not restart or restart[0].frame % 128 != 127:
        errors.append("quasar 2: the new channel did not start in the frame of the last block's end")
    return errors


def scenario_stall(binary):
    count = 4000
    frames = make_frames(count, 3)
    path = BUILD / "stall.hex"
    write_stimulus(frames, path)
    stall = ["+stall_start=%d" % (16 * 300 + 7), "+stall_cycles=40000", "+drain_cycles=60000"]
    log = Log(simulate(binary, path, ["+frames=%d" % count] + stall + settings_word(SETTINGS)))
    clean = recorder.quasar_blocks(frames, SETTINGS)
    dropped = {}
    for buffer in range(recorder.QUASARS):
        got = set(received_ordinals(clean[buffer], recorder.frames_of(log.frames, buffer)))
        dropped[buffer] = {b.ordinal for b in clean[buffer] if b.ordinal not in got}
    blocks = recorder.quasar_blocks(frames, SETTINGS, dropped=dropped)
    errors = check_common(log, blocks, True, True, False)
    errors += check_order(log) + check_stall_losses(log)
    if log.drops is not None:
        for buffer in range(recorder.QUASARS):
            if log.drops[buffer] != len(dropped[buffer]):
                errors.append("quasar %d: drop count %d, %d blocks missing"
                              % (buffer, log.drops[buffer], len(dropped[buffer])))
            if not dropped[buffer]:
                errors.append("quasar %d: the stall dropped nothing" % buffer)
    if log.pointers and log.pointers[0] != log.pointers[1]:
        errors.append("committed blocks left unsent: %s" % log.pointers)
    return errors


def dp_reset_case(binary, frames, path, reset_frame, reset_slot):
    log = Log(simulate(binary, path, ["+frames=%d" % len(frames), "+dp_reset_frame=%d" % reset_frame,
                                      "+dp_reset_slot=%d" % reset_slot, "+dp_reset_cycles=20"]
                       + settings_word(SETTINGS)))
    resume = log.events.get("RESUME", reset_frame)
    before = recorder.quasar_blocks(frames[:reset_frame + int(reset_slot != 0)], SETTINGS)
    after = recorder.quasar_blocks(frames[resume:], SETTINGS)
    after = [[b._replace(frame=b.frame + resume) for b in lane] for lane in after]
    blocks = [before[j] + after[j] for j in range(recorder.QUASARS)]
    errors = check_common(log, blocks, True, False, False)
    for buffer in range(recorder.QUASARS):
        frames_here = recorder.frames_of(log.frames, buffer)
        got = set(received_ordinals(before[buffer], frames_here))
        got.discard(None)
        if got != set(range(len(got))):
            errors.append("quasar %d: blocks before the reset were lost ahead of its last one" % buffer)
        later = received_ordinals(after[buffer], frames_here)
        if [n for n in later if n is not None] != list(range(len(after[buffer]))):
            errors.append("quasar %d: blocks after the reset were lost" % buffer)
        first_after = [f for f in frames_here
                       if f.complete and (f.payload[0] & 0x7FFFFFFF, f.payload[1])
                       == (after[buffer][0].seconds, after[buffer][0].sample)]
        if not first_after or not first_after[0].gap:
            errors.append("quasar %d: no gap flag on the first block after the datapath reset" % buffer)
    if "DPRESET" not in log.events:
        errors.append("the datapath reset was not applied")
    return ["reset at frame %d slot %d: %s" % (reset_frame, reset_slot, text) for text in errors]


def scenario_dp_reset(binary):
    frames = make_frames(1500, 4)
    path = BUILD / "dp_reset.hex"
    write_stimulus(frames, path)
    return dp_reset_case(binary, frames, path, 128 * 5 + 60, 0)


def scenario_dp_reset_sweep(binary):
    frames = make_frames(1000, 6)
    path = BUILD / "dp_reset_sweep.hex"
    write_stimulus(frames, path)
    errors = []
    for reset_frame, reset_slot in [(383, 13), (383, 15), (384, 0), (384, 1), (640, 7), (641, 12), (700, 3)]:
        errors += dp_reset_case(binary, frames, path, reset_frame, reset_slot)
    return errors


def out_reset_case(binary, frames, path, cycle):
    log = Log(simulate(binary, path, ["+frames=%d" % len(frames), "+out_reset_cycle=%d" % cycle,
                                      "+out_reset_cycles=8"] + settings_word(SETTINGS)))
    blocks = recorder.quasar_blocks(frames, SETTINGS)
    errors = check_common(log, blocks, True, False, False)
    if "OUTRESET" not in log.events:
        errors.append("the framer reset was not applied")
    return ["reset at cycle %d: %s" % (cycle, text) for text in errors]


def scenario_out_reset(binary):
    frames = make_frames(1200, 5)
    path = BUILD / "out_reset.hex"
    write_stimulus(frames, path)
    return out_reset_case(binary, frames, path, 16 * 700 + 40)


def scenario_out_reset_sweep(binary):
    frames = make_frames(900, 7)
    path = BUILD / "out_reset_sweep.hex"
    write_stimulus(frames, path)
    errors = []
    for cycle in range(16 * 640 + 1, 16 * 640 + 1 + 13 * 9, 13):
        errors += out_reset_case(binary, frames, path, cycle)
    return errors


SCENARIOS = {
    "normal": scenario_normal,
    "settings": scenario_settings,
    "settings_stall": scenario_settings_stall,
    "stall": scenario_stall,
    "dp_reset": scenario_dp_reset,
    "dp_reset_sweep": scenario_dp_reset_sweep,
    "out_reset": scenario_out_reset,
    "out_reset_sweep": scenario_out_reset_sweep,
}


def truncating_requantize(value, shift):
    shift = min(int(shift), 8)
    return max(-128, min(127, int(value) >> shift))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", default=list(SCENARIOS))
    parser.add_argument("--wrong-model", action="store_true",
                        help="truncate instead of rounding in the model; every scenario must fail")
    options = parser.parse_args()
    BUILD.mkdir(parents=True, exist_ok=True)
    if options.wrong_model:
        recorder.requantize = truncating_requantize
    binary = build()
    failed = 0
    for name in options.names:
        Log.runs = 0
        errors = SCENARIOS[name](binary)
        detail = Log.last.summary() if Log.last else ""
        if Log.runs > 1:
            detail = "%d runs, last with %s" % (Log.runs, detail)
        if errors:
            failed += 1
            print("FAIL %s (%s)" % (name, detail))
            for text in errors[:12]:
                print("  " + text)
        else:
            print("PASS %s (%s)" % (name, detail))
    if failed:
        print("%d of %d scenarios failed" % (failed, len(options.names)))
        return 1
    print("all %d scenarios passed" % len(options.names))
    return 0


if __name__ == "__main__":
    sys.exit(main())
