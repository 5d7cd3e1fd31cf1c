"""Bit-exact reference model of Wattlebird-VFU, written from the interface specification.

Vfu models the whole unit at the ports, in port order and without cycles: ops, sample-port beats and
result beats. VfuTile models one tile at its pins, cycle by cycle, as the tile section of the
specification states its timing. Vectors are 128-bit integers, lane k in bits 16k+15 .. 16k; an
undefined vector or result is None.
"""

from bisect import bisect_right
from functools import lru_cache
from operator import mul

FIRU = 0
FIRD = 1
MOVE = 2
LOADC = 3
SWAP = 4

ENTRIES = 12  # VFU_ENTRIES of this release
TILES = 8
LANES = 8
STORE = 64
COEF_WORDS = 256
NO_WRITEBACK = 15

MASK16 = (1 << 16) - 1
MASK40 = (1 << 40) - 1


class ModelError(Exception):
    """The op stream does something that the specification leaves undefined."""


class UndefinedRead(ModelError):
    """An op reads the target of one of its own loads while that load is landing."""


class UndefinedWrite(ModelError):
    """A load and the write-back of one op race for one entry, with an outcome that differs by tile."""


class Deadlock(ModelError):
    """Ops or sample beats wait for each other and can never proceed."""


def signed16(value):
    value &= MASK16
    return value - (1 << 16) if value & 0x8000 else value


def wrap40(value):
    value &= MASK40
    return value - (1 << 40) if value >> 39 else value


def pack(lanes):
    """Eight signed 16-bit lanes to a 128-bit vector (lane 0 in the low bits)."""
    if lanes is None:
        return None
    value = 0
    for lane, sample in enumerate(lanes):
        value |= (sample & MASK16) << (16 * lane)
    return value


@lru_cache(maxsize=1 << 16)
def _lanes(vector):
    return tuple(((vector >> (16 * lane)) & MASK16) - ((vector >> (16 * lane + 15)) & 1) * 65536 for lane in range(LANES))


def unpack(vector):
    """A 128-bit vector to a list of eight signed 16-bit lanes."""
    if vector is None:
        return None
    return list(_lanes(vector))


def convert(acc, shift):
    """Arithmetic shift right with rounding half up, then saturation to 16 bits."""
    half = 1 << (shift - 1) if shift else 0
    value = (acc + half) >> shift
    return max(-32768, min(32767, value))


def encode_fir(direction, taps, cbase, base, clear, drain, shift=0, lcount=0, lentry=0, lvec=0, wb=NO_WRITEBACK):
    """Op word of a FIRU (direction FIRU) or FIRD (direction FIRD) op; taps is T (1 .. 256)."""
    word = direction << 45
    word |= (taps - 1) << 37
    word |= (cbase & 0xFF) << 29
    word |= base << 25
    word |= int(clear) << 24
    word |= int(drain) << 23
    word |= shift << 18
    word |= lcount << 14
    word |= lentry << 10
    word |= lvec << 4
    word |= wb
    return word


def encode_move(entry):
    return (MOVE << 45) | (entry << 25)


def encode_loadc(first, count):
    """LOADC of count words (1 .. 256) from address first."""
    return (LOADC << 45) | ((count - 1) << 37) | ((first & 0xFF) << 29)


def encode_swap():
    return SWAP << 45


def decode(word):
    """Fields of an op word as a dict."""
    return {
        "opcode": (word >> 45) & 0x7,
        "taps": ((word >> 37) & 0xFF) + 1,
        "cbase": (word >> 29) & 0xFF,
        "base": (word >> 25) & 0xF,
        "clear": (word >> 24) & 1,
        "drain": (word >> 23) & 1,
        "shift": (word >> 18) & 0x1F,
        "lcount": (word >> 14) & 0xF,
        "lentry": (word >> 10) & 0xF,
        "lvec": (word >> 4) & 0x3F,
        "wb": word & 0xF,
    }


def pairs_of(direction, taps, base, entries):
    """Register pairs of a FIR op in the order it reads them: (entry A, entry B, coefficient offset, taps)."""
    count = (taps + 7) // 8
    partial = taps - 8 * (count - 1)
    result = []
    for k in range(count):
        if direction == FIRU:
            first = (base + k) % entries
            offset = 8 * k
            length = 8 if k < count - 1 else partial
        else:
            first = (base - k) % entries
            offset = 8 * (count - 1 - k)
            length = partial if k == 0 else 8
        result.append((first, (first + 1) % entries, offset, length))
    return result


def tap_order(direction, taps):
    """(pair index, offset, coefficient offset) of each tap in the order the tile runs them."""
    count = (taps + 7) // 8
    partial = taps - 8 * (count - 1)
    order = []
    for k in range(count):
        if direction == FIRU:
            length = 8 if k < count - 1 else partial
            word = 8 * k
        else:
            length = partial if k == 0 else 8
            word = 8 * (count - 1 - k)
        for offset in range(length):
            order.append((k, offset, word + offset))
    return order


def illegal(word, entries):
    fields = decode(word)
    opcode = fields["opcode"]
    if opcode > SWAP:
        return True
    if opcode in (FIRU, FIRD):
        if fields["base"] >= entries or fields["lcount"] >= entries:
            return True
        if fields["lcount"] and fields["lentry"] >= entries:
            return True
        if entries <= fields["wb"] < NO_WRITEBACK:
            return True
    if opcode == MOVE and fields["base"] >= entries:
        return True
    return False


def _pair_sum(acc, coefs, first, second, length):
    if acc is None:
        return None
    if None in coefs or first is None or (length > 1 and second is None):
        return None
    elements = _lanes(first) + (_lanes(second) if second is not None else (0,) * LANES)
    return [acc[lane] + sum(map(mul, coefs, elements[lane:lane + length])) for lane in range(LANES)]


def _drained(acc, shift):
    if acc is None:
        return None
    return pack([convert(wrap40(value), shift) for value in acc])


class Vfu:
    """The whole unit at its ports, in port order.

    op(word) and sample(tag, data) offer a beat at the op port or the sample port (tag 0 .. 7 a sample
    vector of that tile, 8 a coefficient word, 9 .. 15 illegal). Ops run in order as soon as what they
    wait for has arrived. results() returns and forgets the result beats so far as (tag, data) pairs,
    data None where the specification leaves it undefined. reset() is a core reset. waiting() tells
    how many ops and sample beats are still held; finish() raises Deadlock if any are.
    """

    def __init__(self, entries=ENTRIES):
        self.entries = entries
        self.coef = [[None] * COEF_WORDS for _ in range(TILES)]
        self.errors = 0
        self._power_up()

    def _power_up(self):
        self.regs = [[None] * self.entries for _ in range(TILES)]
        self.acc = [None] * TILES
        self.store = [[] for _ in range(TILES)]
        self.window = 0
        self.ops_accepted = 0
        self.beats_taken = 0
        self._ops = []
        self._port = []
        self._results = []
        self._loadc_address = 0
        self._loadc_left = 0

    def reset(self):
        self._power_up()
        self.errors = 0

    def op(self, word):
        self.ops_accepted += 1
        self._ops.append(word)
        self._advance()

    def sample(self, tag, data):
        self._port.append((tag, data))
        self._advance()

    def results(self):
        beats = self._results
        self._results = []
        self.beats_taken += len(beats)
        return beats

    def waiting(self):
        return len(self._ops), len(self._port)

    def finish(self):
        if self._ops or self._port:
            raise Deadlock(f"{len(self._ops)} ops and {len(self._port)} sample beats wait")

    def _count_error(self):
        self.errors = min(255, self.errors + 1)

    def _advance(self):
        while self._take_beat() | self._run_op():
            pass

    def _take_beat(self):
        if not self._port:
            return False
        tag, data = self._port[0]
        if tag < TILES:
            if len(self.store[tag]) >= self.window + STORE:
                return False
            self.store[tag].append(data)
        elif tag == TILES:
            if not self._loadc_left:
                return False
            for tile in range(TILES):
                self.coef[tile][self._loadc_address] = signed16(data >> (16 * tile))
            self._loadc_address = (self._loadc_address + 1) % COEF_WORDS
            self._loadc_left -= 1
        else:
            self._count_error()
        self._port.pop(0)
        return True

    def _run_op(self):
        if not self._ops or self._loadc_left:
            return False
        word = self._ops[0]
        fields = decode(word)
        opcode = fields["opcode"]
        if illegal(word, self.entries):
            self._count_error()
        elif opcode in (FIRU, FIRD):
            vectors = self._load_vectors(fields)
            if vectors is None:
                return False
            self._fir(fields, vectors)
        elif opcode == MOVE:
            for tile in range(TILES):
                self._results.append((tile, self.regs[tile][fields["base"]]))
        elif opcode == LOADC:
            self._loadc_address = fields["cbase"]
            self._loadc_left = fields["taps"]
        elif opcode == SWAP:
            self.window += STORE // 2
        self._ops.pop(0)
        return True

    def _load_vectors(self, fields):
        step = 1 if fields["opcode"] == FIRU else -1
        numbers = []
        for index in range(fields["lcount"]):
            position = (fields["lvec"] + step * index) % STORE
            number = self.window + (position - self.window) % STORE
            for tile in range(TILES):
                if number >= len(self.store[tile]):
                    return None
            numbers.append(number)
        return numbers

    def _fir(self, fields, vectors):
        entries = self.entries
        direction = fields["opcode"]
        taps = fields["taps"]
        step = 1 if direction == FIRU else -1
        pairs = pairs_of(direction, taps, fields["base"], entries)
        partial = taps - 8 * (len(pairs) - 1)
        targets = [(fields["lentry"] + step * index) % entries for index in range(len(vectors))]
        writeback = fields["wb"] if fields["drain"] and fields["wb"] < entries else None

        # a load racing its own op's write-back into one entry
        for index, target in enumerate(targets):
            if target == writeback and 2 + 8 * index < taps < 10 + 8 * index:
                raise UndefinedWrite(f"load {index} and the write-back of a {taps}-tap op both write entry {target}")

        for tile in range(TILES):
            regs = self.regs[tile]
            coef = self.coef[tile]
            acc = [0] * LANES if fields["clear"] else self.acc[tile]
            landed = 0
            for k, (first, second, offset, length) in enumerate(pairs):
                while landed < len(vectors) and landed <= k - 2:
                    regs[targets[landed]] = self.store[tile][vectors[landed]]
                    landed += 1
                if k >= 1 and k - 1 < len(vectors) and targets[k - 1] in (first, second):
                    raise UndefinedRead(f"pair {k} reads entry {targets[k - 1]}, the target of load {k - 1}")
                if direction == FIRD and partial < 8 and 2 <= k and k - 2 < len(vectors) and targets[k - 2] in (first, second):
                    raise UndefinedRead(
                        f"pair {k} of a FIRD op with a partial first pair reads entry {targets[k - 2]}, "
                        f"which load {k - 2} reaches in some tiles only during that pair")
                words = [coef[(fields["cbase"] + offset + o) % COEF_WORDS] for o in range(length)]
                acc = _pair_sum(acc, words, regs[first], regs[second], length)
            while landed < len(vectors):
                if targets[landed] != writeback or taps <= 2 + 8 * landed:
                    regs[targets[landed]] = self.store[tile][vectors[landed]]
                landed += 1
            self.acc[tile] = None if acc is None else [wrap40(value) for value in acc]
            if fields["drain"]:
                data = _drained(self.acc[tile], fields["shift"])
                self._results.append((tile, data))
                if writeback is not None:
                    if not any(target == writeback and taps <= 2 + 8 * index for index, target in enumerate(targets)):
                        regs[writeback] = data


class VfuTile:
    """One tile at its pins, cycle by cycle (cycle 0 is any chosen start).

    op(cycle, word, coefs) puts an op at the pins, with the coefficients that the pins carry in cycles
    cycle + 1 + j (tap order of the tile); load(cycle, entry, data) a load beat; reset(cycle, length)
    holds rst_n low for length cycles from cycle. Events are given in time order. run() returns the
    results as (cycle, data, op cycle, taps) with taps 0 for a MOVE, and raises ModelError when an op
    is offered before the tile can take it, when two results meet, or when a result is undefined.
    """

    def __init__(self, entries=ENTRIES):
        self.entries = entries
        self._ops = []
        self._writes = [[] for _ in range(entries)]
        self._resets = []
        self._ready = 0
        self._last = -1

    def _order(self, cycle):
        if cycle < self._last:
            raise ModelError(f"event at cycle {cycle} after one at cycle {self._last}")
        self._last = cycle

    def op(self, cycle, word, coefs=()):
        self._order(cycle)
        opcode = (word >> 45) & 0x7
        if opcode not in (FIRU, FIRD, MOVE):
            return
        if cycle < self._ready:
            raise ModelError(f"op at cycle {cycle} before the tile takes one at {self._ready}")
        fields = decode(word)
        if opcode == MOVE:
            self._ready = cycle + 1
        else:
            if len(coefs) != fields["taps"]:
                raise ModelError(f"op at cycle {cycle} has {len(coefs)} coefficients for {fields['taps']} taps")
            self._ready = cycle + fields["taps"]
        self._ops.append((cycle, fields, list(coefs)))

    def load(self, cycle, entry, data):
        self._order(cycle)
        self._write(cycle, 0, entry, data)

    def reset(self, cycle, length):
        self._order(cycle)
        self._resets.append((cycle, cycle + length))
        for entry in range(self.entries):
            self._write(cycle, 2, entry, None)
        self._ready = cycle + length
        self._last = cycle + length

    def _write(self, cycle, priority, entry, data):
        writes = self._writes[entry]
        writes.append((cycle, priority, data))
        writes.sort(key=lambda item: (item[0], item[1]))

    def _read(self, entry, cycle):
        # a read in cycle c sees writes made up to cycle c - 1; write-back wins over a load in one cycle
        writes = self._writes[entry]
        index = bisect_right(writes, (cycle - 1, 3)) - 1
        return writes[index][2] if index >= 0 else None

    def _cut(self, start, cycle):
        for low, high in self._resets:
            if start < low + 1 <= cycle:
                return True
        return False

    def run(self):
        results = []
        acc = None
        previous = -1
        ops = sorted(self._ops, key=lambda item: item[0])
        for cycle, fields, coefs in ops:
            if any(previous <= low < cycle for low, _ in self._resets):
                acc = None
            previous = cycle
            if fields["opcode"] == MOVE:
                done = cycle + 4
                if not self._cut(cycle, done):
                    results.append((done, self._read(fields["base"], cycle + 2), cycle, 0))
                continue
            if fields["clear"]:
                acc = [0] * LANES
            order = tap_order(fields["opcode"], fields["taps"])
            pairs = pairs_of(fields["opcode"], fields["taps"], fields["base"], self.entries)
            for tap, (k, offset, _) in enumerate(order):
                if acc is None:
                    break
                first, second, _, _ = pairs[k]
                read = cycle + 2 + tap
                a_value = self._read(first, read)
                b_value = self._read(second, read)
                if a_value is None or (offset > 0 and b_value is None):
                    acc = None
                    break
                elements = unpack(a_value) + (unpack(b_value) if b_value is not None else [0] * LANES)
                acc = [acc[lane] + coefs[tap] * elements[offset + lane] for lane in range(LANES)]
            if acc is not None:
                acc = [wrap40(value) for value in acc]
            cut_taps = self._cut(cycle, cycle + fields["taps"] + 4)
            if cut_taps:
                acc = None
            if fields["drain"]:
                done = cycle + fields["taps"] + 7
                if self._cut(cycle, done):
                    continue
                data = _drained(acc, fields["shift"])
                results.append((done, data, cycle, fields["taps"]))
                if fields["wb"] < self.entries:
                    self._write(done, 1, fields["wb"], data)
        results.sort(key=lambda item: item[0])
        for before, after in zip(results, results[1:]):
            if before[0] == after[0]:
                raise ModelError(f"two results in cycle {after[0]}")
        for done, data, start, taps in results:
            if data is None:
                raise ModelError(f"result in cycle {done} of the op at {start} is undefined")
        return results
