# ==============================================================================
#  msp_model.py  bit-exact reference model of Vierzon-MSP
# ==============================================================================

from collections import deque, namedtuple
from dataclasses import dataclass, field as dataclass_field

# ------------------------------------------------------------------------------
#  Sizes and codes
# ------------------------------------------------------------------------------

N_UNITS          = 12
UNITS_PER_GROUP  = 4
N_LINKS          = 4
N_SEGMENTS       = 6
BEATS            = 4
TABLE_WORDS      = 256
N_TABLES         = 5
LATENCY          = 28
FIRST_WORD_CYCLE = 25
REALIGN_COUNT    = 4
ERROR_EDGE       = 6
MOVED_EDGE       = 2
COMPARE_CYCLE    = 21
NULL_WORD        = 0x00000001
COUNTER_MAX      = 0xFFFF

HEADER_CODE      = 0xC
TRAILER_CODE     = 0xE

CHECK_MARKER     = 0
CHECK_HEADER     = 1
CHECK_TRAILER    = 2
CHECK_CROSSING   = 3
PHASE_MOVED      = 1 << 16

WINDOW_TABLE     = 0
PATTERNS         = ((1, 2, 3), (1, 2, 4), (1, 3, 4), (2, 3, 4))

OKAY             = 0
SLVERR           = 2
DECERR           = 3

# ------------------------------------------------------------------------------
#  Register map
# ------------------------------------------------------------------------------

REG_ID             = 0x00
REG_CTRL           = 0x04
REG_STATUS         = 0x08
REG_LINK_ERR       = 0x0C
REG_LINK_MASK      = 0x10
REG_ETA_WIN        = 0x14
REG_COEF_S1        = 0x18
REG_COEF_S2        = 0x1C
REG_COEF_S3        = 0x20
REG_MBIST_FAIL_MAP = 0x24
REG_CROSSINGS      = 0x28
REG_QUAL_MIN       = 0x2C
REG_ERR_CNT1       = 0x30
REG_SEED_EN_S1_LO  = 0x40

TABLE_SPACE        = 0x2000
BROADCAST_TARGET   = 7

ID_VALUE           = 0x4D530200
ETA_WIN_RESET      = 0x7F7F
SEED_EN_RESET      = (1 << 64) - 1


class ModelError(Exception):
    pass


def bits(value, high, low):
    return value >> low & ((1 << (high - low + 1)) - 1)


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def clamp(value, low, high):
    return max(low, min(high, value))


def merge_bytes(old, data, strobe):
    for byte in range(4):
        if strobe >> byte & 1:
            mask = 0xFF << (8 * byte)
            old = (old & ~mask) | (data & mask)
    return old & 0xFFFFFFFF


def strobe_mask(strobe):
    return merge_bytes(0, 0xFFFFFFFF, strobe)


# ------------------------------------------------------------------------------
#  Segments
# ------------------------------------------------------------------------------

Segment = namedtuple("Segment", "station index quality eta bend phi")


def decode_segment(station, index, word):
    return Segment(station, index,
                   bits(word, 30, 27),
                   bits(word, 26, 20),
                   signed(bits(word, 19, 12), 8),
                   bits(word, 11, 0))


def seed_bin(segment):
    return (segment.bend & 0xFF) >> 5 << 3 | segment.eta >> 4


def window_address(segment):
    return (segment.station - 1) << 6 | seed_bin(segment)


def other_stations(station):
    return [other for other in range(1, N_LINKS + 1) if other != station]


# ------------------------------------------------------------------------------
#  msp_link_rx
# ------------------------------------------------------------------------------

class FramePhase:
    """Shared frame phase counter, acceptance and realignment."""

    def __init__(self, initial_phase=0):
        self.value = initial_phase & 3
        self.accepting = False
        self.realign = False
        self.count = 0
        self.count_phase = 0

    def cycle(self, shown, unmasked, run, in_flight):
        phase = self.value
        majority = 2 * shown > unmasked
        moved = False

        # end of a realignment, at any majority once drained
        if majority and self.realign:
            if not in_flight:
                if phase != 0:
                    phase = 0
                    moved = True
                self.realign = False
                self.count = 0

        # off-phase majorities
        elif majority and phase != 0:
            if self.accepting:
                if self.count and phase == self.count_phase:
                    self.count += 1
                else:
                    self.count = 1
                    self.count_phase = phase
                if self.count == REALIGN_COUNT:
                    self.realign = True
                    self.accepting = False
            elif not in_flight:
                phase = 0
        elif majority and self.accepting:
            self.count = 0

        # acceptance at phase 0
        accepted = False
        if phase == 0:
            accepted = bool(run) and not self.realign
            self.accepting = accepted
            if not accepted and not self.realign:
                self.count = 0

        self.value = (phase + 1) & 3
        return phase, accepted, moved


class LinkRx:
    """One station link: beats of the open crossing and checks 1 to 3."""

    def __init__(self, station):
        self.station = station
        self.markers = [0] * BEATS
        self.beats = [0] * BEATS

    def capture(self, beat, frame, data):
        self.markers[beat] = frame & 1
        self.beats[beat] = data & ((1 << 64) - 1)

    def word(self, number):
        return self.beats[number // 2] >> (32 * (number % 2)) & 0xFFFFFFFF

    def crossing_number(self):
        return self.word(0) & 0xFFF

    def check(self):
        header = self.word(0)
        trailer = self.word(7)

        if self.markers != [1, 0, 0, 0]:
            return CHECK_MARKER
        if (bits(header, 31, 28) != HEADER_CODE
                or bits(header, 27, 26) != self.station - 1
                or bits(header, 25, 23) > N_SEGMENTS
                or bits(header, 22, 12)):
            return CHECK_HEADER
        if (bits(trailer, 31, 28) != TRAILER_CODE
                or bits(trailer, 27, 26) != self.station - 1
                or bits(trailer, 25, 12)
                or trailer & 0xFFF != header & 0xFFF):
            return CHECK_TRAILER
        return None

    def segments(self):
        count = bits(self.word(0), 25, 23)
        result = []
        for index in range(N_SEGMENTS):
            word = self.word(index + 1)
            if index < count and word >> 31:
                result.append(decode_segment(self.station, index, word))
            else:
                result.append(None)
        return result


def check_links(links, link_mask):
    """Checks 1 to 4 of one crossing; returns causes and station segments."""
    causes = [None] * N_LINKS
    passing = []
    for number, link in enumerate(links):
        if link_mask >> number & 1:
            continue
        causes[number] = link.check()
        if causes[number] is None:
            passing.append(number)

    # check 4 against the lowest passing link
    if passing:
        reference = links[passing[0]].crossing_number()
        for number in passing:
            if links[number].crossing_number() != reference:
                causes[number] = CHECK_CROSSING

    stations = {}
    for number, link in enumerate(links):
        usable = not link_mask >> number & 1 and causes[number] is None
        stations[link.station] = link.segments() if usable else [None] * N_SEGMENTS
    return causes, stations


# ------------------------------------------------------------------------------
#  msp_seed_sel
# ------------------------------------------------------------------------------

class SeedSel:

    def __init__(self, n_units):
        self.n_units = n_units

    def candidates(self, stations, seed_enable):
        result = []
        for station in (1, 2, 3):
            for segment in stations[station]:
                if segment is not None and seed_enable[station - 1] >> seed_bin(segment) & 1:
                    result.append(segment)
        result.sort(key=lambda segment: (-segment.quality, segment.station, segment.index))
        return result

    def select(self, stations, seed_enable):
        seeds = self.candidates(stations, seed_enable)[:self.n_units]
        return seeds + [None] * (self.n_units - len(seeds))


# ------------------------------------------------------------------------------
#  msp_table_group
# ------------------------------------------------------------------------------

class TableGroup:
    """Window table W and momentum tables M0 to M3 of one group."""

    def __init__(self, number):
        self.number = number
        self.words = [[None] * TABLE_WORDS for _ in range(N_TABLES)]

    def write(self, table, address, data, strobe=0xF):
        old = self.words[table][address]
        self.words[table][address] = merge_bytes(old or 0, data, strobe)

    def peek(self, table, address):
        return self.words[table][address]

    def read(self, table, address):
        # An unwritten word is an X in the SRAM, so no case may depend on it.
        value = self.words[table][address]
        if value is None:
            raise ModelError("group %d table %d word %d read before written"
                             % (self.number, table, address))
        return value


# ------------------------------------------------------------------------------
#  msp_track_unit
# ------------------------------------------------------------------------------

@dataclass
class Candidate:
    unit: int
    seed: Segment = None
    window: int = None
    predictions: dict = dataclass_field(default_factory=dict)
    matches: dict = dataclass_field(default_factory=dict)
    track: bool = False
    patterns: list = dataclass_field(default_factory=list)
    pattern: int = None
    pt: int = 0
    charge: int = 0
    quality: int = 0
    valid: bool = False
    phi: int = 0
    eta: int = 0
    segments: dict = dataclass_field(default_factory=dict)


def predict_phi(seed, coefficient):
    return seed.phi + ((seed.bend * coefficient) >> 4)


def momentum_index(d1, d2):
    q1 = clamp(d1 >> 3, -16, 15)
    q2 = clamp(d2 >> 4, -8, 7)
    return (q1 & 0x1F) << 4 | (q2 & 0xF)


def decode_entry(entry):
    return bits(entry, 15, 7), bits(entry, 6, 6), bits(entry, 5, 2)


class TrackUnit:

    def __init__(self, unit):
        self.unit = unit
        self.group = unit // UNITS_PER_GROUP

    def run(self, seed, stations, tables, csr):
        candidate = Candidate(self.unit, seed)
        if seed is None:
            return candidate

        # window word
        window = tables.read(WINDOW_TABLE, window_address(seed))
        candidate.window = window
        widths = [bits(window, 9, 0), bits(window, 19, 10), bits(window, 29, 20)]
        eta_window = csr.eta_window(bits(window, 30, 30))
        need3 = bits(window, 31, 31)

        # extrapolation and best match per station
        for number, station in enumerate(other_stations(seed.station)):
            prediction = predict_phi(seed, csr.coefficient(seed.station, station))
            candidate.predictions[station] = prediction
            best = None
            for segment in stations[station]:
                if segment is None:
                    continue
                distance = abs(segment.phi - prediction)
                if distance > widths[number] or abs(segment.eta - seed.eta) > eta_window:
                    continue
                if best is None or distance < abs(best.phi - prediction):
                    best = segment
            if best is not None:
                candidate.matches[station] = best

        candidate.track = len(candidate.matches) >= (3 if need3 else 2)
        if not candidate.track:
            return candidate

        # momentum tables of every pattern the track has
        phis = {seed.station: seed.phi}
        phis.update({station: segment.phi for station, segment in candidate.matches.items()})
        best_quality = -1
        for pattern, (first, second, third) in enumerate(PATTERNS):
            if not all(station in phis for station in (first, second, third)):
                continue
            candidate.patterns.append(pattern)
            index = momentum_index(phis[second] - phis[first], phis[third] - phis[second])
            word = tables.read(1 + pattern, index >> 1)
            pt, charge, quality = decode_entry(word >> (16 * (index & 1)) & 0xFFFF)
            if quality > best_quality:
                best_quality = quality
                candidate.pattern = pattern
                candidate.pt, candidate.charge, candidate.quality = pt, charge, quality

        candidate.valid = candidate.quality > 0
        candidate.phi = seed.phi >> 2
        candidate.eta = seed.eta
        candidate.segments = {seed.station: seed.index}
        candidate.segments.update({station: segment.index
                                   for station, segment in candidate.matches.items()})
        return candidate


# ------------------------------------------------------------------------------
#  msp_sort
# ------------------------------------------------------------------------------

def muon_word(candidate):
    if candidate is None:
        return NULL_WORD
    word = (candidate.pt & 0x1FF) << 23
    word |= (candidate.charge & 1) << 22
    word |= (candidate.quality & 0xF) << 18
    word |= (candidate.phi & 0x3FF) << 8
    word |= (candidate.eta & 0x7F) << 1
    return word | (bin(word).count("1") + 1) % 2


def shares_segment(first, second):
    return any(second.segments.get(station) == index
               for station, index in first.segments.items())


def rank_key(candidate):
    return (candidate.quality, candidate.pt, -candidate.unit)


class Sort:

    def __init__(self):
        self.removed = []
        self.below = []

    def select(self, candidates, qual_min=0):
        # A candidate below QUAL_MIN is dropped before the rounds, so it is
        # neither sent nor removes another.
        self.below = [candidate for candidate in candidates
                      if candidate.valid and candidate.quality < qual_min]
        remaining = [candidate for candidate in candidates
                     if candidate.valid and candidate.quality >= qual_min]
        sent = []
        self.removed = []
        for _ in range(4):
            if not remaining:
                sent.append(None)
                continue
            best = max(remaining, key=rank_key)
            sent.append(best)
            removed = [candidate for candidate in remaining
                       if candidate is not best and shares_segment(candidate, best)]
            self.removed.append(removed)
            remaining = [candidate for candidate in remaining
                         if candidate is not best and not shares_segment(candidate, best)]
        return sent

    def words(self, candidates, qual_min=0):
        return [muon_word(candidate) for candidate in self.select(candidates, qual_min)]


# ------------------------------------------------------------------------------
#  msp_axi_csr
# ------------------------------------------------------------------------------

class AxiCsr:
    """Registers and table access as seen from AXI; MBIST is not modelled."""

    def __init__(self, block):
        self.block = block
        self.reset()

    def reset(self):
        self.run = 0
        self.tbl_valid = 0
        self.link_err = 0
        self.link_mask = 0
        self.eta_win = ETA_WIN_RESET
        self.coef = [0, 0, 0]
        self.crossings = 0
        self.err_cnt = [0] * N_LINKS
        self.seed_en = [SEED_EN_RESET] * 3
        self.qual_min = 0

    # configuration as the units see it
    def coefficient(self, seed_station, station):
        byte = other_stations(seed_station).index(station)
        return signed(self.coef[seed_station - 1] >> (8 * byte), 8)

    def eta_window(self, select):
        return bits(self.eta_win, 14, 8) if select else bits(self.eta_win, 6, 0)

    def count_error(self, link, cause):
        self.link_err |= 1 << (4 * link + cause)
        self.err_cnt[link] = min(self.err_cnt[link] + 1, COUNTER_MAX)

    # table space
    def _table_target(self, address):
        target = address >> 13
        table = bits(address, 12, 10)
        groups = self.block.groups
        if target == BROADCAST_TARGET:
            selected = groups
        elif 1 <= target <= len(groups):
            selected = [groups[target - 1]]
        else:
            return None, None
        if table >= N_TABLES:
            return None, None
        return selected, table

    def write(self, address, data, strobe=0xF):
        address &= 0xFFFC
        if address < TABLE_SPACE:
            return self._write_register(address, data & 0xFFFFFFFF, strobe)
        groups, table = self._table_target(address)
        if groups is None:
            return DECERR
        if not self.block.idle:
            return SLVERR
        for group in groups:
            group.write(table, bits(address, 9, 2), data, strobe)
        return OKAY

    def read(self, address):
        address &= 0xFFFC
        if address < TABLE_SPACE:
            return self._read_register(address)
        groups, table = self._table_target(address)
        if groups is None:
            return DECERR, 0
        if address >> 13 == BROADCAST_TARGET or not self.block.idle:
            return SLVERR, 0
        value = groups[0].peek(table, bits(address, 9, 2))
        return OKAY, 0 if value is None else value

    # registers
    def _write_register(self, address, data, strobe):
        if address in (REG_ID, REG_STATUS, REG_MBIST_FAIL_MAP, REG_CROSSINGS):
            return SLVERR
        if address == REG_CTRL:
            data &= strobe_mask(strobe)
            run = data & 1
            if strobe & 1 and run and not self.tbl_valid:
                return SLVERR
            if strobe & 1:
                self.run = run
            if strobe & 2 and data >> 8 & 1:
                self.tbl_valid = 1
            return OKAY
        if address == REG_LINK_ERR:
            self.link_err &= ~(data & strobe_mask(strobe))
            return OKAY
        if address == REG_LINK_MASK:
            self.link_mask = merge_bytes(self.link_mask, data, strobe) & 0xF
            return OKAY
        if address == REG_ETA_WIN:
            self.eta_win = merge_bytes(self.eta_win, data, strobe) & 0x7F7F
            return OKAY
        if REG_COEF_S1 <= address <= REG_COEF_S3:
            number = (address - REG_COEF_S1) // 4
            self.coef[number] = merge_bytes(self.coef[number], data, strobe) & 0xFFFFFF
            return OKAY
        if REG_ERR_CNT1 <= address < REG_ERR_CNT1 + 4 * N_LINKS:
            link = (address - REG_ERR_CNT1) // 4
            self.err_cnt[link] &= ~strobe_mask(strobe) & COUNTER_MAX
            return OKAY
        if address == REG_QUAL_MIN:
            if strobe & 1:
                self.qual_min = data & 0xF
            return OKAY
        if REG_SEED_EN_S1_LO <= address < REG_SEED_EN_S1_LO + 24:
            number, half = divmod((address - REG_SEED_EN_S1_LO) // 4, 2)
            old = self.seed_en[number] >> (32 * half) & 0xFFFFFFFF
            new = merge_bytes(old, data, strobe)
            self.seed_en[number] &= ~(0xFFFFFFFF << (32 * half))
            self.seed_en[number] |= new << (32 * half)
            return OKAY
        return DECERR

    def status(self):
        frame_phase = self.block.frame_phase
        return (int(self.block.idle)
                | int(frame_phase.accepting) << 1
                | int(frame_phase.realign) << 2
                | self.tbl_valid << 3)

    def _read_register(self, address):
        values = {
            REG_ID:             ID_VALUE | self.block.n_units,
            REG_CTRL:           self.run,
            REG_STATUS:         self.status(),
            REG_LINK_ERR:       self.link_err,
            REG_LINK_MASK:      self.link_mask,
            REG_ETA_WIN:        self.eta_win,
            REG_COEF_S1:        self.coef[0],
            REG_COEF_S2:        self.coef[1],
            REG_COEF_S3:        self.coef[2],
            REG_MBIST_FAIL_MAP: 0,
            REG_CROSSINGS:      self.crossings,
            REG_QUAL_MIN:       self.qual_min,
        }
        for link in range(N_LINKS):
            values[REG_ERR_CNT1 + 4 * link] = self.err_cnt[link]
        for number in range(6):
            station, half = divmod(number, 2)
            value = self.seed_en[station] >> (32 * half) & 0xFFFFFFFF
            values[REG_SEED_EN_S1_LO + 4 * number] = value
        if address not in values:
            return DECERR, 0
        return OKAY, values[address]


# ------------------------------------------------------------------------------
#  msp
# ------------------------------------------------------------------------------

@dataclass
class Crossing:
    start: int
    causes: int = 0
    link_causes: list = None
    stations: dict = None
    seeds: list = None
    candidates: list = None
    qual_min: int = None
    below: list = None
    sent: list = None
    removed: list = None
    words: list = None


Output = namedtuple("Output", "valid first data")
IDLE_OUTPUT = Output(0, 0, 0)


class Msp:
    """Whole block, stepped once per core cycle with the pin values."""

    def __init__(self, n_units=N_UNITS, initial_phase=0):
        if n_units % UNITS_PER_GROUP or not 8 <= n_units <= 16:
            raise ModelError("N_UNITS must be 8, 12 or 16")
        self.n_units = n_units
        self.groups = [TableGroup(number) for number in range(n_units // UNITS_PER_GROUP)]
        self.csr = AxiCsr(self)
        self.links = [LinkRx(station) for station in range(1, N_LINKS + 1)]
        self.frame_phase = FramePhase(initial_phase)
        self.seed_sel = SeedSel(n_units)
        self.units = [TrackUnit(unit) for unit in range(n_units)]
        self.sort = Sort()
        self.cycle = 0
        self.open = None
        self.in_flight_starts = deque()
        self.outputs = {}
        self.accepted = []
        self.phase_moves = 0
        self.moved_pending = False
        self.updates = []
        self.sorts = {}
        self.qual_min_held = self.csr.qual_min

    def in_flight(self, cycle=None):
        cycle = self.cycle if cycle is None else cycle
        while self.in_flight_starts and self.in_flight_starts[0] + LATENCY < cycle:
            self.in_flight_starts.popleft()
        return bool(self.in_flight_starts)

    @property
    def idle(self):
        return not self.csr.run and not self.in_flight()

    def step(self, pins):
        """pins: four (frame, data) pairs, link 1 first."""
        cycle = self.cycle
        unmasked = [number for number in range(N_LINKS) if not self.csr.link_mask >> number & 1]
        shown = sum(pins[number][0] & 1 for number in unmasked)
        phase, accepted, moved = self.frame_phase.cycle(shown, len(unmasked), self.csr.run,
                                                        self.in_flight(cycle))

        if moved:
            self.updates.append((cycle + MOVED_EDGE, None, None))
            self.phase_moves += 1
            self.moved_pending = True

        if accepted:
            self.open = Crossing(cycle)
            self.csr.crossings = (self.csr.crossings + 1) & 0xFFFFFFFF
            self.in_flight_starts.append(cycle)
            if self.moved_pending:
                self.open.causes |= PHASE_MOVED
                self.moved_pending = False

        # frame assembly
        if self.open is not None:
            beat = cycle - self.open.start
            if beat != phase:
                raise ModelError("frame phase moved inside an accepted crossing")
            for link, (frame, data) in zip(self.links, pins):
                link.capture(beat, frame, data)
            if beat == BEATS - 1:
                self.process(self.open)
                self.accepted.append(self.open)
                self.open = None

        # The sort compares with the QUAL_MIN that the register holds in the
        # compare cycle. A write made before step(c) takes effect at the edge
        # that ends cycle c, so it is held from cycle c + 1 on.
        crossing = self.sorts.pop(cycle, None)
        if crossing is not None:
            self.sort_crossing(crossing, self.qual_min_held)
        self.qual_min_held = self.csr.qual_min

        self.apply_updates(cycle)
        self.cycle += 1
        return self.outputs.pop(cycle, IDLE_OUTPUT)

    def apply_updates(self, last_cycle):
        # A register write made before step(c) takes effect at the edge that
        # ends cycle c, ahead of the updates of that edge, which come here.
        due = [update for update in self.updates if update[0] <= last_cycle]
        self.updates = [update for update in self.updates if update[0] > last_cycle]
        for _, link, cause in due:
            if link is None:
                self.csr.link_err |= PHASE_MOVED
            else:
                self.csr.count_error(link, cause)

    def process(self, crossing):
        causes, stations = check_links(self.links, self.csr.link_mask)
        for link, cause in enumerate(causes):
            if cause is not None:
                self.updates.append((crossing.start + ERROR_EDGE, link, cause))
                crossing.causes |= 1 << (4 * link + cause)
        crossing.link_causes = causes
        crossing.stations = stations

        crossing.seeds = self.seed_sel.select(stations, self.csr.seed_en)
        crossing.candidates = [unit.run(seed, stations, self.groups[unit.group], self.csr)
                               for unit, seed in zip(self.units, crossing.seeds)]
        self.sorts[crossing.start + COMPARE_CYCLE] = crossing

    def sort_crossing(self, crossing, qual_min):
        crossing.qual_min = qual_min
        crossing.sent = self.sort.select(crossing.candidates, qual_min)
        crossing.below = list(self.sort.below)
        crossing.removed = [candidate for round_removed in self.sort.removed
                            for candidate in round_removed]
        crossing.words = [muon_word(candidate) for candidate in crossing.sent]

        for number, word in enumerate(crossing.words):
            cycle = crossing.start + FIRST_WORD_CYCLE + number
            self.outputs[cycle] = Output(1, int(number == 0), word)

    def settle(self):
        """Completes what the crossings stepped so far still owe, as once the
        links have gone quiet and no register changes: their register updates
        and their sorts, with QUAL_MIN as it now stands."""
        for cycle in sorted(self.sorts):
            self.sort_crossing(self.sorts.pop(cycle), self.csr.qual_min)
        self.apply_updates(float("inf"))

    def run(self, lines):
        """Steps a list of pin lines and returns the output of every cycle.

        The crossings stepped are settled at the end. A write that must meet
        one of them at its own edge is made between calls of step().
        """
        outputs = [self.step(pins) for pins in lines]
        self.settle()
        return outputs
