"""Op stream for a filter, as the interface specification's section "Op stream for a filter" describes it.

stream(taps, outputs) gives the ops of one filter (one channel per tile) as a list of Op, preload
first. issue(ops) times a stream under the holds of the top's issue and returns the cycle of each op;
rate(taps) gives the steady-state MACs per cycle that the stream reaches. Run as a script, it checks
every T from 1 to 256 against the model and prints the rates.
"""

import argparse
import itertools
import random
import sys
from bisect import bisect_left
from dataclasses import dataclass, field
from functools import lru_cache
from operator import mul
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import vfu_model as model  # noqa: E402

ENTRIES = model.ENTRIES


@dataclass
class Op:
    word: int
    output: int = -1
    vectors: list = field(default_factory=list)

    @property
    def fields(self):
        return model.decode(self.word)

    @property
    def opcode(self):
        return (self.word >> 45) & 0x7

    @property
    def taps(self):
        return self.fields["taps"]


def _ceil8(value):
    return (value + 7) // 8


def vectors_per_output(taps):
    return _ceil8(taps + 7)


def _preload(entries, cbase):
    # vectors 0 .. E-1 into entries 0 .. E-1; the second op reads entry E-1 and entry 0, both settled
    first = Op(model.encode_fir(model.FIRU, 1, cbase, 0, True, False, lcount=entries - 1, lentry=0, lvec=0),
               vectors=list(range(entries - 1)))
    second = Op(model.encode_fir(model.FIRU, 1, cbase, entries - 1, True, False, lcount=1, lentry=entries - 1,
                                 lvec=entries - 1), vectors=[entries - 1])
    return [first, second]


def _single(taps, outputs, entries, cbase, shift):
    ops = _preload(entries, cbase)
    for m in range(outputs):
        vector = m + entries
        word = model.encode_fir(model.FIRU, taps, cbase, m % entries, True, True, shift,
                                lcount=1, lentry=vector % entries, lvec=vector % model.STORE)
        ops.append(Op(word, m, [vector]))
    return ops


@dataclass
class _Skeleton:
    output: int
    direction: int
    pairs: list
    taps: int
    first: int = 0
    last: bool = False


def _skeletons(taps, outputs, up, down):
    count = _ceil8(taps)
    partial = taps - 8 * (count - 1)
    result = []
    for m in range(outputs):
        parts = up if m % 2 == 0 else down
        if m % 2 == 0:
            pairs = list(range(count))
        else:
            pairs = list(range(count - 1, -1, -1))
        start = 0
        for size in parts:
            chunk = pairs[start:start + size]
            start += size
            length = 8 * size - (8 - partial if count - 1 in chunk else 0)
            result.append(_Skeleton(m, model.FIRU if m % 2 == 0 else model.FIRD, chunk, length))
        result[-1].last = True
    return result


def _pair_needs(taps, skeleton, pair):
    count = _ceil8(taps)
    length = taps - 8 * (count - 1) if pair == count - 1 else 8
    first = skeleton.output + pair
    return first, first + 1, length > 1


def _chain(taps, outputs, entries, cbase, shift, up, down):
    skeletons = _skeletons(taps, outputs, up, down)

    # pair positions and the vectors each needs, in the order they run
    positions = []
    for skeleton in skeletons:
        skeleton.first = len(positions)
        for pair in skeleton.pairs:
            positions.append(_pair_needs(taps, skeleton, pair))

    # loads that the stream needs, in order of first need, with the last need of the entry's old vector
    resident = list(range(entries))
    needs = []
    last_need = {}
    reads = [[] for _ in range(entries)]
    for position, (first, second, uses_second) in enumerate(positions):
        reads[first % entries].append(position)
        reads[second % entries].append(position)
        wanted = [first, second] if uses_second else [first]
        for vector in wanted:
            entry = vector % entries
            if resident[entry] != vector:
                needs.append((vector, position, last_need.get(entry, -1)))
                resident[entry] = vector
            last_need[entry] = position

    start = [0]
    for skeleton in skeletons:
        start.append(start[-1] + skeleton.taps)

    def reads_between(entry, low, high):
        index = bisect_left(reads[entry], low)
        return index < len(reads[entry]) and reads[entry][index] <= high

    # each op takes, in its own direction, the next needed vectors whose entries its pairs have freed, and stops
    # before a load that a later op would have to wait for; None means this split of the outputs cannot work
    ops = _preload(entries, cbase)
    queue = needs
    head = 0
    for index, skeleton in enumerate(skeletons):
        step = 1 if skeleton.direction == model.FIRU else -1
        pair_count = len(skeleton.pairs)
        end = skeleton.first + pair_count
        guard = 2 if skeleton.direction == model.FIRD and skeleton.taps % 8 else 1
        run = []
        while head < len(queue) and len(run) < entries - 1 and 8 * (len(run) + 1) <= skeleton.taps:
            vector, first_need, free_after = queue[head]
            load = len(run)
            if run and vector != run[-1] + step:
                break
            entry = vector % entries
            if load < pair_count:
                land = skeleton.first + load
                if land < free_after:
                    break
                if first_need <= land + guard:
                    return None
                if reads_between(entry, land + 1, min(land + guard, end - 1)):
                    break
            else:
                if end - 1 < free_after:
                    break
                if first_need < end:
                    return None

            # a later op that reads the entry before the load-in-flight countdown ends would be held
            held = False
            for later in range(index + 1, len(skeletons)):
                if start[later] - start[index] >= 16 + 8 * load:
                    break
                other = skeletons[later]
                if reads_between(entry, other.first, other.first + len(other.pairs) - 1):
                    held = True
                    break
            if held:
                break
            run.append(vector)
            head += 1

        first_vector = skeleton.output + skeleton.pairs[0]
        word = model.encode_fir(
            skeleton.direction, skeleton.taps, cbase + 8 * min(skeleton.pairs), first_vector % entries,
            _opens(skeletons, index), skeleton.last, shift, lcount=len(run),
            lentry=run[0] % entries if run else 0, lvec=run[0] % model.STORE if run else 0)
        ops.append(Op(word, skeleton.output, run))
    if head < len(queue) and queue[head][1] < len(positions):
        return None
    return ops


def _opens(skeletons, index):
    return index == 0 or skeletons[index - 1].last


def _compositions(total, parts, largest):
    if parts == 1:
        if 1 <= total <= largest:
            yield (total,)
        return
    for size in range(min(largest, total - parts + 1), 0, -1):
        for rest in _compositions(total - size, parts - 1, largest):
            yield (size,) + rest


def _candidates(pairs, largest):
    fewest = -(-pairs // largest)
    ups = list(_compositions(pairs, fewest, largest))
    for up in ups:
        yield up, tuple(reversed(up))
    for up, down in itertools.product(ups, ups):
        if down != tuple(reversed(up)):
            yield up, down
    for up in _compositions(pairs, fewest + 1, largest):
        yield up, tuple(reversed(up))


def symbolic_check(ops, entries=ENTRIES, cbase=0):
    """Replays a stream with vector numbers in place of data; True when every pair reads what its output needs."""
    regs = [None] * entries
    for op in ops:
        fields = op.fields
        if op.opcode not in (model.FIRU, model.FIRD):
            continue
        step = 1 if op.opcode == model.FIRU else -1
        targets = [(fields["lentry"] + step * i) % entries for i in range(fields["lcount"])]
        pairs = model.pairs_of(op.opcode, fields["taps"], fields["base"], entries)
        partial = fields["taps"] - 8 * (len(pairs) - 1)
        landed = 0
        for k, (first, second, offset, length) in enumerate(pairs):
            while landed < len(targets) and landed <= k - 2:
                regs[targets[landed]] = op.vectors[landed]
                landed += 1
            if k >= 1 and k - 1 < len(targets) and targets[k - 1] in (first, second):
                return False
            if op.opcode == model.FIRD and partial < 8 and k >= 2 and k - 2 < len(targets) \
                    and targets[k - 2] in (first, second):
                return False
            if op.output >= 0:
                want = op.output + ((fields["cbase"] - cbase) % model.COEF_WORDS + offset) // 8
                if regs[first] != want or (length > 1 and regs[second] != want + 1):
                    return False
        while landed < len(targets):
            regs[targets[landed]] = op.vectors[landed]
            landed += 1
    return True


def _half_of(vector):
    return (vector % model.STORE) // (model.STORE // 2)


def _insert_swaps(ops, entries):
    # SWAP k frees vectors below 32k. It goes at least two ops after the last op that loads one of them and
    # before the first that loads a vector beyond the window, at the first place where its hold costs no cycle.
    result = list(ops)
    half = model.STORE // 2
    limit = half
    while True:
        old = [i for i, op in enumerate(result) if any(v < limit for v in op.vectors)]
        new = [i for i, op in enumerate(result) if any(v >= limit + half for v in op.vectors)]
        if not new:
            return result
        last_old = max(old, default=-1)
        first_new = min(new)
        if first_new <= last_old:
            raise RuntimeError(f"one window of {model.STORE} vectors cannot hold the loads around vector {limit}")
        cycles = issue(result, entries)
        freed = _half_of(limit - half)
        best = None
        best_cost = None
        for i in range(min(last_old + 2, first_new - 1), first_new):
            if i < 0 or result[i].opcode == model.SWAP:
                continue
            ready = max((cycles[j] + 8 + 8 * len(result[j].vectors) for j in range(i + 1)
                         if any(_half_of(v) == freed and limit - half <= v < limit for v in result[j].vectors)),
                        default=0)
            swap_cycle = max(cycles[i] + 1, ready)
            cost = max(0, swap_cycle + 1 - cycles[i + 1]) if i + 1 < len(result) else 0
            if best_cost is None or cost < best_cost:
                best, best_cost = i, cost
            if cost == 0:
                break
        result.insert(best + 1, Op(model.encode_swap()))
        limit += half


@lru_cache(maxsize=None)
def _chain_parts(taps, entries):
    pairs = _ceil8(taps)
    largest = entries - 1
    for up, down in _candidates(pairs, largest):
        ops = _chain(taps, 8, entries, 0, 0, up, down)
        if ops is None or not symbolic_check(ops, entries):
            continue
        cycles = issue(ops, entries)
        if _bubbles(ops, cycles, taps) == 0:
            return up, down
    raise RuntimeError(f"no chained stream without bubbles for T = {taps}")


def stream(taps, outputs, entries=ENTRIES, cbase=0, shift=0, swaps=True):
    """Ops of a filter of taps taps for outputs outputs, preload first; SWAP ops keep the store's window."""
    if taps <= 8 * (entries - 1):
        ops = _single(taps, outputs, entries, cbase, shift)
    else:
        up, down = _chain_parts(taps, entries)
        ops = _chain(taps, outputs, entries, cbase, shift, up, down)
    if swaps:
        ops = _insert_swaps(ops, entries)
    return ops


def parts(taps, entries=ENTRIES):
    """Pairs per op of a rising and a falling output of a chained filter."""
    return _chain_parts(taps, entries)


def _reads(fields, entries):
    if fields["opcode"] == model.MOVE:
        return {fields["base"]}
    entries_read = set()
    for first, second, _, _ in model.pairs_of(fields["opcode"], fields["taps"], fields["base"], entries):
        entries_read.add(first)
        entries_read.add(second)
    return entries_read


def issue(ops, entries=ENTRIES, swap_rule="halves"):
    """Issue cycle of every op under the holds of the top's issue, with samples and result credit to spare.

    swap_rule "halves": a SWAP waits 8 + 8 * lcount cycles after the last op that loads from the 32
    positions it frees, as the specification's hold table states. "strict": it waits as long after every
    earlier op with loads, the rule that the table replaced.
    """
    cycles = []
    previous = -1
    tile_free = 0
    coefficients_free = 0
    collector = -10 ** 9
    load_ready = [0] * entries
    writeback_ready = [0] * entries
    spine_free = 0
    half_ready = [0, 0]
    any_ready = 0
    swaps = 0
    for op in ops:
        fields = op.fields
        opcode = fields["opcode"]
        cycle = previous + 1
        if opcode == model.SWAP:
            cycle = max(cycle, half_ready[swaps % 2] if swap_rule == "halves" else any_ready)
        if opcode == model.LOADC:
            cycle = max(cycle, coefficients_free)
        if opcode in (model.FIRU, model.FIRD, model.MOVE):
            cycle = max(cycle, tile_free)
            for entry in _reads(fields, entries):
                cycle = max(cycle, load_ready[entry], writeback_ready[entry])
            returns = opcode == model.MOVE or fields["drain"]
            if returns:
                latency = 6 if opcode == model.MOVE else fields["taps"] + 9
                cycle = max(cycle, collector + 8 - latency)
        writeback = opcode in (model.FIRU, model.FIRD) and fields["drain"] and fields["wb"] < entries
        if writeback:
            cycle = max(cycle, load_ready[fields["wb"]])
        loads = fields["lcount"] if opcode in (model.FIRU, model.FIRD) else 0
        step = 1 if opcode == model.FIRU else -1
        if loads:
            cycle = max(cycle, spine_free)
            for i in range(loads):
                cycle = max(cycle, writeback_ready[(fields["lentry"] + step * i) % entries])
        cycles.append(cycle)
        previous = cycle
        if opcode in (model.FIRU, model.FIRD):
            tile_free = cycle + fields["taps"]
            coefficients_free = cycle + fields["taps"]
            if writeback:
                writeback_ready[fields["wb"]] = cycle + fields["taps"] + 6
            for i in range(loads):
                load_ready[(fields["lentry"] + step * i) % entries] = cycle + 16 + 8 * i
            if loads:
                spine_free = cycle + 8 * loads
                any_ready = cycle + 8 + 8 * loads
                for half in {_half_of(fields["lvec"] + step * i) for i in range(loads)}:
                    half_ready[half] = cycle + 8 + 8 * loads
        elif opcode == model.MOVE:
            tile_free = cycle + 1
            collector = cycle + 6
        elif opcode == model.SWAP:
            swaps += 1
        if opcode in (model.FIRU, model.FIRD) and fields["drain"]:
            collector = cycle + fields["taps"] + 9
    return cycles


def result_cycles(ops, cycles):
    """(collector cycle, output) of every draining op."""
    return [(cycle + op.taps + 9, op.output) for op, cycle in zip(ops, cycles)
            if op.opcode in (model.FIRU, model.FIRD) and op.fields["drain"]]


def _bubbles(ops, cycles, taps):
    results = result_cycles(ops, cycles)
    gaps = [after[0] - before[0] for before, after in zip(results[1:], results[2:])]
    return sum(max(0, gap - max(taps, 8)) for gap in gaps)


def rate(taps, outputs=None, entries=ENTRIES, swaps=True, swap_rule="halves"):
    """Steady-state MACs per cycle of the unit: from the second output's result to the last one."""
    if outputs is None:
        outputs = 200
    ops = stream(taps, outputs, entries, swaps=swaps)
    cycles = issue(ops, entries, swap_rule)
    results = result_cycles(ops, cycles)
    first, last = results[1][0], results[-1][0]
    return 64 * taps * (len(results) - 2) / (last - first), ops, cycles


def check(taps, outputs, entries=ENTRIES, seed=1, shift=None):
    """Runs the stream through the model with random data and compares every output with a direct convolution."""
    generator = random.Random(seed * 1000 + taps)
    if shift is None:
        shift = generator.randrange(32)
    ops = stream(taps, outputs, entries, shift=shift)
    vectors = max(max(op.vectors, default=0) for op in ops) + 2
    samples = [[[generator.getrandbits(16) - 32768 for _ in range(8)] for _ in range(vectors)] for _ in range(8)]
    coefs = [[generator.getrandbits(16) - 32768 for _ in range(model.COEF_WORDS)] for _ in range(8)]

    vfu = model.Vfu(entries)
    vfu.op(model.encode_loadc(0, model.COEF_WORDS))
    for address in range(model.COEF_WORDS):
        vfu.sample(model.TILES, sum((coefs[t][address] & 0xFFFF) << (16 * t) for t in range(8)))
    for op in ops:
        vfu.op(op.word)
    for number in range(vectors):
        for tile in range(8):
            vfu.sample(tile, model.pack(samples[tile][number]))
    beats = vfu.results()
    if len(beats) != 8 * outputs:
        raise AssertionError(f"T = {taps}: {len(beats)} result beats for {outputs} outputs")
    flats = [[x for vector in samples[tile] for x in vector] for tile in range(8)]
    for m in range(outputs):
        for tile in range(8):
            tag, data = beats[8 * m + tile]
            window = coefs[tile][:taps]
            flat = flats[tile]
            expected = [model.convert(model.wrap40(sum(map(mul, window, flat[8 * m + lane:8 * m + lane + taps]))), shift)
                        for lane in range(8)]
            if tag != tile or data != model.pack(expected):
                raise AssertionError(f"T = {taps}, output {m}, tile {tile}: model differs from the convolution")
    return ops


def main():
    parser = argparse.ArgumentParser(description="check the op stream of every T against the model and print rates")
    parser.add_argument("--entries", type=int, default=ENTRIES)
    parser.add_argument("--taps", type=int, nargs="*", default=list(range(1, 257)))
    parser.add_argument("--outputs", type=int, default=6)
    parser.add_argument("--rates", type=int, nargs="*", default=[8, 56, 57, 64, 256])
    arguments = parser.parse_args()
    entries = arguments.entries

    for taps in arguments.taps:
        check(taps, arguments.outputs, entries)
    if arguments.taps:
        print(f"E = {entries}: checked T = {arguments.taps[0]} .. {arguments.taps[-1]} against the model, "
              f"{arguments.outputs} outputs each")

    for taps in arguments.rates:
        line = [f"E = {entries}, T = {taps:3d}"]
        if taps > 8 * (entries - 1):
            up, down = parts(taps, entries)
            line.append(f"pairs per op rising {up} falling {down}")
        for swaps, swap_rule in ((False, "halves"), (True, "halves"), (True, "strict")):
            value = rate(taps, entries=entries, swaps=swaps, swap_rule=swap_rule)[0]
            label = "no SWAP" if not swaps else f"SWAP hold {swap_rule}"
            line.append(f"{label}: {value:.3f}")
        print(", ".join(line))


if __name__ == "__main__":
    main()
