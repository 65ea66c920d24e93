"""Bit-exact reference model of Saltpeter-MPS, record for record at the report port."""

from dataclasses import dataclass, field
from functools import lru_cache

import numpy as np

FRAME_CHIPS = 38400
SEGMENT_CHIPS = 384
CODE_CHIPS = 256
HYPOTHESES = 256
MAX_PATHS = 8
PROFILE_MAX = (1 << 24) - 1

# Record types
PATH = 0
SEARCH_END = 1
PROFILE = 2
CORR_DONE = 3
OVERRUN = 4

# Register map
ID = 0x0000
CTRL = 0x0001
SEG_OFFSET = 0x0002
NC_SLOTS = 0x0003
THRESHOLD = 0x0004
STATUS = 0x0005
TAIL_BASE = 0x0100


def code_num_addr(user):
    return 0x0010 + 4 * user


def user_offset_addr(user):
    return 0x0011 + 4 * user


def user_status_addr(user):
    return 0x0012 + 4 * user


# Long scrambling code

@lru_cache(maxsize=None)
def long_code(code_number):
    """Code bits (0 for +1, 1 for -1) of one user frame, as arrays I and Q.

    Uplink long scrambling code of 3GPP TS 25.213, section 4.3.2.2, written
    as the shift registers of entity ULPS_ScLongCodeGen in The Design of
    Multipath Searcher by Using VHDL Code, Appendix G. Bit k of x and y holds
    x(i + k) and y(i + k) at chip i.
    """
    x = (1 << 24) | (code_number & 0xFFFFFF)
    y = (1 << 25) - 1
    code_i = np.empty(FRAME_CHIPS, np.uint8)
    code_q = np.empty(FRAME_CHIPS, np.uint8)
    c2_even = 0
    for i in range(FRAME_CHIPS):
        c1 = (x ^ y) & 1
        c2 = ((x >> 4) ^ (x >> 7) ^ (x >> 18) ^ (y >> 4) ^ (y >> 6) ^ (y >> 17)) & 1
        if i % 2 == 0:
            c2_even = c2
        code_i[i] = c1
        code_q[i] = c1 ^ c2_even ^ (i & 1)
        feedback_x = (x ^ (x >> 3)) & 1
        feedback_y = (y ^ (y >> 1) ^ (y >> 2) ^ (y >> 3)) & 1
        x = (x >> 1) | (feedback_x << 24)
        y = (y >> 1) | (feedback_y << 24)
    return code_i, code_q


def replay_code(code_number, index, length=CODE_CHIPS):
    """Code chips from frame index `index` on, wrapping at 38,400 like the replay."""
    code_i, code_q = long_code(code_number)
    positions = (index + np.arange(length)) % FRAME_CHIPS
    return code_i[positions], code_q[positions]


# Samples

def unpack_words(words):
    """Samples of a segment as int64 array [chip, antenna, even/odd, I/Q], clamped."""
    raw = np.array([int(w) for w in words], dtype=np.uint64)
    octets = ((raw[:, None] >> (8 * np.arange(8, dtype=np.uint64))) & 0xFF).astype(np.int64)
    values = np.where(octets >= 128, octets - 256, octets)
    values = np.maximum(values, -127)
    return values.reshape(len(words), 2, 2, 2)


def pack_word(samples):
    """64-bit chip word from samples [antenna][even/odd][I/Q] in -128..127."""
    word = 0
    flat = [samples[a][e][p] for a in range(2) for e in range(2) for p in range(2)]
    for k, value in enumerate(flat):
        word |= (int(value) & 0xFF) << (8 * k)
    return word


# Correlation, round and power

def correlate(samples, code_i, code_q):
    """Sums I and Q of every hypothesis and antenna, int64 arrays [hypothesis, antenna].

    As functions Correlate_I and Correlate_Q of The Design of Multipath
    Searcher by Using VHDL Code, Appendix G, but the reference multiplies the
    sample by the code chip itself and doubles the product. We despread with
    the code's conjugate and drop the factor of two:
    I = sI cI + sQ cQ, Q = sQ cI - sI cQ.
    """
    c_i = 1 - 2 * code_i.astype(np.int64)
    c_q = 1 - 2 * code_q.astype(np.int64)
    hyp = np.arange(HYPOTHESES)
    chips = np.arange(CODE_CHIPS)[None, :] + (hyp // 2)[:, None]
    parity = np.broadcast_to((hyp % 2)[:, None], chips.shape)
    picked = samples[chips, :, parity, :]
    s_i = picked[..., 0]
    s_q = picked[..., 1]
    sum_i = (s_i * c_i[None, :, None] + s_q * c_q[None, :, None]).sum(axis=1)
    sum_q = (s_q * c_i[None, :, None] - s_i * c_q[None, :, None]).sum(axis=1)
    return sum_i, sum_q


def round_sum(x):
    return np.clip((x + 64) >> 7, -512, 511)


def slot_power(samples, code_i, code_q):
    sum_i, sum_q = correlate(samples, code_i, code_q)
    r_i = round_sum(sum_i)
    r_q = round_sum(sum_q)
    return (r_i * r_i + r_q * r_q).sum(axis=1)


def accumulate(profile, power):
    return np.minimum(profile + power, PROFILE_MAX)


# Cancel-and-search

def search(profile, tail, threshold):
    """Paths (delay, power) of one profile, at most eight."""
    values = np.array(profile, dtype=np.int64)
    tail = np.asarray(tail, dtype=np.int64)
    hyp = np.arange(HYPOTHESES)
    paths = []
    while True:
        peak = int(np.argmax(values))
        power = int(values[peak])
        if power < threshold or power == 0:
            break
        paths.append((peak, power))
        if len(paths) == MAX_PATHS:
            break
        offset = hyp - peak
        inside = (offset >= -128) & (offset <= 127)
        cancel = np.zeros(HYPOTHESES, np.int64)
        cancel[inside] = (power * tail[offset[inside] + 128]) >> 16
        values = np.maximum(values - cancel, 0)
    return paths


# Records

def record(kind, user=0, slots=0, index=0, delay=0, power=0):
    return (kind << 45) | (user << 43) | (slots << 36) | (index << 32) | (delay << 24) | power


def describe(value):
    kind = (value >> 45) & 7
    names = {PATH: "path", SEARCH_END: "end", PROFILE: "profile", CORR_DONE: "corr", OVERRUN: "overrun"}
    return "%s user %d slots %d index %d delay %d power %d" % (
        names.get(kind, "type%d" % kind), (value >> 43) & 3, (value >> 36) & 0x7F,
        (value >> 32) & 0xF, (value >> 24) & 0xFF, value & 0xFFFFFF)


# Registers

class Registers:
    def __init__(self):
        self.ctrl = 0
        self.seg_offset = 0
        self.nc_slots = 4
        self.threshold = 0
        self.code_num = [0] * 4
        self.user_offset = [0] * 4

    def user_enable(self, user):
        return bool((self.ctrl >> user) & 1)

    @property
    def dump_enable(self):
        return bool((self.ctrl >> 4) & 1)

    def write(self, address, value):
        """Stores a write as the register file does. Returns the user whose code setting changed."""
        if address == CTRL:
            self.ctrl = value & 0x1F
        elif address == SEG_OFFSET:
            self.seg_offset = min(value & 0xFFF, 2176)
        elif address == NC_SLOTS:
            self.nc_slots = min(max(value & 0x7F, 1), 64)
        elif address == THRESHOLD:
            self.threshold = value & 0xFFFFFF
        elif 0x0010 <= address <= 0x001F and address % 4 in (0, 1):
            user = (address - 0x0010) // 4
            if address % 4 == 0:
                self.code_num[user] = value & 0xFFFFFF
            else:
                self.user_offset[user] = min(value & 0xFFFF, FRAME_CHIPS - 1)
            return user
        return None


# Scenario

@dataclass
class Slot:
    chips: int
    sof: bool = False
    accept: bool = True
    words: list = None


@dataclass
class Write:
    slot: int
    chip: int
    address: int
    value: int
    done: bool = True


@dataclass
class Section:
    """Slots between two core resets, with the register writes placed after given chips."""
    slots: list
    writes: list = field(default_factory=list)


@dataclass
class Capture:
    code_number: int
    index: int


@dataclass
class Window:
    seg_offset: int
    nc_slots: int
    dump: bool
    threshold: int
    active: set
    slots_seen: int = 0
    profiles: dict = field(default_factory=dict)
    accumulated: dict = field(default_factory=dict)


class AmbiguousScenario(Exception):
    pass


class Generator:
    """One user's live code generator: code number and chip index, and the aligned flag."""

    def __init__(self):
        self.code_number = None
        self.index = None
        self.aligned = False

    def restart(self, code_number):
        self.code_number = code_number
        self.index = 0


class Model:
    """Runs the sections of a scenario and returns the expected records.

    The scenario gives each slot's acceptance, because that follows from the
    engine's timing, which the scenarios make unambiguous by construction.
    """

    def __init__(self, tail=None):
        self.tail = None if tail is None else np.array(tail, np.int64)

    def run_section(self, section, first_slot, segment_source=None):
        """Returns (records, drops, captures). Records are (value, slot tag) pairs.

        `first_slot` is the run's index of the section's first slot, used in
        tags and write positions. `segment_source(slot_index, captures)` gives
        the 384 words of an accepted segment whose slot has none.
        """
        regs = Registers()
        gens = [Generator() for _ in range(4)]
        writes = {}
        for w in section.writes:
            if w.slot is None:
                self._apply(w, regs, gens, None)
            else:
                writes.setdefault((w.slot, w.chip), []).append(w)
        records = []
        drops = 0
        captures = {}
        window = None
        since_sof = None
        pending = None

        for position, slot in enumerate(section.slots):
            slot_index = first_slot + position
            for chip in range(slot.chips):
                # Generators
                aligned_before = [g.aligned for g in gens]
                if chip == 0 and slot.sof:
                    since_sof = 0
                elif since_sof is not None:
                    since_sof += 1
                for user, gen in enumerate(gens):
                    if since_sof is not None and since_sof == regs.user_offset[user]:
                        gen.restart(regs.code_num[user])
                        gen.aligned = True
                    elif gen.index is not None:
                        gen.index += 1
                        if gen.index == FRAME_CHIPS:
                            gen.restart(regs.code_num[user])

                # Window start and settings latch
                if chip == 0:
                    if window is None:
                        active = set()
                        for user in range(4):
                            if regs.user_enable(user):
                                if gens[user].aligned != aligned_before[user]:
                                    raise AmbiguousScenario(
                                        "user %d aligns on the chip that starts a window (slot %d)" % (user, slot_index))
                                if aligned_before[user]:
                                    active.add(user)
                        window = Window(regs.seg_offset, regs.nc_slots, regs.dump_enable, regs.threshold, active)
                    slot_position = window.slots_seen
                    window.slots_seen += 1
                    if slot.chips < window.seg_offset + SEGMENT_CHIPS:
                        raise AmbiguousScenario("slot %d is shorter than its segment" % slot_index)
                    last_of_window = window.slots_seen == window.nc_slots

                # Segment
                if chip == window.seg_offset:
                    if slot.accept:
                        state = {u: Capture(g.code_number, g.index) for u, g in enumerate(gens)
                                 if g.index is not None}
                        captures[slot_index] = state
                        pending = (slot_index, slot, state, slot_position)
                    else:
                        drops += 1
                        pending = None
                        if last_of_window:
                            self._search(window, records)
                if pending is not None and chip == window.seg_offset + SEGMENT_CHIPS - 1:
                    self._correlate(window, pending, records, segment_source)
                    pending = None
                    if last_of_window:
                        self._search(window, records)

                # Writes after this chip
                for w in writes.pop((slot_index, chip), []):
                    self._apply(w, regs, gens, window)
                if chip == slot.chips - 1 and last_of_window:
                    window = None
        if writes:
            raise AmbiguousScenario("writes placed outside the slots: %s" % sorted(writes))
        return records, drops, captures

    def _apply(self, w, regs, gens, window):
        if not w.done:
            return
        if TAIL_BASE <= w.address < TAIL_BASE + 256:
            if self.tail is None:
                self.tail = np.zeros(256, np.int64)
            self.tail[w.address - TAIL_BASE] = w.value & 0xFFFF
            return
        changed = regs.write(w.address, w.value)
        if changed is not None:
            gens[changed].aligned = False
            if window is not None:
                window.active.discard(changed)
                window.profiles.pop(changed, None)
                window.accumulated.pop(changed, None)

    def _correlate(self, window, pending, records, segment_source):
        slot_index, slot, state, slot_position = pending
        words = slot.words
        if words is None and window.active:
            words = segment_source(slot_index, state)
            slot.words = words
        for user in sorted(window.active):
            if user not in state:
                raise AmbiguousScenario("user %d active without a code state" % user)
            capture = state[user]
            code_i, code_q = replay_code(capture.code_number, capture.index)
            power = slot_power(unpack_words(words), code_i, code_q)
            previous = window.profiles.get(user, np.zeros(HYPOTHESES, np.int64))
            window.profiles[user] = accumulate(previous, power)
            window.accumulated[user] = window.accumulated.get(user, 0) + 1
            records.append((record(CORR_DONE, user, slot_position), slot_index + 1))

    def _search(self, window, records):
        for user in sorted(window.active):
            count = window.accumulated.get(user, 0)
            if count == 0:
                records.append((record(SEARCH_END, user, 0, 0), 0))
                continue
            profile = window.profiles[user]
            if window.dump:
                for h in range(HYPOTHESES):
                    records.append((record(PROFILE, user, count, 0, h, int(profile[h])), 0))
            if self.tail is None:
                raise AmbiguousScenario("search before the tail is loaded")
            paths = search(profile, self.tail, window.threshold)
            for n, (delay, power) in enumerate(paths):
                records.append((record(PATH, user, count, n, delay, power), 0))
            clipped = int(np.count_nonzero(profile == PROFILE_MAX))
            records.append((record(SEARCH_END, user, count, len(paths), 0, clipped), 0))
