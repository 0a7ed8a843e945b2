from collections import Counter, namedtuple

INDEX_BITS = 24
INDEX_MOD = 1 << INDEX_BITS
LEAD_MIN = 32
LEAD_LIMIT = 1 << 23
HELD_MAX = 3
LATENCY = 6
STAGE_AHEAD = 16
BANDS = 4
TERMS_MAX = 4

Descriptor = namedtuple("Descriptor", "band start")
Cycle = namedtuple("Cycle", "hop_ready m_valid m_data")


# ROUNDING AND SATURATION

def rnd(value, shift):
    half = 1 << (shift - 1)
    if value >= 0:
        return (value + half) >> shift
    return -((-value + half) >> shift)


def sat(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, value))


def is_tie(value, shift):
    return value % (1 << shift) == 1 << (shift - 1)


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


# PACKING

def pack_sample(i, q):
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


def unpack_sample(word):
    return signed(word, 16), signed(word >> 16, 16)


def pack_entry(step, amplitudes):
    """step is (ri, rq); amplitudes is four (ai, aq) pairs."""
    word = (step[0] & 0xFFFF) | ((step[1] & 0xFFFF) << 16)
    for j, (ai, aq) in enumerate(amplitudes):
        word |= (ai & 0x7FF) << (32 + 22 * j)
        word |= (aq & 0x7FF) << (43 + 22 * j)
    return word


def unpack_entry(word):
    step = (signed(word, 16), signed(word >> 16, 16))
    amplitudes = [(signed(word >> (32 + 22 * j), 11), signed(word >> (43 + 22 * j), 11))
                  for j in range(4)]
    return step, amplitudes


# BLOCK

class Block:
    """State right after a sample reset, advanced one clock edge per call of clock()."""

    def __init__(self, terms, table):
        if not 2 <= terms <= TERMS_MAX:
            raise ValueError("TERMS must be 2 to 4")
        self.terms = terms
        self.table = [[unpack_entry(table[band][k]) for k in range(terms)] for band in range(BANDS)]
        self.edge = 0
        self.count = 0                                     # samples transferred, mod 2^24
        self.held = []                                     # accepted descriptors, oldest first
        self.incoming = None                               # accepted at the previous edge
        self.stage_next = False                            # sample n0 - 16 transferred at the previous edge
        self.staged = [((0, 0), [(0, 0)] * 4)] * terms
        self.active_step = [(0, 0)] * terms
        self.history = [[(0, 0)] * 4 for _ in range(terms)]  # z at the last four edges, oldest first
        self.load = None                                   # (j, amplitudes) while A_j are loaded
        self.pipe = {}                                     # output edge -> y word
        self.hop_ready = 1
        self.m_valid = 0
        self.m_data = 0
        self.rejected = 0
        self.rejected_count = 0
        self.band = 0
        self.band_active = 0
        self.events = []
        self.coverage = Counter()
        self.z = [(0, 0)] * terms
        self.term = [(0, 0)] * terms
        self.c = (1 << 16, 0)

    def status(self):
        return {"rejected": self.rejected, "rejected_count": self.rejected_count,
                "band": self.band, "band_active": self.band_active,
                "held": len(self.held), "index": self.count}

    def _narrow(self, site, value, shift, width):
        if shift:
            if is_tie(value, shift):
                self.coverage[site + ".tie" + ("+" if value > 0 else "-")] += 1
            value = rnd(value, shift)
        result = sat(value, width)
        if result != value:
            self.coverage[site + ".sat" + ("+" if value > 0 else "-")] += 1
        return result

    def _step(self, z, r):
        zi, zq = z
        ri, rq = r
        return (self._narrow("step", zi * ri - zq * rq, 15, 26),
                self._narrow("step", zi * rq + zq * ri, 15, 26))

    def clock(self, s_valid, s_data, hop_valid, hop_band, hop_start):
        """Apply the inputs of one cycle at the next rising edge and return the outputs after it."""
        self.edge += 1
        edge = self.edge
        index = self.count
        hop_transfer = bool(hop_valid) and bool(self.hop_ready)

        # descriptor from the previous edge becomes held
        if self.incoming is not None:
            self.held.append(self.incoming)
            self.incoming = None

        # staging copy, one edge after sample n0 - 16
        if self.stage_next:
            band = self.held[0].band
            self.staged = list(self.table[band])
            self.events.append((edge, "stage", band))
        self.stage_next = False

        # hop start at sample n0
        if s_valid and self.held and self.held[0].start == index:
            desc = self.held.pop(0)
            self.active_step = [entry[0] for entry in self.staged]
            self.load = (0, [entry[1] for entry in self.staged])
            self.band = desc.band
            self.band_active = 1
            self.events.append((edge, "start", desc.band, desc.start))
        if s_valid and self.held and (self.held[0].start - STAGE_AHEAD) % INDEX_MOD == index:
            self.stage_next = True

        # generator bank
        z = []
        for k in range(self.terms):
            if self.load is not None:
                j, amplitudes = self.load
                ai, aq = amplitudes[k][j]
                value = (ai << 13, aq << 13)
            else:
                value = self._step(self.history[k][0], self.active_step[k])
            self.history[k] = self.history[k][1:] + [value]
            z.append(value)
        if self.load is not None:
            j = self.load[0] + 1
            self.load = (j, self.load[1]) if j < 4 else None
        self.z = z

        # sum tree
        self.term = [(self._narrow("term", zi, 8, 18), self._narrow("term", zq, 8, 18)) for zi, zq in z]
        ci = self._narrow("c", (1 << 16) + sum(t[0] for t in self.term), 0, 18)
        cq = self._narrow("c", sum(t[1] for t in self.term), 0, 18)
        self.c = (ci, cq)

        # sample path
        if s_valid:
            xi, xq = unpack_sample(s_data)
            yi = self._narrow("y", xi * ci - xq * cq, 16, 16)
            yq = self._narrow("y", xi * cq + xq * ci, 16, 16)
            self.pipe[edge + LATENCY] = pack_sample(yi, yq)
            self.count = (self.count + 1) % INDEX_MOD

        # descriptor judged against the held set after this edge's start
        if hop_transfer:
            desc = Descriptor(hop_band & 3, hop_start % INDEX_MOD)
            lead = (desc.start - index) % INDEX_MOD
            accepted = LEAD_MIN <= lead < LEAD_LIMIT
            if accepted and self.held:
                spacing = (desc.start - self.held[-1].start) % INDEX_MOD
                accepted = LEAD_MIN <= spacing < LEAD_LIMIT
            if accepted:
                self.incoming = desc
                self.events.append((edge, "accept", desc.band, desc.start))
            else:
                self.rejected = 1
                self.rejected_count = min(255, self.rejected_count + 1)
                self.events.append((edge, "reject", desc.band, desc.start))
            if len(self.held) + (self.incoming is not None) > HELD_MAX:
                raise AssertionError("more than three descriptors held")

        # registered outputs
        self.hop_ready = int(len(self.held) <= 1)
        if edge in self.pipe:
            self.m_valid = 1
            self.m_data = self.pipe.pop(edge)
        else:
            self.m_valid = 0
        return Cycle(self.hop_ready, self.m_valid, self.m_data)


class Trace:
    """Outputs per cycle (line n of an expected file) and debug values per stimulus line."""

    def __init__(self):
        self.cycles = []
        self.status = []
        self.z = []
        self.term = []
        self.c = []
        self.index = []
        self.events = []
        self.coverage = Counter()


def simulate(terms, table, stimulus):
    """stimulus is a list of (s_valid, s_data, hop_valid, hop_band, hop_start), one per cycle.

    cycles[n] holds the outputs expected during cycle n, so cycles[0] is the state before
    any input is sampled and stimulus line n is sampled at the edge that opens cycle n + 1.
    z[n], term[n], c[n] and index[n] are the values that correct a sample driven on line n.
    """
    block = Block(terms, table)
    trace = Trace()
    trace.cycles.append(Cycle(block.hop_ready, block.m_valid, block.m_data))
    trace.status.append(block.status())
    for n, line in enumerate(stimulus):
        trace.index.append(block.count)
        cycle = block.clock(*line)
        trace.z.append(block.z)
        trace.term.append(block.term)
        trace.c.append(block.c)
        if n + 1 < len(stimulus):
            trace.cycles.append(cycle)
            trace.status.append(block.status())
    trace.events = block.events
    trace.coverage = block.coverage
    return trace
