import pathlib
import re

import numpy as np

from . import channelizer, recorder, tracker

ROOT = pathlib.Path(__file__).resolve().parent.parent
FRAME = 16
PATTERN = 4096
PERIOD = PATTERN // FRAME


# CORE REGISTERS
CHIP_ID = 0x52535201
REG_REVISION = 0x0007
BASE_REVISION = 0x03
METAL_REVISION = 0x0


def revision(base=BASE_REVISION, metal=METAL_REVISION):
    """REVISION as read over SPI. It holds no state, so every reset leaves it as it is."""
    return (base & 0xFF) << 8 | (metal & 0xF)


def taps():
    """TAPS as the RTL package sets it."""
    text = (ROOT / "rtl" / "rsr_pkg.sv").read_text()
    return int(re.search(r"\bTAPS\s*=\s*(\d+)", text)[1])


def frame_time(frame, second=1):
    return (second << 32) | (FRAME * frame)


def table_index(frame):
    return frame if frame < PERIOD else PERIOD + frame % PERIOD


# STIMULUS

def make_pattern(tones, noise, seed):
    """Tones given as (channel, offset, amplitude, phase) plus uniform noise.

    A tone sits ``offset`` steps of 1/PATTERN cycles a sample above the centre
    of its channel, so every tone repeats exactly with the pattern.
    """
    generator = np.random.default_rng(seed)
    n = np.arange(PATTERN)
    signal = np.zeros(PATTERN, dtype=complex)
    for channel, offset, amplitude, phase in tones:
        cycles = (channel * PATTERN // FRAME + offset) / PATTERN
        signal += amplitude * np.exp(2j * np.pi * (cycles * n + phase))
    signal += generator.uniform(-noise, noise, PATTERN) + 1j * generator.uniform(-noise, noise, PATTERN)
    i = np.clip(np.round(signal.real), -128, 127).astype(int)
    q = np.clip(np.round(signal.imag), -128, 127).astype(int)
    return [complex(a, b) for a, b in zip(i, q)]


def input_frames(pattern, count):
    samples = np.asarray(pattern, dtype=complex)
    index = (np.arange(count * FRAME) % len(samples)).reshape(count, FRAME)
    return samples[index]


# CHIP

def pairs(values):
    """Adapter: the recorder model takes (i, q) pairs, the channelizer gives complex values."""
    return [(int(value.real), int(value.imag)) for value in values]


def pack(i, q):
    return ((q & 0xFF) << 8) | (i & 0xFF)


class Chip:
    """The chip from the first marker after a reset, which is sample 0 of second 1.

    The bench sends zeros before the marker, so the filter history is zero
    whatever the slot counter did, and then repeats ``pattern``. Frame ``m``
    after the marker has the channel time ``frame_time(m)``. ``quasar`` holds
    four fixed ``(enable, channel, shift)`` settings and ``events`` the
    tracker's ``(frame, address, value)`` writes as ``tracker.run`` takes them.

    ``cuts`` lists early markers as ``(frame, zeros, length)``, each counted
    in the frames of its own second. The bench sends zeros from frame
    ``frame - zeros`` on and then ``length`` samples of frame ``frame``, so
    the marker cuts that frame short and the pattern starts again from its
    beginning in the next second. The last second runs for ``frames``.
    """

    def __init__(self, pattern, frames, quasar, events=(), parity=0, cuts=()):
        self.pattern = pattern
        self.frames = frames
        self.quasar = [tuple(setting) for setting in quasar]
        self.events = list(events)
        self.taps = taps()
        self.cuts = list(cuts)
        self.last_second = 1 + len(self.cuts)

        values = channelizer.channelize(input_frames(pattern, max(frames, 2 * PERIOD)), self.taps)
        self.channels = [(frame_time(m), pairs(values[m])) for m in range(frames)]
        self.table_channels = [pairs(frame_values) for frame_values in values]

        self.tracker = tracker.run(self.stream("next"), self.events, parity=parity)

        # The time of a cut frame is not defined, so the records must not depend on it.
        for choice in ("previous", "own") if self.cuts else ():
            other = tracker.run(self.stream(choice), self.events, parity=parity)
            if other["records"] != self.tracker["records"] or other["drops"] != self.tracker["drops"]:
                raise AssertionError(f"the records depend on the time of a cut frame ({choice})")

    def stream(self, short_time):
        """Channel frames as the tracker sees them, cut frames with their length."""
        if not self.cuts:
            return self.channels
        frames = []
        for second, (frame, zeros, length) in enumerate(self.cuts, start=1):
            samples = np.concatenate([input_frames(self.pattern, frame - zeros), np.zeros((zeros, FRAME))])
            values = channelizer.channelize(samples, self.taps)
            frames += [(frame_time(m, second), pairs(values[m])) for m in range(frame)]
            times = {
                "next": frame_time(0, second + 1),
                "previous": frame_time(frame - 1, second),
                "own": frame_time(frame, second),
            }
            frames.append((times[short_time], [(0, 0)] * FRAME, length))
        frames += [(frame_time(m, self.last_second), values) for m, (_, values) in enumerate(self.channels)]
        return frames

    def samples(self, setting):
        """Packed {q, i} sample of every frame under one QCFG setting."""
        _, channel, shift = setting
        column = []
        for frame_values in self.table_channels:
            i, q = frame_values[channel]
            column.append(pack(recorder.requantize(i, shift), recorder.requantize(q, shift)))
        return column

    def quasar_table(self, setting):
        """Two pattern periods of packed samples, the first with the start-up frames."""
        column = self.samples(setting)
        table = column[:2 * PERIOD]

        # The frames after the first period must repeat, or the table would lie.
        for m in range(PERIOD, len(column)):
            if column[m] != table[table_index(m)]:
                raise AssertionError(f"setting {setting}: frame {m} does not repeat the pattern")
        return table

    def blocks(self, start_frame):
        """Quasar blocks as the recorder model writes them from a given frame on."""
        return recorder.quasar_blocks(self.channels[start_frame:], self.quasar)

    def records(self):
        return self.tracker["records"]
