import math
import os
import random
import sys
from fractions import Fraction

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from hsc_model import Block, pack_entry, pack_sample, rnd, sat, simulate, unpack_sample  # noqa: E402

IDLE = (0, 0, 0, 0, 0)


def empty_table():
    return [[0] * 4 for _ in range(4)]


def stream(count, x=(1000, -2000)):
    return [(1, pack_sample(*x), 0, 0, 0) for _ in range(count)]


def with_hop(lines, cycle, band, start):
    lines[cycle] = lines[cycle][:2] + (1, band, start)
    return lines


def outputs(trace):
    return [unpack_sample(cycle.m_data) for cycle in trace.cycles if cycle.m_valid]


def outcomes(trace):
    return [(event[1], event[3]) for event in trace.events if event[1] in ("accept", "reject")]


# ROUNDING AND SATURATION

def test_rnd_ties_away_from_zero():
    assert rnd(1, 1) == 1
    assert rnd(-1, 1) == -1
    assert rnd(3, 1) == 2
    assert rnd(-3, 1) == -2
    assert rnd(6, 2) == 2
    assert rnd(-6, 2) == -2
    assert rnd(5, 2) == 1
    assert rnd(-5, 2) == -1
    assert rnd(7, 2) == 2
    assert rnd(-7, 2) == -2
    assert rnd(0x8000, 16) == 1
    assert rnd(-0x8000, 16) == -1
    assert rnd(0x7FFF, 16) == 0
    assert rnd(-0x7FFF, 16) == 0


def test_rnd_matches_exact_rounding():
    for shift in range(1, 6):
        for value in range(-300, 301):
            exact = Fraction(value, 1 << shift)
            magnitude = math.floor(abs(exact) + Fraction(1, 2))
            assert rnd(value, shift) == (magnitude if value >= 0 else -magnitude), (value, shift)


def test_sat_both_ends():
    assert sat(32767, 16) == 32767
    assert sat(32768, 16) == 32767
    assert sat(-32768, 16) == -32768
    assert sat(-32769, 16) == -32768
    assert sat(1 << 40, 26) == (1 << 25) - 1
    assert sat(-(1 << 40), 26) == -(1 << 25)
    assert sat(-5, 18) == -5


# SAMPLE PATH

def test_identity_without_hop():
    rng = random.Random(7)
    table = [[rng.getrandbits(120) for _ in range(4)] for _ in range(4)]
    lines = []
    for _ in range(300):
        valid = rng.random() < 0.7
        lines.append((int(valid), rng.getrandbits(32), 0, 0, 0))
    lines += [IDLE] * 8
    for terms in (2, 3, 4):
        trace = simulate(terms, table, lines)
        sent = [line[1] for line in lines if line[0]]
        got = [cycle.m_data for cycle in trace.cycles if cycle.m_valid]
        assert got == sent
        for n, line in enumerate(lines[:-8]):
            assert trace.cycles[n + 7].m_valid == line[0]
        assert all(cycle.hop_ready for cycle in trace.cycles)


def test_output_holds_when_not_valid():
    lines = [IDLE] * 3 + stream(1, (5, 6)) + [IDLE] * 12
    trace = simulate(2, empty_table(), lines)
    assert [cycle.m_data for cycle in trace.cycles[:10]] == [0] * 10
    assert trace.cycles[10] == (1, 1, pack_sample(5, 6))
    assert all(cycle == (1, 0, pack_sample(5, 6)) for cycle in trace.cycles[11:])


def test_hand_worked_hop():
    table = empty_table()
    table[1][0] = pack_entry((16384, 0), [(256, 0), (0, 256), (0, 0), (0, 0)])
    lines = with_hop(stream(60), 0, 1, 40)
    trace = simulate(2, table, lines)
    expected = {39: (1000, -2000),
                40: (1125, -2250),           # c = 1.125
                41: (1250, -1875),           # c = 1 + 0.125j
                42: (1000, -2000),
                44: (1063, -2125),           # 1062.5 rounds up
                45: (1125, -1938),           # -1937.5 rounds down
                48: (1031, -2063)}
    for index, y in expected.items():
        cycle = trace.cycles[index + 7]
        assert cycle.m_valid == 1
        assert unpack_sample(cycle.m_data) == y, index
    assert trace.term[40][0] == (8192, 0)
    assert trace.term[44][0] == (4096, 0)
    assert trace.status[41]["band"] == 1 and trace.status[41]["band_active"] == 1
    assert trace.status[40]["band_active"] == 0 and trace.status[40]["held"] == 1


def test_terms_advance_through_gaps():
    table = empty_table()
    table[2][0] = pack_entry((16384, 0), [(512, 0)] * 4)
    lines = with_hop(stream(40), 0, 2, 32) + [IDLE] * 16 + stream(20)
    trace = simulate(2, table, lines)
    # index 32 is on line 32, and after 16 idle clocks line 56 is 24 clocks or six steps later
    assert trace.z[32][0] == (512 << 13, 0)
    assert trace.z[56][0] == ((512 << 13) >> 6, 0)


# DESCRIPTORS

def test_lead_of_exactly_32_and_31():
    lines = stream(120)
    with_hop(lines, 10, 3, 10 + 31)
    with_hop(lines, 11, 3, 11 + 32)
    trace = simulate(2, empty_table(), lines)
    assert outcomes(trace) == [("reject", 41), ("accept", 43)]
    assert trace.status[11]["rejected"] == 1 and trace.status[11]["rejected_count"] == 1
    assert [event[3] for event in trace.events if event[1] == "start"] == [43]


def test_lead_wraps_modulo_2_24():
    lines = stream(60)
    with_hop(lines, 5, 0, (5 - 1) % (1 << 24))
    with_hop(lines, 6, 0, 6 + (1 << 23))
    with_hop(lines, 7, 0, 7 + (1 << 23) - 1)
    trace = simulate(2, empty_table(), lines)
    assert [kind for kind, _ in outcomes(trace)] == ["reject", "reject", "accept"]


def test_spacing_against_held_hop():
    lines = stream(200)
    with_hop(lines, 0, 0, 100)
    with_hop(lines, 5, 1, 131)
    with_hop(lines, 6, 1, 132)
    with_hop(lines, 7, 2, 92)
    trace = simulate(2, empty_table(), lines)
    assert outcomes(trace) == [("accept", 100), ("reject", 131), ("accept", 132), ("reject", 92)]


def test_spacing_against_previous_clock():
    lines = stream(200)
    with_hop(lines, 0, 0, 100)
    with_hop(lines, 1, 1, 132)
    with_hop(lines, 140, 2, 190)
    with_hop(lines, 141, 3, 221)
    trace = simulate(2, empty_table(), lines)
    assert outcomes(trace) == [("accept", 100), ("accept", 132), ("accept", 190), ("reject", 221)]


def test_three_consecutive_descriptors_are_held():
    lines = stream(200)
    for cycle, start in enumerate((60, 100, 140, 180)):
        with_hop(lines, cycle, cycle, start)
    trace = simulate(2, empty_table(), lines)
    assert outcomes(trace) == [("accept", 60), ("accept", 100), ("accept", 140)]
    assert [cycle.hop_ready for cycle in trace.cycles[:5]] == [1, 1, 1, 0, 0]
    assert [status["held"] for status in trace.status[:5]] == [0, 0, 1, 2, 3]


def test_ready_returns_when_one_is_held():
    lines = stream(200)
    for cycle, start in enumerate((60, 100, 140)):
        with_hop(lines, cycle, 0, start)
    trace = simulate(2, empty_table(), lines)
    ready = [cycle.hop_ready for cycle in trace.cycles]
    # the starts at 60 and 100 are transferred at edges 61 and 101
    assert ready[3:101] == [0] * 98
    assert ready[101] == 1
    assert trace.status[101]["held"] == 1


def test_consecutive_while_one_is_held():
    lines = stream(300)
    with_hop(lines, 0, 0, 100)
    for cycle, start in zip(range(10, 14), (140, 180, 220, 260)):
        with_hop(lines, cycle, 1, start)
    trace = simulate(2, empty_table(), lines)
    assert outcomes(trace) == [("accept", 100), ("accept", 140), ("accept", 180)]
    assert trace.status[13]["held"] == 3 and trace.status[13]["rejected"] == 0


def test_descriptor_at_start_edge():
    lines = stream(200)
    with_hop(lines, 0, 0, 50)
    with_hop(lines, 49, 1, 82)
    with_hop(lines, 50, 2, 114)
    trace = simulate(2, empty_table(), lines)
    assert outcomes(trace) == [("accept", 50), ("accept", 82), ("accept", 114)]
    assert trace.cycles[50].hop_ready == 1
    assert trace.status[51]["held"] == 1


def test_rejected_count_saturates():
    lines = stream(300)
    for cycle in range(280):
        with_hop(lines, cycle, 0, cycle)
    trace = simulate(2, empty_table(), lines)
    assert trace.status[279]["rejected_count"] == 255


# SLOW DECAYS

def decay_factor(tau):
    return int(math.floor(math.exp(-4.0 / (tau * 1e9)) * (1 << 15) + 0.5))


def clocks_below(z, factor, state_shift, limit):
    """Step a real state until |term| < 8 LSB of the 18-bit term; state_shift is state LSBs per term LSB."""
    for clock in range(0, limit, 4):
        if abs(rnd(z, state_shift) if state_shift else z) < 8:
            return clock
        z = sat(rnd(z * factor, 15), 26 if state_shift else 18)
    return None


@pytest.mark.parametrize("tau", [2e-6, 10e-6])
def test_slow_decay_reaches_8_lsb(tau):
    factor = decay_factor(tau)
    table = empty_table()
    table[0][0] = pack_entry((factor, 0), [(512, 0)] * 4)
    block = Block(2, table)
    block.clock(1, 0, 1, 0, 32)
    limit = int(1.2 * tau * 1e9 * math.log(16384 / 8))
    for clock in range(limit):
        block.clock(1, 0, 0, 0, 0)
        if clock > 40 and abs(block.term[0][0]) < 8:
            break
    else:
        pytest.fail("term still %d LSB after %d clocks" % (block.term[0][0], limit))


@pytest.mark.parametrize("tau", [2e-6, 10e-6])
def test_slow_decay_sticks_with_18_bit_state(tau):
    factor = decay_factor(tau)
    wide = clocks_below(1 << 22, factor, 8, 40 * int(tau * 1e9))
    narrow = clocks_below(1 << 14, factor, 0, 40 * int(tau * 1e9))
    assert wide is not None
    assert narrow is None


# COMMITTED VECTORS

def test_committed_vectors_match_generator(tmp_path):
    import gen_cases
    committed = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "tests", "cases")
    gen_cases.main(["--output", str(tmp_path)])
    names = sorted(os.listdir(tmp_path))
    assert names == sorted(os.listdir(committed))
    for name in names:
        with open(os.path.join(tmp_path, name)) as fresh, open(os.path.join(committed, name)) as kept:
            assert fresh.read() == kept.read(), name
