import random
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import vfu_model as model  # noqa: E402
import vfu_schedule as schedule  # noqa: E402

E = model.ENTRIES


def coefficient_word(values, address):
    return sum((values[tile][address] & 0xFFFF) << (16 * tile) for tile in range(8))


def unit(coefs, vectors, entries=E):
    """A unit with its coefficient store written and the given sample vectors offered, per tile."""
    vfu = model.Vfu(entries)
    vfu.op(model.encode_loadc(0, 256))
    for address in range(256):
        vfu.sample(model.TILES, coefficient_word(coefs, address))
    for number in range(len(vectors[0])):
        for tile in range(8):
            vfu.sample(tile, vectors[tile][number])
    return vfu


def preload(vfu, entries=E):
    """Vectors 0 .. E-1 into entries 0 .. E-1, as the op stream starts."""
    for op in schedule._preload(entries, 0):
        vfu.op(op.word)
    assert vfu.results() == []


def same(value):
    return [[value] * 256 for _ in range(8)]


def constant_vectors(value, count):
    return [[model.pack([value] * 8)] * count for _ in range(8)]


def random_data(generator, count):
    coefs = [[generator.randint(-32768, 32767) for _ in range(256)] for _ in range(8)]
    vectors = [[model.pack([generator.randint(-32768, 32767) for _ in range(8)]) for _ in range(count)]
               for _ in range(8)]
    return coefs, vectors


def convolution(coefs, vectors, tile, first_vector, taps, cbase, shift):
    flat = [x for vector in vectors[tile] for x in model.unpack(vector)]
    lanes = []
    for lane in range(8):
        acc = sum(coefs[tile][(cbase + j) % 256] * flat[8 * first_vector + j + lane] for j in range(taps))
        lanes.append(model.convert(model.wrap40(acc), shift))
    return model.pack(lanes)


def lanes_of(beats):
    return [model.unpack(data) for _, data in beats]


# arithmetic

def test_convert_shift_rounding_saturation():
    assert model.convert(5, 1) == 3
    assert model.convert(-5, 1) == -2
    assert model.convert(-3, 1) == -1
    assert model.convert(7, 0) == 7
    assert model.convert(-(1 << 30), 31) == 0
    assert model.convert((1 << 30), 31) == 1
    assert model.convert((1 << 30) - 1, 31) == 0
    assert model.convert(32767, 0) == 32767
    assert model.convert(32768, 0) == 32767
    assert model.convert(-32768, 0) == -32768
    assert model.convert(-32769, 0) == -32768
    assert model.convert(1 << 38, 0) == 32767
    assert model.convert(1 << 38, 31) == 128
    assert model.convert((1 << 39) - 1, 31) == 256
    assert model.convert(-(1 << 39), 31) == -256
    assert model.convert((1 << 39) - 1, 1) == 32767


def test_wrap40():
    assert model.wrap40(1 << 39) == -(1 << 39)
    assert model.wrap40(3 << 38) == -(1 << 38)
    assert model.wrap40((1 << 39) - 1) == (1 << 39) - 1
    assert model.wrap40(-(1 << 39) - 1) == (1 << 39) - 1


@pytest.mark.parametrize("direction", [model.FIRU, model.FIRD])
def test_256_products_of_most_negative(direction):
    vfu = unit(same(-32768), constant_vectors(-32768, E))
    preload(vfu)
    for shift, expected in ((0, 32767), (31, 128), (8, 32767), (24, 16384), (23, 32767)):
        vfu.op(model.encode_fir(direction, 256, 0, 3, True, True, shift))
        assert lanes_of(vfu.results()) == [[expected] * 8] * 8


def test_saturation_downwards_and_shift_31():
    vfu = unit(same(-32768), constant_vectors(32767, E))
    preload(vfu)
    total = 256 * -32768 * 32767
    for shift in (0, 31, 9, 22):
        vfu.op(model.encode_fir(model.FIRU, 256, 0, 0, True, True, shift))
        assert lanes_of(vfu.results()) == [[model.convert(total, shift)] * 8] * 8
    assert model.convert(total, 0) == -32768
    assert model.convert(total, 31) == -128


def test_40_bit_wrap_through_a_chain():
    vfu = unit(same(-32768), constant_vectors(-32768, E))
    preload(vfu)
    vfu.op(model.encode_fir(model.FIRU, 256, 0, 0, True, False))
    vfu.op(model.encode_fir(model.FIRD, 256, 0, 5, False, True, 31))
    assert lanes_of(vfu.results()) == [[-256] * 8] * 8
    for part in range(3):
        vfu.op(model.encode_fir(model.FIRU, 256, 0, part, part == 0, part == 2, 0))
    assert lanes_of(vfu.results()) == [[-32768] * 8] * 8


def test_unit_results_match_convolution_with_random_shift():
    generator = random.Random(3)
    coefs, vectors = random_data(generator, E)
    vfu = unit(coefs, vectors)
    preload(vfu)
    for _ in range(20):
        taps = generator.randint(1, 8 * (E - 1))
        shift = generator.randrange(32)
        cbase = generator.randrange(256)
        vfu.op(model.encode_fir(model.FIRU, taps, cbase, 0, True, True, shift))
        beats = vfu.results()
        for tile in range(8):
            assert beats[tile] == (tile, convolution(coefs, vectors, tile, 0, taps, cbase, shift))


# FIR rules

@pytest.mark.parametrize("taps", [1, 7, 8, 9, 16, 60, 61, 88, 100, 255, 256])
def test_fird_equals_firu_with_lower_base(taps):
    generator = random.Random(taps)
    coefs, vectors = random_data(generator, E)
    vfu = unit(coefs, vectors)
    preload(vfu)
    pairs = (taps + 7) // 8
    for base in range(E):
        cbase = generator.randrange(256)
        shift = generator.randrange(20)
        vfu.op(model.encode_fir(model.FIRD, taps, cbase, base, True, True, shift))
        vfu.op(model.encode_fir(model.FIRU, taps, cbase, (base - pairs + 1) % E, True, True, shift))
        beats = vfu.results()
        assert beats[:8] == beats[8:]


def test_firu_and_fird_visit_the_stated_pairs():
    assert model.pairs_of(model.FIRU, 20, 10, 12) == [(10, 11, 0, 8), (11, 0, 8, 8), (0, 1, 16, 4)]
    assert model.pairs_of(model.FIRD, 20, 1, 12) == [(1, 2, 16, 4), (0, 1, 8, 8), (11, 0, 0, 8)]
    assert model.tap_order(model.FIRD, 10)[:3] == [(0, 0, 8), (0, 1, 9), (1, 0, 0)]


def test_load_lands_after_pair_i_and_before_pair_i_plus_2():
    generator = random.Random(5)
    coefs, vectors = random_data(generator, E + 1)
    vfu = unit(coefs, vectors)
    preload(vfu)

    # load 0 of vector E into entry 3: pair 2 = (2, 3) reads it, pair 1 = (1, 2) does not
    vfu.op(model.encode_fir(model.FIRU, 24, 0, 0, True, True, 0, lcount=1, lentry=3, lvec=E))
    flat = {tile: [x for n in (0, 1, 2, E) for x in model.unpack(vectors[tile][n])] for tile in range(8)}
    for tile, data in vfu.results():
        window = flat[tile]
        lanes = []
        for lane in range(8):
            acc = 0
            for j in range(24):
                pair, offset = divmod(j, 8)
                acc += coefs[tile][j] * window[8 * pair + offset + lane]
            lanes.append(model.convert(acc, 0))
        assert data == model.pack(lanes)


def test_undefined_read_in_pair_i_plus_1_raises():
    vfu = unit(same(1), constant_vectors(1, E + 2))
    preload(vfu)
    with pytest.raises(model.UndefinedRead):
        vfu.op(model.encode_fir(model.FIRU, 24, 0, 0, True, True, 0, lcount=1, lentry=2, lvec=E))
    vfu = unit(same(1), constant_vectors(1, E + 2))
    preload(vfu)
    with pytest.raises(model.UndefinedRead):
        vfu.op(model.encode_fir(model.FIRD, 24, 0, 5, True, True, 0, lcount=2, lentry=5, lvec=E + 1))


def test_fird_partial_pair_read_in_pair_i_plus_2_raises():
    # pairs (4, 5), (3, 4), (2, 3): load 0 into entry 2 is read in pair 2 of a FIRD op with r = 3
    vfu = unit(same(1), constant_vectors(1, E + 2))
    preload(vfu)
    with pytest.raises(model.UndefinedRead):
        vfu.op(model.encode_fir(model.FIRD, 19, 0, 4, True, True, 0, lcount=1, lentry=2, lvec=E))
    vfu = unit(same(1), constant_vectors(1, E + 2))
    preload(vfu)
    vfu.op(model.encode_fir(model.FIRD, 24, 0, 4, True, True, 0, lcount=1, lentry=2, lvec=E))
    assert len(vfu.results()) == 8


def tile_run(ops, cycles, vectors, coefs, tile, entries=E):
    """The tile model fed as the top feeds tile tile: op at I + 1 + t, load i at its cycle 10 + 8i + t."""
    pins = model.VfuTile(entries)
    events = []
    for op, cycle in zip(ops, cycles):
        if op.opcode not in (model.FIRU, model.FIRD, model.MOVE):
            continue
        at = cycle + 1 + tile
        fields = op.fields
        order = model.tap_order(fields["opcode"], fields["taps"]) if op.opcode != model.MOVE else []
        taps = [coefs[tile][(fields["cbase"] + offset) % 256] for _, _, offset in order]
        events.append((at, 1, "op", op.word, taps))
        step = 1 if fields["opcode"] == model.FIRU else -1
        for i in range(fields["lcount"]):
            entry = (fields["lentry"] + step * i) % entries
            events.append((at + 10 + 8 * i + tile, 0, "load", entry, vectors[tile][op.vectors[i]]))
    for at, _, kind, first, second in sorted(events, key=lambda item: (item[0], item[1])):
        if kind == "op":
            pins.op(at, first, second)
        else:
            pins.load(at, first, second)
    return pins.run()


@pytest.mark.parametrize("taps", [3, 8, 13, 8 * (E - 1), 8 * (E - 1) + 1, 150, 256])
def test_tile_model_at_the_top_timing_matches_the_unit(taps):
    generator = random.Random(taps)
    ops = schedule.stream(taps, 4, E, shift=12, swaps=False)
    vectors_needed = max(max(op.vectors, default=0) for op in ops) + 1
    coefs, vectors = random_data(generator, vectors_needed)
    vfu = unit(coefs, vectors)
    for op in ops:
        vfu.op(op.word)
    beats = vfu.results()
    cycles = schedule.issue(ops, E)
    for tile in (0, 3, 7):
        results = tile_run(ops, cycles, vectors, coefs, tile)
        assert [data for _, data, _, _ in results] == [data for tag, data in beats if tag == tile]
        assert all(done - start == taps + 7 for done, _, start, _ in results if taps <= 8 * (E - 1))


def test_fird_partial_pair_hazard_differs_between_tiles():
    # the case the unit model refuses: with the same data, tile 0 sees load 0 in pair 2 and tile 7 does not
    generator = random.Random(9)
    coefs, vectors = random_data(generator, E + 1)
    coefs = [coefs[0]] * 8
    vectors = [vectors[0]] * 8
    word = model.encode_fir(model.FIRD, 19, 0, 4, True, True, 0, lcount=1, lentry=2, lvec=E)
    ops = schedule._preload(E, 0) + [schedule.Op(word, 0, [E])]
    cycles = schedule.issue(ops, E)
    first = tile_run(ops, cycles, vectors, coefs, 0)
    last = tile_run(ops, cycles, vectors, coefs, 7)
    assert first[0][1] != last[0][1]
    word = model.encode_fir(model.FIRD, 24, 0, 4, True, True, 0, lcount=1, lentry=2, lvec=E)
    ops[-1] = schedule.Op(word, 0, [E])
    assert tile_run(ops, cycles, vectors, coefs, 0)[0][1] == tile_run(ops, cycles, vectors, coefs, 7)[0][1]


def test_writeback_and_its_race_with_a_load_of_the_same_op():
    generator = random.Random(11)
    coefs, vectors = random_data(generator, E + 4)
    vfu = unit(coefs, vectors)
    preload(vfu)
    vfu.op(model.encode_fir(model.FIRU, 8, 0, 0, True, True, 10, wb=5))
    written = vfu.results()
    vfu.op(model.encode_move(5))
    assert vfu.results() == written

    # T >= 10 + 8i: the write-back wins in every tile; T <= 2 + 8i: the load wins; between: undefined
    vfu.op(model.encode_fir(model.FIRU, 10, 0, 0, True, True, 10, lcount=1, lentry=7, lvec=E, wb=7))
    written = vfu.results()
    vfu.op(model.encode_move(7))
    assert vfu.results() == written
    vfu.op(model.encode_fir(model.FIRU, 10, 0, 0, True, True, 10, lcount=2, lentry=6, lvec=E + 1, wb=7))
    vfu.results()
    vfu.op(model.encode_move(7))
    assert [data for _, data in vfu.results()] == [vectors[tile][E + 2] for tile in range(8)]
    with pytest.raises(model.UndefinedWrite):
        vfu.op(model.encode_fir(model.FIRU, 5, 0, 0, True, True, 10, lcount=1, lentry=7, lvec=E + 3, wb=7))


# ops, tags and errors

def test_move_returns_every_tile_in_order():
    generator = random.Random(13)
    coefs, vectors = random_data(generator, E)
    vfu = unit(coefs, vectors)
    preload(vfu)
    for entry in range(E):
        vfu.op(model.encode_move(entry))
        assert vfu.results() == [(tile, vectors[tile][entry]) for tile in range(8)]


def test_results_keep_op_order_and_non_returning_ops_return_nothing():
    generator = random.Random(17)
    coefs, vectors = random_data(generator, E)
    vfu = unit(coefs, vectors)
    preload(vfu)
    vfu.op(model.encode_fir(model.FIRU, 40, 0, 0, True, False))
    vfu.op(model.encode_move(2))
    vfu.op(model.encode_fir(model.FIRU, 8, 0, 0, False, True, 3))
    vfu.op(model.encode_swap())
    vfu.op(model.encode_move(3))
    beats = vfu.results()
    assert [tag for tag, _ in beats] == list(range(8)) * 3
    assert [data for _, data in beats[:8]] == [vectors[tile][2] for tile in range(8)]
    assert [data for _, data in beats[16:]] == [vectors[tile][3] for tile in range(8)]


def test_illegal_ops_and_tags_are_dropped_and_counted():
    vfu = unit(same(1), constant_vectors(1, E))
    preload(vfu)
    illegal = [
        (5 << 45),
        (6 << 45) | 12345,
        (7 << 45),
        model.encode_fir(model.FIRU, 8, 0, E, True, True),
        model.encode_fir(model.FIRU, 8, 0, 0, True, True, lcount=E),
        model.encode_fir(model.FIRU, 8, 0, 0, True, True, lcount=1, lentry=E),
        model.encode_fir(model.FIRD, 8, 0, 0, True, True, wb=E),
        model.encode_fir(model.FIRD, 8, 0, 0, True, True, wb=14),
        model.encode_move(E),
    ]
    for word in illegal:
        vfu.op(word)
    vfu.sample(9, 0)
    vfu.sample(15, 0)
    assert vfu.results() == []
    assert vfu.errors == len(illegal) + 2
    vfu.op(model.encode_fir(model.FIRU, 8, 0, 0, True, True, wb=15, lcount=0, lentry=15))
    assert len(vfu.results()) == 8
    assert vfu.errors == len(illegal) + 2
    for _ in range(300):
        vfu.op(5 << 45)
    assert vfu.errors == 255


def test_sample_store_window_and_swap():
    vfu = model.Vfu(E)
    for number in range(70):
        for tile in range(8):
            vfu.sample(tile, model.pack([number] * 8))
    assert vfu.waiting() == (0, 6 * 8)

    # position 5 names vector 5 now and vector 69 after one SWAP
    vfu.op(model.encode_fir(model.FIRU, 1, 0, 0, True, False, lcount=1, lentry=0, lvec=5))
    vfu.op(model.encode_move(0))
    assert model.unpack(vfu.results()[0][1]) == [5] * 8
    vfu.op(model.encode_swap())
    assert vfu.waiting() == (0, 0)
    vfu.op(model.encode_fir(model.FIRU, 1, 0, 0, True, False, lcount=1, lentry=0, lvec=5))
    vfu.op(model.encode_move(0))
    assert model.unpack(vfu.results()[0][1]) == [69] * 8

    # a load of a vector not yet accepted waits, and later ops wait behind it
    vfu.op(model.encode_fir(model.FIRU, 1, 0, 0, True, False, lcount=1, lentry=0, lvec=6))
    vfu.op(model.encode_move(0))
    assert vfu.results() == [] and vfu.waiting() == (2, 0)
    for tile in range(8):
        vfu.sample(tile, model.pack([70] * 8))
    assert model.unpack(vfu.results()[0][1]) == [70] * 8
    vfu.finish()


def test_loadc_takes_port_order_and_holds_later_ops():
    vfu = model.Vfu(E)
    vfu.sample(model.TILES, coefficient_word(same(7), 0))
    assert vfu.waiting() == (0, 1)
    vfu.op(model.encode_loadc(255, 2))
    vfu.op(model.encode_move(0))
    assert vfu.waiting() == (1, 0)
    vfu.sample(model.TILES, coefficient_word(same(9), 0))
    assert vfu.waiting() == (0, 0)
    assert vfu.coef[3][255] == 7 and vfu.coef[3][0] == 9
    assert [data for _, data in vfu.results()] == [None] * 8

    # a coefficient word ahead of a vector that an earlier op needs can never be taken
    vfu = model.Vfu(E)
    vfu.op(model.encode_fir(model.FIRU, 1, 0, 0, True, False, lcount=1, lentry=0, lvec=0))
    vfu.op(model.encode_loadc(0, 1))
    vfu.sample(model.TILES, 0)
    for tile in range(8):
        vfu.sample(tile, 0)
    with pytest.raises(model.Deadlock):
        vfu.finish()


def test_reset_discards_store_and_keeps_coefficients():
    vfu = unit(same(3), constant_vectors(2, E))
    preload(vfu)
    vfu.op(model.encode_fir(model.FIRU, 1, 0, 0, True, False, lcount=1, lentry=0, lvec=8 % 64))
    vfu.reset()
    assert vfu.waiting() == (0, 0) and vfu.results() == [] and vfu.errors == 0
    assert vfu.coef[0][0] == 3
    vfu.op(model.encode_move(1))
    assert [data for _, data in vfu.results()] == [None] * 8
    vfu.op(model.encode_fir(model.FIRU, 8, 0, 0, False, True))
    assert [data for _, data in vfu.results()] == [None] * 8


# op stream

@pytest.mark.parametrize("taps", range(1, 257))
def test_stream_matches_convolution(taps):
    schedule.check(taps, 4, E)


@pytest.mark.parametrize("taps", [1, 8, 56, 57, 64, 65, 100, 200, 249, 256])
def test_stream_matches_convolution_with_eight_entries(taps):
    schedule.check(taps, 4, 8)


def test_stream_first_ops_follow_the_specification():
    ops = schedule.stream(40, 3, E, swaps=False)
    assert [op.vectors for op in ops] == [list(range(E - 1)), [E - 1], [E], [E + 1], [E + 2]]
    for m, op in enumerate(ops[2:]):
        fields = op.fields
        assert (fields["base"], fields["clear"], fields["drain"], fields["lentry"]) == (m % E, 1, 1, m % E)


@pytest.mark.parametrize("entries", [8, E])
@pytest.mark.parametrize("taps", [8, 56, 57, 64, 88, 89, 256])
def test_stream_keeps_the_issue_rules_and_reaches_64_macs(taps, entries):
    value, ops, cycles = schedule.rate(taps, 120, entries, swaps=False)
    assert value == 64.0
    for op in ops:
        fields = op.fields
        if op.output < 0:
            continue
        pairs = (fields["taps"] + 7) // 8
        assert fields["lcount"] <= min(entries - 1, pairs)
        assert 8 * fields["lcount"] <= fields["taps"]

    # back to back from the first output on: each FIR issues when the previous one's taps are done
    firs = [(op, cycle) for op, cycle in zip(ops, cycles) if op.output >= 0]
    for (before, first), (_, second) in zip(firs, firs[1:]):
        assert second - first == before.taps


def test_stream_loads_per_output():
    for taps in (100, 177, 256):
        ops = schedule.stream(taps, 8, E, swaps=False)
        vectors = schedule.vectors_per_output(taps)
        loads = {}
        for op in ops:
            loads[op.output] = loads.get(op.output, 0) + len(op.vectors)
        assert [loads[m] for m in range(2, 8)] == [vectors - E + 2, vectors - E] * 3


def test_stream_with_swaps_runs_past_the_window():
    schedule.check(8, 150, E)
    schedule.check(256, 40, E)


def swap_gaps(ops):
    """Ops between each SWAP and the last op before it that loads from the 32 positions it frees."""
    gaps = []
    for index, op in enumerate(ops):
        if op.opcode == model.SWAP:
            low = 32 * len(gaps)
            loaders = [i for i in range(index) if any(low <= v < low + 32 for v in ops[i].vectors)]
            gaps.append(index - max(loaders) - 1)
    return gaps


@pytest.mark.parametrize("entries", [8, E])
@pytest.mark.parametrize("taps", [8, 9, 16, 57, 89, 150, 256])
def test_rate_with_swaps(taps, entries):
    value, ops, cycles = schedule.rate(taps, 150, entries)
    assert value == 64.0
    gaps = swap_gaps(ops)
    assert len(gaps) >= 2 and min(gaps) >= 2

    # every op but the SWAPs issues in the cycle it would without them
    plain = [op for op in ops if op.opcode != model.SWAP]
    expected = schedule.issue(plain, entries)
    assert [cycle for op, cycle in zip(ops, cycles) if op.opcode != model.SWAP] == expected


def test_strict_swap_hold_loses_cycles():
    # waiting for every earlier load, not only those from the freed positions, costs cycles at T = 8
    assert schedule.rate(8, 200, E, swap_rule="strict")[0] < 64.0
    assert schedule.rate(8, 200, E)[0] == 64.0


def fir_op(taps, base, drain=True, lcount=0, lentry=0, lvec=0, wb=model.NO_WRITEBACK, direction=model.FIRU):
    word = model.encode_fir(direction, taps, 0, base, True, drain, 0, lcount=lcount, lentry=lentry, lvec=lvec, wb=wb)
    return schedule.Op(word, 0, [])


def test_issue_model_holds_a_read_of_a_load_in_flight():
    loading = schedule.Op(model.encode_fir(model.FIRU, 8, 0, 0, True, True, lcount=1, lentry=5, lvec=0), 0, [0])
    reading = schedule.Op(model.encode_fir(model.FIRU, 8, 0, 4, True, True), 1, [])
    other = schedule.Op(model.encode_fir(model.FIRU, 8, 0, 6, True, True), 1, [])
    assert schedule.issue([loading, reading], E) == [0, 16]
    assert schedule.issue([loading, other], E) == [0, 8]

    # load i of the earlier op: 16 + 8i, for a pair, a MOVE and a write-back
    for i in (0, 3, E - 2):
        loading = fir_op(1, 0, drain=False, lcount=i + 1, lentry=(8 - i) % E)
        assert schedule.issue([loading, fir_op(8, 8)], E) == [0, 16 + 8 * i]
        assert schedule.issue([loading, schedule.Op(model.encode_move(8))], E) == [0, 16 + 8 * i]
        assert schedule.issue([loading, fir_op(8, 9 % E, wb=8)], E) == [0, 16 + 8 * i]


def test_issue_model_holds_for_a_write_back_and_the_load_slot():
    for taps in (1, 8, 20, 57):
        writing = fir_op(taps, 0, wb=8)
        assert schedule.issue([writing, fir_op(8, 8)], E) == [0, taps + 6]
        assert schedule.issue([writing, fir_op(8, 2, lcount=1, lentry=8)], E) == [0, taps + 6]
    for count in (1, 4, 9):
        loading = fir_op(1, 0, drain=False, lcount=count, lentry=1)
        assert schedule.issue([loading, fir_op(8, E - 1, lcount=1, lentry=E - 2)], E) == [0, 8 * count]


def test_issue_model_swap_waits_for_the_freed_half_only():
    swap = schedule.Op(model.encode_swap())
    move = schedule.Op(model.encode_move(0))
    for count in (1, 5, E - 1):
        old = fir_op(1, 0, drain=False, lcount=count, lentry=1, lvec=20)
        new = fir_op(1, 0, drain=False, lcount=count, lentry=1, lvec=40)
        assert schedule.issue([old, swap, move], E) == [0, 8 + 8 * count, 9 + 8 * count]
        assert schedule.issue([new, swap, move], E) == [0, 1, 2]
        assert schedule.issue([new, swap, move], E, swap_rule="strict") == [0, 8 + 8 * count, 9 + 8 * count]

    # after one SWAP the oldest positions are 32 to 63
    first_swap = [fir_op(1, 0, drain=False, lcount=1, lentry=1, lvec=0), swap]
    cycles = schedule.issue(first_swap + [fir_op(1, 0, drain=False, lcount=2, lentry=1, lvec=5), swap], E)
    assert cycles[-1] == cycles[-2] + 1
    cycles = schedule.issue(first_swap + [fir_op(1, 0, drain=False, lcount=2, lentry=1, lvec=40), swap], E)
    assert cycles[-1] == cycles[-2] + 24


def test_symbolic_check_refuses_a_wrong_stream():
    ops = schedule.stream(150, 4, E, swaps=False)
    assert schedule.symbolic_check(ops, E)
    broken = list(ops)
    victim = broken[4]
    broken[4] = schedule.Op(victim.word ^ (1 << 25), victim.output, victim.vectors)
    assert not schedule.symbolic_check(broken, E)


# generated files

def test_model_entries_are_the_release_entries():
    text = (ROOT / "rtl" / "vfu_pkg.sv").read_text()
    assert int(re.search(r"VFU_ENTRIES\s*=\s*(\d+)", text).group(1)) == E


def test_tile_cases_are_up_to_date(tmp_path):
    subprocess.run([sys.executable, str(ROOT / "tests" / "gen_tile_cases.py"), "--out", str(tmp_path)], check=True,
                   capture_output=True)
    committed = sorted(path.name for path in (ROOT / "tests" / "cases" / "tile").glob("*.hex"))
    assert committed == sorted(path.name for path in tmp_path.glob("*.hex"))
    for name in committed:
        assert (tmp_path / name).read_text() == (ROOT / "tests" / "cases" / "tile" / name).read_text(), name


def test_top_cases_are_up_to_date(tmp_path):
    subprocess.run([sys.executable, str(ROOT / "tests" / "gen_top_cases.py"), "--output", str(tmp_path)], check=True,
                   capture_output=True)
    committed = sorted(path.name for path in (ROOT / "tests" / "cases" / "top").glob("*.hex"))
    assert committed == sorted(path.name for path in tmp_path.glob("*.hex"))
    for name in committed:
        assert (tmp_path / name).read_text() == (ROOT / "tests" / "cases" / "top" / name).read_text(), name
