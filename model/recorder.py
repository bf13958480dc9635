"""Bit-exact model of the quasar recorder, the framer and the recorder bus.

Quasar blocks
    ``quasar_blocks(frames, settings, dropped=None)`` runs the four ring
    buffer writers over a channel stream that starts right after a datapath
    reset. ``frames`` is a sequence of ``(time, values)`` pairs, one a frame,
    where ``time`` is the 64-bit ``ch_time`` and ``values`` holds the sixteen
    channel samples as ``(i, q)`` pairs of signed 16-bit integers, indexed by
    channel number. ``settings`` is either four ``(enable, channel, shift)``
    tuples or a callable ``settings(frame_index, buffer)`` that returns one;
    a setting counts from the first frame that it is given for and takes
    effect at the next block boundary. ``dropped`` maps a buffer number to a
    set of block ordinals (counted over every block the writer starts or
    discards) that the writer finds no room for. The result is a list of
    four lists of ``Block`` tuples (``ordinal``, ``frame`` index of the
    first sample, ``gap``, ``seconds``, ``sample`` and the 66 ``words``).
    Across a datapath reset, call it once for each stretch of frames and
    join the lists.

    ``requantize(value, shift)`` is the shift, round and saturate step on
    its own, and ``slot_of(channel)`` gives a channel's output slot.

Frames on the bus
    ``header_word``, ``quasar_frame(block, buffer, sequence, gap)`` and
    ``record_frame(records, sequence, gap)`` build the 16-bit words of a
    frame. ``words_to_bytes`` turns a word list into the ``(rec_data,
    rec_frame)`` byte pairs seen on the pins, idle words included.

Parser
    ``parse_bus(pairs)`` turns a byte stream of ``(rec_data, rec_frame)``
    pairs, one for each rec_clk edge, into a list of ``Frame`` tuples. A frame
    whose length disagrees with its header has ``complete`` false and must be
    discarded.

Checks
    ``check_quasar(blocks, frames, writer_gaps=True)`` and
    ``check_records(records, frames, lossless=True)`` compare the frames of
    one source with the model and return a list of error strings, empty when
    they agree. Each source is checked on its own, with ``frames_of(frames,
    source)``. ``check_sequence(frames, restarts)`` checks the sequence
    numbers of one source.

Arbitration
    ``next_source(previous, last_ring, waiting)`` gives the framer's next
    source. The rings take turns, and the record buffer gets a turn after
    every quasar frame whenever it holds a record. ``check_order(frames,
    waiting)`` checks that part of the rule on a frame list.
"""

from collections import namedtuple

QUASARS = 4
RECORD_SOURCE = 4
SYNC = 0xA
TIME_WORDS = 2
DATA_WORDS = 64
BLOCK_WORDS = TIME_WORDS + DATA_WORDS
BLOCK_SAMPLES = 2 * DATA_WORDS
RECORD_WORDS = 4
MAX_RECORDS = 8
QUASAR_FRAME_WORDS = 1 + 2 * BLOCK_WORDS
SEQUENCE_MODULO = 32

Block = namedtuple("Block", "ordinal frame gap seconds sample words")
Frame = namedtuple("Frame", "words complete source gap sequence field payload")


# REQUANTIZER

def requantize(value, shift):
    """Shift a signed 16-bit value right with round half up, saturate to 8 bits."""
    shift = min(int(shift), 8)
    value = int(value)
    if shift:
        value = (value + (1 << (shift - 1))) >> shift
    return max(-128, min(127, value))


def pack_pair(early, late):
    """Pack two requantized (i, q) samples into one ring buffer word."""
    def half(sample):
        i, q = sample
        return ((q & 0xFF) << 8) | (i & 0xFF)
    return (half(late) << 16) | half(early)


# QUASAR WRITERS

def _limited(setting):
    enable, channel, shift = setting
    return (bool(enable), int(channel) & 0xF, min(int(shift) & 0xF, 8))


def slot_of(channel):
    """Output slot of a channel on the channel stream (bit-reversed order)."""
    return int("{:04b}".format(channel & 0xF)[::-1], 2)


class _Writer:
    """One ring buffer writer, stepped one channel sample at a time."""

    def __init__(self, drop_set):
        self.drop_set = drop_set
        self.held = (False, 0, 0)
        self.gap = True
        self.count = 0
        self.ordinal = 0
        self.keep = False
        self.words = []
        self.pending = None
        self.start = None
        self.blocks = []

    def load(self, wanted):
        if wanted != self.held:
            self.gap = True
            self.held = wanted

    def sample(self, index, time, values):
        """Take this frame's sample of the held channel; True when a block ends."""
        enable, channel, shift = self.held
        if self.count == 0:
            self.keep = self.ordinal not in self.drop_set
            if self.keep:
                seconds = (int(time) >> 32) & 0x7FFFFFFF
                sample = int(time) & 0xFFFFFFFF
                self.start = (self.ordinal, index, self.gap, seconds, sample)
                self.words = [(int(self.gap) << 31) | seconds, sample]
                self.gap = False
            else:
                self.gap = True
            self.ordinal += 1
        if self.keep:
            i, q = values[channel]
            small = (requantize(i, shift), requantize(q, shift))
            if self.count % 2 == 0:
                self.pending = small
            else:
                self.words.append(pack_pair(self.pending, small))
        self.count = (self.count + 1) % BLOCK_SAMPLES
        if self.count == 0 and self.keep:
            self.blocks.append(Block(*self.start, words=self.words))
        return self.count == 0


def quasar_blocks(frames, settings, dropped=None):
    """Blocks written into each ring buffer, in write order.

    Settings are taken up whenever a writer is between blocks. A block that
    ends in a frame is followed in the same frame by the first block of a
    new channel whose slot comes at least two cycles later.
    """
    if callable(settings):
        lookup = settings
    else:
        fixed = list(settings)

        def lookup(frame_index, buffer):
            return fixed[buffer]
    dropped = dropped or {}
    result = []
    for buffer in range(QUASARS):
        writer = _Writer(set(dropped.get(buffer, ())))
        for index, (time, values) in enumerate(frames):
            wanted = _limited(lookup(index, buffer))
            if writer.count == 0:
                writer.load(wanted)
            enable, channel, _ = writer.held
            if not enable:
                continue
            if writer.sample(index, time, values):
                writer.load(wanted)
                enable, next_channel, _ = writer.held
                if enable and slot_of(next_channel) >= slot_of(channel) + 2:
                    writer.sample(index, time, values)
        result.append(writer.blocks)
    return result


# FRAMES

def header_word(source, gap, sequence, field=0):
    """Frame header: sync, source, gap flag, sequence number, record count less one."""
    return ((SYNC << 12) | ((source & 7) << 9) | (int(bool(gap)) << 8)
            | ((sequence % SEQUENCE_MODULO) << 3) | (field & 7))


def split_words(words32):
    result = []
    for value in words32:
        result.append((value >> 16) & 0xFFFF)
        result.append(value & 0xFFFF)
    return result


def quasar_frame(block, buffer, sequence, gap=False):
    """Words of the frame that carries one block; the header gap includes the block's own flag."""
    header = header_word(buffer, gap or block.gap, sequence)
    return [header] + split_words(block.words)


def record_frame(records, sequence, gap=False):
    """Words of a frame that carries one to eight whole records."""
    if not 1 <= len(records) <= MAX_RECORDS:
        raise ValueError("a record frame carries 1 to 8 records")
    payload = [word for record in records for word in record]
    return [header_word(RECORD_SOURCE, gap, sequence, len(records) - 1)] + split_words(payload)


def words_to_bytes(words, frame=True):
    """Byte pairs on the pins for a list of words, high byte first."""
    pairs = []
    for value in words:
        pairs.append(((value >> 8) & 0xFF, int(frame)))
        pairs.append((value & 0xFF, int(frame)))
    return pairs


def frame_length(header):
    """Number of words, header included, that a header announces, or None if the header is bad."""
    if (header >> 12) != SYNC:
        return None
    source = (header >> 9) & 7
    if source < QUASARS:
        return QUASAR_FRAME_WORDS
    if source == RECORD_SOURCE:
        return 1 + 2 * RECORD_WORDS * ((header & 7) + 1)
    return None


# PARSER

def _make_frame(words):
    header = words[0]
    length = frame_length(header)
    complete = length is not None and len(words) == length
    payload = []
    for k in range(1, len(words) - 1, 2):
        payload.append((words[k] << 16) | words[k + 1])
    return Frame(words=list(words), complete=complete, source=(header >> 9) & 7,
                 gap=bool((header >> 8) & 1), sequence=(header >> 3) & 0x1F,
                 field=header & 7, payload=payload)


def parse_bus(pairs):
    """Split a (rec_data, rec_frame) byte stream into frames."""
    frames = []
    current = []
    for data, in_frame in pairs:
        if in_frame:
            current.append(int(data) & 0xFF)
        elif current:
            frames.append(current)
            current = []
    if current:
        frames.append(current)
    result = []
    for byte_list in frames:
        if len(byte_list) % 2:
            byte_list = byte_list[:-1]
        words = [(byte_list[k] << 8) | byte_list[k + 1] for k in range(0, len(byte_list), 2)]
        if words:
            result.append(_make_frame(words))
    return result


def frames_of(frames, source):
    return [frame for frame in frames if frame.source == source]


# CHECKS

def check_quasar(blocks, frames, writer_gaps=True):
    """Check the frames of one ring buffer against the model's blocks.

    Every complete frame must carry one model block exactly, later than the
    one before, and the header gap flag must be set wherever a block was
    skipped. With ``writer_gaps`` the block's own flag (bit 31 of its first
    word) must also match the model, which holds when only the writer
    discarded blocks (``dropped`` given to ``quasar_blocks``).
    """
    errors = []
    by_time = {}
    for position, block in enumerate(blocks):
        by_time.setdefault((block.seconds, block.sample), []).append(position)
    last = -1
    for number, frame in enumerate(frames):
        if not frame.complete:
            continue
        label = "frame %d" % number
        seconds = frame.payload[0] & 0x7FFFFFFF
        sample = frame.payload[1]
        candidates = [p for p in by_time.get((seconds, sample), []) if p > last]
        if not candidates:
            errors.append("%s: no model block at time %d.%d after block %d" % (label, seconds, sample, last))
            continue
        position = candidates[0]
        block = blocks[position]
        if frame.payload[1:] != block.words[1:] or (frame.payload[0] & 0x7FFFFFFF) != (block.words[0] & 0x7FFFFFFF):
            bad = [k for k in range(BLOCK_WORDS) if k >= len(frame.payload) or frame.payload[k] != block.words[k]]
            errors.append("%s: block %d differs in words %s" % (label, position, bad[:8]))
        skipped = position != last + 1
        if skipped and not frame.gap:
            errors.append("%s: block %d follows block %d without the gap flag" % (label, position, last))
        if writer_gaps and bool(frame.payload[0] >> 31) != block.gap:
            errors.append("%s: block %d gap bit %d, model %d" % (label, position, frame.payload[0] >> 31, block.gap))
        last = position
    return errors


def check_records(records, frames, lossless=True):
    """Check the record frames against the records in write order.

    The records carried must be the model's in order, each at most once. A
    skip must be flagged by the header gap. With ``lossless`` every record
    must arrive.
    """
    errors = []
    received = []
    for number, frame in enumerate(frames):
        if not frame.complete:
            continue
        count = frame.field + 1
        group = [tuple(frame.payload[k * RECORD_WORDS:(k + 1) * RECORD_WORDS]) for k in range(count)]
        received.append((number, frame.gap, group))
    position = 0
    expected = [tuple(record) for record in records]
    for number, gap, group in received:
        first = group[0]
        try:
            found = expected.index(first, position)
        except ValueError:
            errors.append("frame %d: record not in the model after record %d" % (number, position))
            continue
        if found != position and not gap:
            errors.append("frame %d: records %d to %d skipped without the gap flag" % (number, position, found - 1))
        for offset, record in enumerate(group):
            if found + offset >= len(expected) or expected[found + offset] != record:
                errors.append("frame %d: record %d differs" % (number, found + offset))
                break
        position = found + len(group)
    if lossless and position != len(expected):
        errors.append("%d of %d records arrived" % (position, len(expected)))
    return errors


def check_sequence(frames, restarts=()):
    """Sequence numbers of one source, cut frames included.

    A frame without the gap flag carries the number after the previous
    frame's. ``restarts`` lists frame positions where a framer reset restarts
    the count, so the frame there must carry number 0 and the gap flag.
    """
    errors = []
    previous = None
    for number, frame in enumerate(frames):
        if number in restarts:
            if frame.sequence != 0 or not frame.gap:
                errors.append("frame %d: sequence %d gap %d after a framer reset" % (number, frame.sequence, frame.gap))
        elif previous is not None and not frame.gap and frame.sequence != (previous + 1) % SEQUENCE_MODULO:
            errors.append("frame %d: sequence %d after %d" % (number, frame.sequence, previous))
        previous = frame.sequence
    return errors


# ARBITRATION

def next_source(previous, last_ring, waiting):
    """Source of the next frame, or None when no source holds data.

    ``previous`` is the source of the last frame, ``last_ring`` that of the
    last quasar frame, and ``waiting`` the set of sources holding data.
    """
    if RECORD_SOURCE in waiting and previous != RECORD_SOURCE:
        return RECORD_SOURCE
    for step in range(1, QUASARS + 1):
        ring = (last_ring + step) % QUASARS
        if ring in waiting:
            return ring
    return RECORD_SOURCE if RECORD_SOURCE in waiting else None


def check_order(frames, waiting):
    """Check the frame that follows each quasar frame while records wait.

    ``waiting[k]`` is true when the record buffer held a record as frame k
    ended. The bus does not show which rings held blocks, so only the
    record buffer's turn is judged.
    """
    errors = []
    for number, frame in enumerate(frames[:-1]):
        if frame.source >= QUASARS or not waiting[number]:
            continue
        following = frames[number + 1].source
        if next_source(frame.source, frame.source, {following, RECORD_SOURCE}) != following:
            errors.append("frame %d: quasar %d follows quasar %d while records wait"
                          % (number + 1, following, frame.source))
    return errors
