import argparse
import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from hsc_model import (BANDS, INDEX_MOD, TERMS_MAX, Block, pack_entry, pack_sample,  # noqa: E402
                       simulate)

OUTPUT = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "tests", "cases")
SAMPLE_RATE = 1e9
TERMS_LIST = (2, 3, 4)
TAIL = 8                                   # idle cycles so the last output is seen


# TABLE ENTRIES

def quantize(value, scale, width):
    """Round half away from zero and clamp, as a calibration tool would."""
    scaled = value * scale
    rounded = int(math.floor(abs(scaled) + 0.5)) * (1 if scaled >= 0 else -1)
    return max(-(1 << (width - 1)), min((1 << (width - 1)) - 1, rounded))


def settling_entry(tau, amplitude, frequency=0.0):
    per_sample = cmath.exp(complex(-1.0 / (tau * SAMPLE_RATE), 2 * math.pi * frequency / SAMPLE_RATE))
    factor = per_sample ** 4
    step = (quantize(factor.real, 1 << 15, 16), quantize(factor.imag, 1 << 15, 16))
    amplitudes = []
    for j in range(4):
        a = amplitude * per_sample ** j
        amplitudes.append((quantize(a.real, 1 << 11, 11), quantize(a.imag, 1 << 11, 11)))
    return pack_entry(step, amplitudes)


def random_settling_entry(rng, amplitude_max=0.4):
    tau = math.exp(rng.uniform(math.log(50e-9), math.log(2e-6)))
    amplitude = cmath.rect(rng.uniform(0.02, amplitude_max), rng.uniform(-math.pi, math.pi))
    frequency = rng.choice([0.0, 0.0, rng.uniform(-4e6, 4e6)])
    return settling_entry(tau, amplitude, frequency)


def random_table(rng, amplitude_max=0.4):
    return [[random_settling_entry(rng, amplitude_max) for _ in range(TERMS_MAX)] for _ in range(BANDS)]


# STIMULUS DRIVER

class Driver:
    """Builds a stimulus clock by clock against a live model, as a sequencer would."""

    def __init__(self, table, rng):
        self.block = Block(TERMS_MAX, table)
        self.rng = rng
        self.lines = []

    @property
    def index(self):
        return self.block.count

    @property
    def ready(self):
        return self.block.hop_ready

    def junk_hop(self):
        return self.rng.randrange(4), self.rng.randrange(INDEX_MOD)

    def clock(self, sample=None, hop=None):
        """sample is an (i, q) pair or None for a gap; hop is (band, start) or None."""
        if sample is None:
            s_valid, s_data = 0, self.rng.getrandbits(32)
        else:
            s_valid, s_data = 1, pack_sample(*sample)
        if hop is None:
            band, start = self.junk_hop()
            line = (s_valid, s_data, 0, band, start)
        else:
            line = (s_valid, s_data, 1, hop[0], hop[1] % INDEX_MOD)
        transferred = hop is not None and self.ready
        events = len(self.block.events)
        self.block.clock(*line)
        self.lines.append(line)
        if not transferred:
            return None
        outcome = [e for e in self.block.events[events:] if e[1] in ("accept", "reject")]
        return outcome[-1][1]

    def tail(self):
        for _ in range(TAIL):
            self.clock(None)


def full_scale(rng):
    return rng.randint(-32768, 32767), rng.randint(-32768, 32767)


# CASES

def case_workload():
    rng = random.Random(1001)
    table = random_table(rng)
    driver = Driver(table, rng)

    # hop plan: (start, band, offer cycle); offers in one group go out in consecutive clocks
    groups = [1, 1, 2, 1, 3, 1, 2, 1, 1]
    bands = [0, 1, 2, 3, 2, 0, 3, 1, 1, 2, 0, 3, 1]
    plan = []
    start = 180
    for size in groups:
        offer = start - rng.randint(40, 160)
        for position in range(size):
            plan.append((start, bands[len(plan)], offer + position))
            start += rng.randint(40, 70)
        start += rng.randint(250, 420)
    clocks = max(4200, plan[-1][0] + 300)

    pending = sorted(plan, key=lambda hop: hop[2])
    for cycle in range(clocks):
        hop = None
        if pending and pending[0][2] <= cycle:
            hop = pending[0][:2][::-1]
        outcome = driver.clock(full_scale(rng), hop)
        if outcome is not None:
            assert outcome == "accept", (cycle, hop)
            pending.pop(0)
    assert not pending
    driver.tail()
    return table, driver.lines


def case_hops():
    rng = random.Random(2002)
    table = random_table(rng)
    driver = Driver(table, rng)
    results = []

    def sample():
        return rng.randint(-20000, 20000), rng.randint(-20000, 20000)

    def run(count):
        for _ in range(count):
            driver.clock(sample())

    def offer(band, lead=None, start=None):
        if start is None:
            start = driver.index + lead
        results.append(driver.clock(sample(), (band, start)))
        return start

    def settle():
        while driver.block.held or driver.block.incoming:
            driver.clock(sample())
        run(40)

    run(20)

    # lead of exactly 32 and 31
    offer(0, lead=32)
    settle()
    offer(1, lead=31)
    offer(1, lead=33)
    settle()

    # spacing against a held hop, 32 and 31
    first = offer(2, lead=200)
    run(10)
    offer(3, start=first + 31)
    offer(3, start=first + 32)
    settle()

    # spacing against the descriptor of the previous clock
    first = offer(1, lead=100)
    offer(2, start=first + 32)
    settle()
    first = offer(3, lead=100)
    offer(0, start=first + 31)
    settle()

    # three in a row with none held, then one more while three are held
    first = offer(0, lead=60)
    offer(1, start=first + 40)
    offer(2, start=first + 80)
    run(5)
    offer(3, start=first + 200)
    settle()

    # three and then four in a row while one is held
    held = offer(3, lead=70)
    run(3)
    offer(0, start=held + 40)
    offer(1, start=held + 80)
    offer(2, start=held + 120)
    settle()
    held = offer(2, lead=70)
    run(3)
    offer(3, start=held + 40)
    offer(0, start=held + 80)
    offer(1, start=held + 120)
    offer(2, start=held + 160)
    settle()

    # a waiting descriptor kept valid until hop_ready rises
    first = offer(1, lead=50)
    offer(2, start=first + 40)
    offer(3, start=first + 80)
    late = first + 300
    offer(0, start=late)
    while results[-1] is None:
        offer(0, start=late)
    settle()

    # descriptors at and just before the edge where the pending hop starts
    pending = offer(0, lead=80)
    while driver.index < pending - 1:
        driver.clock(sample())
    offer(1, start=pending + 40)
    offer(2, start=pending + 72)
    settle()
    pending = offer(3, lead=80)
    while driver.index < pending:
        driver.clock(sample())
    offer(1, start=pending + 32)
    settle()

    # lead and spacing that wrap modulo 2^24
    offer(2, start=driver.index - 1)
    offer(2, start=INDEX_MOD - 1)
    offer(2, lead=1 << 23)
    held = offer(3, lead=150)
    run(2)
    offer(0, start=held - 8)
    offer(0, start=held - 1)
    settle()

    # the largest lead is accepted and then blocks every later hop by spacing
    offer(1, lead=(1 << 23) - 1)
    run(5)
    offer(2, lead=100)
    run(60)
    driver.tail()

    outcomes = [r for r in results if r is not None]
    expected = ["accept", "reject", "accept", "accept", "reject", "accept", "accept", "accept",
                "accept", "reject"] + ["accept"] * 18 + ["reject"] * 3 + ["accept", "reject", "reject",
                                                                        "accept", "reject"]
    assert outcomes == expected, outcomes
    return table, driver.lines


def case_bubbles():
    rng = random.Random(3003)
    table = random_table(rng)
    driver = Driver(table, rng)
    bands = [2, 0, 3, 1, 1, 3, 0, 2, 1]
    plan = []
    start = 120
    for band in bands:
        plan.append((band, start, start - rng.randint(40, 300)))
        start += rng.randint(150, 330)
    gaps = {300: 60, 900: 120, 1700: 45}   # long gaps in cycles, beside the random ones

    cycle = 0
    while plan or cycle < 4000:
        hop = None
        if plan and driver.index >= plan[0][2]:
            hop = plan[0][:2]
        if any(at <= cycle < at + length for at, length in gaps.items()):
            sample = None
        else:
            sample = full_scale(rng) if rng.random() < 0.6 else None
        outcome = driver.clock(sample, hop)
        if outcome is not None:
            assert outcome == "accept", (cycle, hop)
            plan.pop(0)
        cycle += 1
    driver.tail()
    return table, driver.lines


def saturation_table():
    table = [[0] * TERMS_MAX for _ in range(BANDS)]

    # band 0: growing terms at -1-1j, driving every generator and sum saturation
    table[0][0] = pack_entry((-32768, -32768), [(-1024, -1024)] * 4)
    table[0][1] = pack_entry((-32768, -32767), [(-1024, -1024), (-1000, -1024), (-1024, -990), (-1010, -1010)])
    table[0][2] = pack_entry((-32768, -32768), [(1023, 1023)] * 4)
    table[0][3] = pack_entry((-32767, -32768), [(1023, -1024)] * 4)

    # band 1: growth near 1+1j, then -1 with no growth
    table[1][0] = pack_entry((32767, 32767), [(1023, -1024)] * 4)
    table[1][1] = pack_entry((32767, 32767), [(1023, 1023)] * 4)
    table[1][2] = pack_entry((-32768, 0), [(-1024, 1023)] * 4)
    table[1][3] = pack_entry((-32768, 0), [(1023, 1023)] * 4)

    # band 2: exact halves, so rounding ties appear in the step and in the output
    table[2][0] = pack_entry((2, 0), [(0, 0), (1, -1), (-1, 1), (0, 0)])
    table[2][1] = pack_entry((0, 0), [(-1024, 0)] * 4)

    # band 3: a slower spiral near -1-1j
    table[3][0] = pack_entry((-23170, -23170), [(-600, 700)] * 4)
    table[3][1] = pack_entry((-23171, -23169), [(800, -300)] * 4)
    table[3][2] = pack_entry((-32767, -32767), [(100, 100)] * 4)
    table[3][3] = pack_entry((-23170, -23170), [(-1024, 1023)] * 4)
    return table


def case_saturation():
    rng = random.Random(4004)
    table = saturation_table()
    driver = Driver(table, rng)
    extremes = (32767, -32768, -32767)

    def sample():
        pick = rng.random()
        if pick < 0.6:
            return rng.choice(extremes), rng.choice(extremes)
        if pick < 0.8:
            return rng.choice(extremes), rng.randint(-32768, 32767)
        return full_scale(rng)

    def small():
        value = rng.choice((1, 3, 5, 7, 32767))
        return value * rng.choice((1, -1)), rng.choice((1, -1, 3, -3, -32767))

    def hop(band, lead, dwell, inputs):
        start = driver.index + lead
        assert driver.clock(inputs(), (band, start)) == "accept"
        while driver.index < start + dwell:
            driver.clock(inputs())

    for _ in range(30):
        driver.clock(sample())
    hop(0, 40, 200, sample)
    hop(1, 40, 200, sample)
    hop(2, 40, 60, small)
    hop(3, 40, 300, sample)
    hop(2, 40, 30, small)
    hop(0, 40, 100, sample)
    driver.tail()
    return table, driver.lines


def decay_lines(clocks):
    """One hop at index 40 with a constant input of one half."""
    x = pack_sample(16384, 0)
    lines = [(1, x, 1, 0, 40)]
    lines += [(1, x, 0, 0, 0)] * (clocks - 1)
    lines += [(0, 0, 0, 0, 0)] * TAIL
    return lines


def case_decay(tau):
    factor = quantize(math.exp(-4.0 / (tau * SAMPLE_RATE)), 1 << 15, 16)
    table = [[0] * TERMS_MAX for _ in range(BANDS)]
    table[0][0] = pack_entry((factor, 0), [(-512, 0)] * 4)

    # run until every phase of the term is below 8 LSB, then a margin
    probe = simulate(2, table, decay_lines(int(tau * SAMPLE_RATE * 10)))
    below = next(n for n in range(41, len(probe.term))
                 if all(abs(probe.term[m][0][0]) < 8 for m in range(n, n + 4)))
    return table, decay_lines(below + 2000)


# FILE WRITERS

def header(case, what):
    return "// generated by model/gen_cases.py: case %s, %s\n" % (case, what)


def stim_record(line):
    s_valid, s_data, hop_valid, hop_band, hop_start = line
    return "%x %08x %x %x %06x" % (s_valid, s_data, hop_valid, hop_band, hop_start)


def exp_record(cycle):
    return "%x %x %08x" % (cycle.hop_ready, cycle.m_valid, cycle.m_data)


def run_length(records):
    runs = []
    for record in records:
        if runs and runs[-1][1] == record:
            runs[-1][0] += 1
        else:
            runs.append([1, record])
    return ["%08x %s" % (count, record) for count, record in runs]


def write(path, first_line, records):
    with open(path, "w") as handle:
        handle.write(first_line)
        handle.write("\n".join(records) + "\n")


def write_case(output, case, table, lines, compact=False):
    base = os.path.join(output, case)
    write(base + ".table", header(case, "table entries, line 4*band+term"),
          ["%030x" % table[band][term] for band in range(BANDS) for term in range(TERMS_MAX)])
    stim = [stim_record(line) for line in lines]
    suffix = ("rstim", "rexp") if compact else ("stim", "exp")
    write("%s.%s" % (base, suffix[0]), header(case, "stimulus"), run_length(stim) if compact else stim)

    summary = []
    for terms in TERMS_LIST:
        trace = simulate(terms, table, lines)
        records = [exp_record(cycle) for cycle in trace.cycles]
        write("%s_t%d.%s" % (base, terms, suffix[1]), header(case, "expected outputs for TERMS %d" % terms),
              run_length(records) if compact else records)
        summary.append((terms, trace))
    return summary


def report(case, lines, summary):
    trace = summary[-1][1]
    counts = {}
    for event in trace.events:
        counts[event[1]] = counts.get(event[1], 0) + 1
    bands = sorted({event[2] for event in trace.events if event[1] == "start"})
    samples = sum(line[0] for line in lines)
    print("%-10s %6d cycles %6d samples  starts %2d bands %s  accepted %2d rejected %2d"
          % (case, len(lines), samples, counts.get("start", 0), bands,
             counts.get("accept", 0), counts.get("reject", 0)))
    for terms, trace in summary:
        print("%10s TERMS %d: %s" % ("", terms, " ".join("%s=%d" % item for item in sorted(trace.coverage.items()))))


CASES = [("workload", case_workload, False), ("hops", case_hops, False),
         ("bubbles", case_bubbles, False), ("saturation", case_saturation, False),
         ("decay2us", lambda: case_decay(2e-6), True), ("decay10us", lambda: case_decay(10e-6), True)]


def main(arguments):
    parser = argparse.ArgumentParser(description="Regenerate the test vectors from the reference model.")
    parser.add_argument("cases", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--output", default=OUTPUT, help="folder for the vector files")
    options = parser.parse_args(arguments)
    os.makedirs(options.output, exist_ok=True)
    for name, build, compact in CASES:
        if options.cases and name not in options.cases:
            continue
        table, lines = build()
        report(name, lines, write_case(options.output, name, table, lines, compact))


if __name__ == "__main__":
    main(sys.argv[1:])
