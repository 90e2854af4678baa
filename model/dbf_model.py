"""Bit-exact cycle model of MILONGA-DBF at the subsystem's ports."""

from typing import NamedTuple

LATENCY = 25
SWAP_TAIL = 24
BROADCAST_DELAY = 5

FRAME_LENGTH = 8
TILES = 4
ELEMENTS = TILES * FRAME_LENGTH
HISTORY_DEPTH = 64
DELAY_LIMIT = 60
FRACTION_BITS = 12
MU_MAX = (1 << FRACTION_BITS) - 1
INDEX_MODULUS = 1 << 16
PHASE_MAX = (1 << 33) - 1
BEAM_MIN = -(1 << 23)
BEAM_MAX = (1 << 23) - 1

OPCODE_OFFSET = 1
OPCODE_WEIGHT = 2
OPCODE_RATIO = 3
OPCODE_COMMIT = 4
TWO_WORD_OPCODES = (OPCODE_OFFSET, OPCODE_WEIGHT, OPCODE_RATIO)


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def mu_factors(mu):
    g1 = ((64 * mu + 3) * 174763) >> 20
    g2 = (mu * mu + 64) >> 7
    g3 = (((mu * mu * mu + 786432) >> 19) * 174763) >> 19
    return g1, g2, g3


MU_TABLE = tuple(mu_factors(mu) for mu in range(MU_MAX + 1))


def interpolate(window, mu, order=3):
    x0 = window[0]
    x1 = window[1]
    x2 = window[2]
    g1, g2, g3 = MU_TABLE[mu]
    if order == 3:
        x3 = window[3]
        h1 = -11 * x0 + 18 * x1 - 9 * x2 + 2 * x3
        h2 = 2 * x0 - 5 * x1 + 4 * x2 - x3
        h3 = -x0 + 3 * x1 - 3 * x2 + x3
    elif order == 2:
        h1 = -9 * x0 + 12 * x1 - 3 * x2
        h2 = x0 - 2 * x1 + x2
        h3 = 0
    else:
        raise ValueError("order must be 2 or 3")
    total = (x0 << 18) + h1 * g1 + h2 * g2 + h3 * g3
    return (total + (1 << 16)) >> 17


def delay_split(p12, offset):
    delay = p12 + offset
    integer = delay >> FRACTION_BITS
    if integer > DELAY_LIMIT:
        return DELAY_LIMIT, MU_MAX
    return integer, delay & MU_MAX


def beam_round(total):
    return min(max((total + 64) >> 7, BEAM_MIN), BEAM_MAX)


# memory self-test

BIST_WORD_MASK = (1 << 64) - 1
BIST_LOWER_MASK = (1 << 32) - 1
BIST_UPPER_MASK = BIST_LOWER_MASK << 32
BIST_BACKGROUNDS = ("solid", "checkerboard")

# edges from the last operation to mbist_done: command and return stages, then the margin
BIST_STAGES = 11
BIST_MARGIN = 8

# An operation is (kind, mask halves, data halves), each pair given as (upper, lower). Data 0 is the
# background and 1 its inverse: the value on the data pins for a write, the expected word for a read.
WRITE_0 = ("write", (1, 1), (0, 0))
WRITE_1 = ("write", (1, 1), (1, 1))
READ_0 = ("read", None, (0, 0))
READ_1 = ("read", None, (1, 1))

MARCH_C_MINUS = (
    ("w0", "up", (WRITE_0,)),
    ("r0 w1 up", "up", (READ_0, WRITE_1)),
    ("r1 w0 up", "up", (READ_1, WRITE_0)),
    ("r0 w1 down", "down", (READ_0, WRITE_1)),
    ("r1 w0 down", "down", (READ_1, WRITE_0)),
    ("r0", "up", (READ_0,)),
)

# A half write drives the inverse on all 64 data pins, so the disabled half must hold against it
MASK_PASS = (
    ("lower half", "up", (("write", (0, 1), (1, 1)), ("read", None, (0, 1)), ("write", (0, 1), (0, 0)))),
    ("upper half", "up", (("write", (1, 0), (1, 1)), ("read", None, (1, 0)))),
)

BIST_ELEMENTS = MARCH_C_MINUS + MASK_PASS


class BistOperation(NamedTuple):
    background: str
    element: str
    kind: str
    address: int
    mask: int
    word: int


def bist_background(background, address):
    if background == "solid":
        return 0
    return 0xAAAAAAAAAAAAAAAA if address & 1 else 0x5555555555555555


def half_bits(halves):
    upper, lower = halves
    return (BIST_UPPER_MASK if upper else 0) | (BIST_LOWER_MASK if lower else 0)


def bist_sequence(elements=BIST_ELEMENTS):
    """Every operation of one self-test in issue order, one an edge, on all macros alike."""
    sequence = []
    for background in BIST_BACKGROUNDS:
        for name, direction, operations in elements:
            addresses = range(HISTORY_DEPTH) if direction == "up" else range(HISTORY_DEPTH - 1, -1, -1)
            for address in addresses:
                for kind, mask_halves, data_halves in operations:
                    mask = BIST_WORD_MASK if kind == "read" else half_bits(mask_halves)
                    word = bist_background(background, address) ^ half_bits(data_halves)
                    sequence.append(BistOperation(background, name, kind, address, mask, word))
    return sequence


def bist_done_edge(start, elements=BIST_ELEMENTS):
    """First edge that sees mbist_done high after a start accepted at edge start."""
    return start + len(bist_sequence(elements)) + BIST_STAGES + BIST_MARGIN


BIST_LENGTH = bist_done_edge(0)


def bist_run(macro, sequence=None):
    """Apply the self-test to a word model with write(address, data, mask) and read(address).

    Returns the failing reads as (index, operation, word read)."""
    failures = []
    for index, operation in enumerate(bist_sequence() if sequence is None else sequence):
        if operation.kind == "write":
            macro.write(operation.address, operation.word, operation.mask)
        else:
            value = macro.read(operation.address)
            if value != operation.word:
                failures.append((index, operation, value))
    return failures


class FrameRule:
    """Frame opening and slot tracking on one element port."""

    def __init__(self):
        self.opening = None

    def reset(self):
        self.opening = None

    def step(self, edge, accepted, tag):
        """Return (opened, slot, slot has its tag), or None outside a frame."""
        if self.opening is not None and edge - self.opening >= FRAME_LENGTH:
            self.opening = None
        opened = False
        if self.opening is None:
            if not (accepted and tag == 0):
                return None
            self.opening = edge
            opened = True
        slot = edge - self.opening
        return opened, slot, accepted and tag == slot


class Tile:
    def __init__(self, order):
        self.order = order
        self.frames = FrameRule()
        self.history_i = [[0] * HISTORY_DEPTH for _ in range(FRAME_LENGTH)]
        self.history_q = [[0] * HISTORY_DEPTH for _ in range(FRAME_LENGTH)]
        self.reset()

    def reset(self):
        self.frames.reset()
        self.offsets = [[0] * FRAME_LENGTH, [0] * FRAME_LENGTH]
        self.fill = 0
        self.previous_index = None
        self.index = 0
        self.p12 = 0
        self.bank = 0
        self.bad = False

    def step(self, edge, accepted, tag, sample, phase):
        """Return the lane output (opening, slot, bad, bank, y_i, y_q), or None."""
        event = self.frames.step(edge, accepted, tag)
        if event is None:
            return None
        opened, slot, matched = event

        # adopt the broadcast and update the fill
        if opened:
            index, p12, bank = phase
            if self.previous_index is not None and index == (self.previous_index + 1) % HISTORY_DEPTH:
                self.fill = min(self.fill + 1, HISTORY_DEPTH)
            else:
                self.fill = 1
            self.previous_index = index
            self.index = index
            self.p12 = p12
            self.bank = bank
            self.bad = False

        # history write, zero for a slot without its tag
        if matched:
            sample_i, sample_q = sample
        else:
            sample_i, sample_q = 0, 0
            self.bad = True
        history_i = self.history_i[slot]
        history_q = self.history_q[slot]
        history_i[self.index] = sample_i
        history_q[self.index] = sample_q

        # window read after the write
        integer, mu = delay_split(self.p12, self.offsets[self.bank][slot])
        window_i = [0, 0, 0, 0]
        window_q = [0, 0, 0, 0]
        for j in range(4):
            if integer + j < self.fill:
                address = (self.index - integer - j) % HISTORY_DEPTH
                window_i[j] = history_i[address]
                window_q[j] = history_q[address]
        y_i = interpolate(window_i, mu, self.order)
        y_q = interpolate(window_q, mu, self.order)
        return self.frames.opening, slot, self.bad, self.bank, y_i, y_q


class WeightSum:
    def __init__(self):
        self.reset()

    def reset(self):
        self.weights = [[(0, 0)] * ELEMENTS, [(0, 0)] * ELEMENTS]
        self.frame = None

    def step(self, lanes):
        """Return (opening, S_I, S_Q) when lane 0 closes a good frame, else None."""
        lead = lanes[0]
        if lead is None:
            self.frame = None
            return None
        opening, slot, _, bank, _, _ = lead
        if slot == 0:
            self.frame = {"opening": opening, "bank": bank, "good": True, "sum_i": 0, "sum_q": 0}
        frame = self.frame
        if frame is None:
            return None

        # lane agreement and bad marks
        for lane in lanes:
            if lane is None or lane[1] != slot or lane[3] != bank or lane[2]:
                frame["good"] = False

        # complex weight and sum
        if frame["good"]:
            weights = self.weights[bank]
            for tile, lane in enumerate(lanes):
                weight_i, weight_q = weights[tile * FRAME_LENGTH + slot]
                y_i = lane[4]
                y_q = lane[5]
                frame["sum_i"] += y_i * weight_i - y_q * weight_q
                frame["sum_q"] += y_i * weight_q + y_q * weight_i

        if slot != FRAME_LENGTH - 1:
            return None
        self.frame = None
        if not frame["good"]:
            return None
        return frame["opening"], frame["sum_i"], frame["sum_q"]


class Top:
    def __init__(self):
        self.frames = FrameRule()
        self.reset()

    def reset(self):
        self.frames.reset()
        self.index = INDEX_MODULUS - 1
        self.opened = False
        self.phase = 0
        self.phase_next = 0
        self.live = 0
        self.ratio = [0, 0]
        self.scheduled = None
        self.swap = None
        self.held = None
        self.decoder = "drop"
        self.header = 0

    def open_frame(self, edge):
        """Number the new frame and return its broadcast (index, P12, bank) for the next one."""
        self.index = (self.index + 1) % INDEX_MODULUS
        self.opened = True
        swap = self.swap
        if swap is not None and swap["frame"] == self.index:
            swap["opening"] = edge
            self.live = swap["bank"]

        # phase of the next frame
        self.phase = self.phase_next
        self.phase_next = min(max(self.phase + self.ratio[self.live], 0), PHASE_MAX)

        # swap starts one frame ahead
        next_index = (self.index + 1) % INDEX_MODULUS
        next_bank = self.live
        if self.scheduled == next_index:
            self.swap = {"frame": next_index, "bank": self.live ^ 1, "opening": None}
            self.scheduled = None
            next_bank = self.live ^ 1
        return next_index % HISTORY_DEPTH, self.phase_next >> 16, next_bank

    def commit(self, target):
        if self.swap is not None:
            self.held = target
            return
        distance = (target - self.index) % INDEX_MODULUS
        if 2 <= distance < 1 << 15:
            self.scheduled = target
        else:
            self.scheduled = (self.index + 2) % INDEX_MODULUS

    def swap_ends(self, edge):
        swap = self.swap
        return swap is not None and swap["opening"] is not None and edge > swap["opening"] + SWAP_TAIL


class Subsystem:
    def __init__(self, order=3):
        if order not in (2, 3):
            raise ValueError("order must be 2 or 3")
        self.order = order
        self.edge = 0
        # The state before the first call is unknown, so edges 0 and 1 count as in reset.
        self.reset_line = [0, 0]
        self.top = Top()
        self.tiles = [Tile(order) for _ in range(TILES)]
        self.wsum = WeightSum()
        self.clear()

    def clear(self):
        self.top.reset()
        for tile in self.tiles:
            tile.reset()
        self.wsum.reset()
        self.broadcasts = []
        self.phase_stored = (0, 0, 0)
        self.outputs = {}
        self.mbist_running = False
        self.mbist_done_edge = None
        self.beam_stop = None

    @property
    def frame_index(self):
        if not self.top.opened:
            return None
        return self.top.index

    def step(self, rst_n=1, mbist_start=0, cfg_valid=0, cfg_last=0, cfg_data=0,
             valid=None, tid=None, data=None):
        edge = self.edge
        self.edge += 1
        valid = valid or [0] * TILES
        tid = tid or [0] * TILES
        data = data or [0] * TILES

        # beam sample taken at this edge
        beam = self.outputs.pop(edge, None)
        if beam is not None and self.beam_stop is not None and edge > self.beam_stop:
            beam = None

        # reset registered twice
        in_reset = not self.reset_line[0]
        self.reset_line = [self.reset_line[1], 1 if rst_n else 0]
        if in_reset:
            self.clear()
            return beam

        if mbist_start and not self.mbist_running:
            self.mbist_running = True
            self.mbist_done_edge = bist_done_edge(edge)
            self.beam_stop = edge + 2

        # broadcast arrivals
        while self.broadcasts and self.broadcasts[0][0] <= edge:
            self.phase_stored = self.broadcasts.pop(0)[1]

        # top frame on port 0
        top = self.top
        opening = top.frames.step(edge, bool(valid[0]), tid[0] & 7)
        if opening is not None and opening[0]:
            values = top.open_frame(edge)
            self.broadcasts.append((edge + BROADCAST_DELAY, values))

        # tiles and weight-and-sum
        lanes = []
        for k, tile in enumerate(self.tiles):
            word = data[k]
            sample = (signed(word, 16), signed(word >> 16, 16))
            lanes.append(tile.step(edge, bool(valid[k]), tid[k] & 7, sample, self.phase_stored))
        result = self.wsum.step(lanes)
        if result is not None:
            start, sum_i, sum_q = result
            beam_i = beam_round(sum_i)
            beam_q = beam_round(sum_q)
            tdata = ((beam_q & 0xFFFFFF) << 24) | (beam_i & 0xFFFFFF)
            self.outputs[start + LATENCY] = {"beam_i": beam_i, "beam_q": beam_q, "tdata": tdata, "start": start}

        # end of swap, copy ahead of this edge's writes
        if top.swap_ends(edge):
            self.copy_live()
            top.swap = None
            if top.held is not None:
                held = top.held
                top.held = None
                top.commit(held)

        if cfg_valid:
            self.decode(cfg_data & 0xFFFFFFFF, bool(cfg_last))
        return beam

    def copy_live(self):
        live = self.top.live
        inactive = live ^ 1
        self.top.ratio[inactive] = self.top.ratio[live]
        for tile in self.tiles:
            tile.offsets[inactive] = list(tile.offsets[live])
        self.wsum.weights[inactive] = list(self.wsum.weights[live])

    def decode(self, word, last):
        top = self.top
        if top.decoder == "drop":
            if last:
                top.decoder = "header"
            return

        if top.decoder == "header":
            opcode = word >> 28
            if opcode in TWO_WORD_OPCODES:
                if not last:
                    top.header = word
                    top.decoder = "payload"
            elif opcode == OPCODE_COMMIT:
                if last:
                    top.commit(word & 0xFFFF)
                else:
                    top.decoder = "drop"
            elif not last:
                top.decoder = "drop"
            return

        # payload word
        if not last:
            top.decoder = "drop"
            return
        top.decoder = "header"
        self.write(top.header, word)

    def write(self, header, payload):
        top = self.top
        if top.swap is not None:
            return
        inactive = top.live ^ 1
        opcode = header >> 28
        element = header & 0x1F
        if opcode == OPCODE_OFFSET:
            tile = self.tiles[element // FRAME_LENGTH]
            tile.offsets[inactive][element % FRAME_LENGTH] = payload & 0x1FFFF
        elif opcode == OPCODE_WEIGHT:
            weight = (signed(payload, 10), signed(payload >> 16, 10))
            self.wsum.weights[inactive][element] = weight
        else:
            top.ratio[inactive] = signed(payload, 32)
