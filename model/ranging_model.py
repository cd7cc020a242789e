#!/usr/bin/env python3
import argparse
import heapq
import math
import random
import sys
from collections import Counter, deque

BINS = 1024
IDLE_LIMIT = 4096
QUEUE_PLACES = 8
ZONE_SPACING = {2: 7200, 1: 12300}
START_SPACING = {2: 600, 1: 1100}
STAGE0_READS = {2: 512, 1: 1024}
ATAN_TABLE = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)

OP_DM = 0x01
OP_AXW = 0x02
OP_AXR = 0x03
OP_RDY = 0x04
OP_CRST = 0x05
OP_ARST = 0x06
OP_MARK = 0x07
OP_IRQ = 0x08
OP_END = 0xFF

CTRL = 0x000
STATUS = 0x004
IRQ_STATUS = 0x008
IRQ_ENABLE = 0x00C
ZONE_BASE = 0x100
ZONE_STRIDE = 0x20
ZONE_SIZE = 0x00
SEARCH = 0x04
NOISE = 0x08
THRESHOLD = 0x0C
WINDOW = 0x10
PREAMBLE_BASE = 0x1000

IRQ_TAKEN = 1
IRQ_DROPPED = 2
IRQ_MALFORMED = 4
IRQ_LATE = 8
IRQ_COLLIDED = 16

# a write record with this payload bit lands with the next collided arrival report that the MAC takes
RACE_FLAG = 1 << 45

# a core reset record with this payload bit waits for the next collided arrival report, and the core's clear
# lands payload bits [17:16] clk edges after its take, which is on an s_axi_aclk edge when bit 18 is set
PLACED_FLAG = 1 << 45
PLACED_ALIGNED = 1 << 18

# a register reset record with bit 45 waits in the same way and takes the report on an s_axi_aclk edge, or between
# two with bit 19 set, and the edge that samples the event lies payload bits [18:16] s_axi_aclk edges after the last
# edge before the clear
PLACED_BETWEEN = 1 << 19

TYPE_ARRIVAL = 0
TYPE_NONE = 1
TYPE_SUMMARY = 2

# margins around decisions that depend on back-end timing
DROP_MARGIN = 500
AXI_MARGIN = 200

# a zone start after an idle back end is safe without the margin when it keeps the start spacing,
# or when it comes this far ahead of the end of the first stage's reads
HOLD_FLOOR_MARGIN = 100


class ModelError(Exception):
    pass


def sat16(value):
    return max(-32768, min(32767, value))


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def bitrev(element):
    result = 0
    for bit in range(10):
        result = (result << 1) | ((element >> bit) & 1)
    return result


def quarter_table():
    return [int(math.floor(32767 * math.cos(2 * math.pi * j / BINS) + 0.5)) for j in range(257)]


QUARTER = quarter_table()


def twiddle(m):
    if m <= 256:
        return QUARTER[m], QUARTER[256 - m]
    return -QUARTER[512 - m], QUARTER[m - 256]


TWIDDLE = [twiddle(m) for m in range(512)]


# correlator

def preamble_symbol(nibble, half):
    bits = (nibble >> (2 * half)) & 3
    return bits & 1, bits >> 1


def strip(i, q, s_re, s_im):
    a = 1 - 2 * s_re
    b = 1 - 2 * s_im
    return a * i + b * q, a * q - b * i


def contribution(value, log2_symbols):
    return (value + (1 << log2_symbols)) >> (log2_symbols + 1)


# transform

def transform(re, im, coverage=None):
    re = list(re)
    im = list(im)
    for stage in range(10):
        half_span = 512 >> stage
        saturated = 0
        near_limit = 0
        for butterfly in range(512):
            group = butterfly >> (9 - stage)
            offset = butterfly & (half_span - 1)
            a = 2 * half_span * group + offset
            c = a + half_span
            w_re, w_im = TWIDDLE[offset << stage]
            x_re, x_im = re[a], im[a]
            y_re, y_im = re[c], im[c]
            re[a] = (x_re + y_re + 1) >> 1
            im[a] = (x_im + y_im + 1) >> 1
            d_re = x_re - y_re
            d_im = x_im - y_im
            p_re = (d_re * w_re - d_im * w_im + 32768) >> 16
            p_im = (d_re * w_im + d_im * w_re + 32768) >> 16
            re[c] = sat16(p_re)
            im[c] = sat16(p_im)
            saturated += (re[c] != p_re) + (im[c] != p_im)
            near_limit += (p_re > 32765 or p_re < -32766) + (p_im > 32765 or p_im < -32766)
        if coverage is not None:
            coverage["transform_saturations"] += saturated
            if saturated:
                coverage["transform_saturations_stage%d" % stage] += saturated
            if near_limit:
                coverage["rotated_near_limit_stage%d" % stage] += near_limit
    profile = [None] * BINS
    for element in range(BINS):
        profile[bitrev(element)] = (re[element], im[element])
    return profile


def transform_sum(values, subcarriers, coverage=None):
    re = [0] * BINS
    im = [0] * BINS
    for k in range(subcarriers):
        re[k], im[k] = values[k]
    return transform(re, im, coverage)


# power pass

def compress(power):
    if power <= 0:
        return 0
    exponent = power.bit_length() - 1
    if exponent >= 18:
        mantissa = power >> (exponent - 18)
    else:
        mantissa = power << (18 - exponent)
    return ((exponent + 1) << 18) | (mantissa & 0x3FFFF)


def bin_power(a, b):
    return a[0] * a[0] + a[1] * a[1] + b[0] * b[0] + b[1] * b[1]


def search_length(params, faults=()):
    if "no_clip" in faults:
        return min(params["search_length"], BINS)
    return min(params["search_length"], BINS - 1 - params["window"])


def noise_bins(params, faults=()):
    start = params["noise_start"]
    if "noise_start_even" in faults:
        start &= ~1
    if "noise_start_next" in faults:
        start += 1
    bins = [start + k for k in range(1 << params["noise_log2"])]
    if "noise_no_wrap" in faults:
        return [d for d in bins if d < BINS]
    return [d % BINS for d in bins]


def threshold_of(powers, params, faults=()):
    log2_length = params["noise_log2"]
    total = sum(powers[d] for d in noise_bins(params, faults))
    mean = total >> log2_length
    if "odd_factor_sum" in faults and params["factor"] & 1:
        # the fault adds the unshifted noise sum for factor bit 0 in place of the mean
        return min((mean * (params["factor"] - 1) + total) >> 8, (1 << 33) - 1)
    return min((mean * params["factor"]) >> 8, (1 << 33) - 1)


def is_local_maximum(powers, d):
    return powers[d] > powers[(d - 1) % BINS] and powers[d] >= powers[(d + 1) % BINS]


class Entry:
    def __init__(self, bin_index, power, local_maximum=False):
        self.bin = bin_index
        self.power = power
        self.local_maximum = local_maximum
        self.collided = False

    def __repr__(self):
        return "Entry(%d, %d, %d)" % (self.bin, self.power, self.collided)


class Tracker:
    def __init__(self):
        self.entries = []
        # the entry that the last bin over the threshold entered, and its rival power
        self.entered = None
        self.rival = None


def distance(a, b, wrap):
    gap = abs(a - b)
    return min(gap, BINS - gap) if wrap else gap


def beyond_reach(d, entry_bin, window):
    """A bin in the last block of 16 and an entry in the first, or the reverse, farther apart across the wrap
    than the window reaches from the bin's offset."""
    if d >> 4 == BINS // 16 - 1 and entry_bin >> 4 == 0:
        return window + (d & 15) < 16
    if d >> 4 == 0 and entry_bin >> 4 == BINS // 16 - 1:
        return window < (d & 15) + 1
    return False


def collision_reference(power, shift):
    return min(power + (shift << 18), (1 << 24) - 1)


def joined(rival, power):
    return power if rival is None else max(rival, power)


def place_of(entries, power):
    position = 0
    while position < len(entries) and entries[position].power >= power:
        position += 1
    return position


def tracker_step(tracker, d, power, over, local_maximum, reference, window, wrap, shift, coverage=None, faults=()):
    coverage = coverage if coverage is not None else Counter()
    if not over:
        return
    coverage["bins_over"] += 1
    entries = tracker.entries
    # the fault wrap_missed_entry_N loses the hit across the wrap of list entry N
    # and wrap_tail_unbounded hits list entries 4 to 7 across the wrap wherever the window falls short of it
    hits = [entry for position, entry in enumerate(entries) if distance(d, entry.bin, wrap) <= window
            and not (distance(d, entry.bin, 0) > window and "wrap_missed_entry_%d" % position in faults)
            or ("wrap_tail_unbounded" in faults and wrap and position >= 4 and beyond_reach(d, entry.bin, window))]
    if len(hits) > 1:
        raise ModelError("bin %d hits %d entries" % (d, len(hits)))
    if hits and distance(d, hits[0].bin, 0) > window:
        coverage["hit_across_wrap"] += 1
        coverage["hit_across_wrap_entry_%d" % entries.index(hits[0])] += 1
    if hits:
        entry = hits[0]
        if entry is not tracker.entered:
            raise ModelError("bin %d hits entry %d, which the last bin over the threshold did not enter"
                             % (d, entries.index(entry)))
        if entry.power < power:
            if entry.local_maximum:
                tracker.rival = joined(tracker.rival, entry.power)
                coverage["rival_joined"] += 1
            entries.remove(entry)
            if any(other.power == power for other in entries):
                coverage["ties"] += 1
            entry.bin = d
            entry.power = power
            entry.local_maximum = local_maximum
            collided = tracker.rival is not None and collision_reference(tracker.rival, shift) >= power
            coverage["replaced_collided" if collided else "replaced_clear"] += 1
            if entry.collided and not collided:
                coverage["collided_cleared"] += 1
            # the fault collided_kept is the earlier rule, in which a replacement kept the flag
            if "collided_kept" not in faults:
                entry.collided = collided
            entries.insert(place_of(entries, power), entry)
            coverage["replaced"] += 1
        else:
            if entry.power == power:
                coverage["ties"] += 1
            if local_maximum and reference >= entry.power:
                if not entry.collided:
                    coverage["collided"] += 1
                entry.collided = True
            elif local_maximum:
                coverage["collision_refused"] += 1
            # the fault rival_low_bits loses a rival whose code agrees with the bin's from bit 14 up
            if local_maximum and "rival_low_bits" in faults and tracker.rival is not None \
                    and tracker.rival >> 14 == power >> 14:
                tracker.rival = power
                coverage["rival_joined"] += 1
            elif local_maximum:
                tracker.rival = joined(tracker.rival, power)
                coverage["rival_joined"] += 1
        return
    if any(other.power == power for other in entries):
        coverage["ties"] += 1
    if len(entries) == QUEUE_PLACES:
        if power <= entries[-1].power:
            coverage["overflow_ignored"] += 1
            return
        entries.pop()
        coverage["overflow_dropped"] += 1
    entry = Entry(d, power, local_maximum)
    entries.insert(place_of(entries, power), entry)
    tracker.entered = entry
    tracker.rival = None
    coverage["inserted"] += 1


def search(powers, params, faults=(), coverage=None):
    coverage = coverage if coverage is not None else Counter()
    threshold = compress(threshold_of(powers, params, faults))
    coverage["noise_odd_start"] += params["noise_start"] & 1
    coverage["noise_wrapped"] += params["noise_start"] + (1 << params["noise_log2"]) > BINS
    shift = params["collision_shift"]
    tracker = Tracker()
    for k in range(search_length(params, faults)):
        d = (params["search_start"] + k) % BINS
        power = compress(powers[d])
        tracker_step(tracker, d, power, power > threshold, is_local_maximum(powers, d),
                     collision_reference(power, shift), params["window"], params["wrap"], shift, coverage, faults)
    return tracker.entries


# estimator

def delay_fraction(minus, centre, plus):
    numerator = plus - minus
    denominator = 2 * centre - minus - plus
    if denominator <= 0:
        return 0
    sign = (numerator > 0) - (numerator < 0)
    if abs(numerator) >= denominator:
        return 32 * sign
    return sign * ((32 * abs(numerator)) // denominator)


def phase_of(a, b):
    x0 = b[0] * a[0] + b[1] * a[1]
    y0 = b[1] * a[0] - b[0] * a[1]
    if x0 < 0:
        x, y, z = -x0, -y0, 32768
    else:
        x, y, z = x0, y0, 0
    for i, angle in enumerate(ATAN_TABLE):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), (z + angle) % 65536
        else:
            x, y, z = x - (y >> i), y + (x >> i), (z - angle) % 65536
    return z >> 4


def estimate(entry, profile_a, profile_b, powers):
    d = entry.bin
    fraction = delay_fraction(powers[(d - 1) % BINS], powers[d], powers[(d + 1) % BINS])
    delay = (64 * d + fraction) % 65536
    power = (compress(powers[d]) >> 8) & 0xFFFF
    phase = phase_of(profile_a[d], profile_b[d])
    return delay, power, phase


# report words

def report_word(kind_of_report, last, kind=0, late=0, collided=0, index=0, sequence=0,
                delay=0, power=0, phase=0):
    return ((kind_of_report << 62) | (last << 61) | (kind << 60) | (late << 59) | (collided << 58)
            | (index << 55) | ((sequence & 0xFF) << 47) | ((delay & 0xFFFF) << 31)
            | ((power & 0xFFFF) << 15) | ((phase & 0xFFF) << 3))


def summary_word(first_missing, dropped, malformed):
    return report_word(TYPE_SUMMARY, 1, sequence=first_missing,
                       delay=(min(dropped, 255) << 8) | min(malformed, 255))


def decode_word(word):
    fields = {
        "type": word >> 62,
        "last": (word >> 61) & 1,
        "kind": (word >> 60) & 1,
        "late": (word >> 59) & 1,
        "collided": (word >> 58) & 1,
        "index": (word >> 55) & 7,
        "sequence": (word >> 47) & 0xFF,
        "delay": (word >> 31) & 0xFFFF,
        "power": (word >> 15) & 0xFFFF,
        "phase": (word >> 3) & 0xFFF,
    }
    return fields


def describe_word(word):
    f = decode_word(word)
    if f["type"] == TYPE_SUMMARY:
        return "summary first %d dropped %d malformed %d" % (f["sequence"], f["delay"] >> 8,
                                                             f["delay"] & 0xFF)
    if f["type"] == TYPE_NONE:
        return "zone %d kind %d late %d no arrival" % (f["sequence"], f["kind"], f["late"])
    phase = f["phase"] - 4096 if f["phase"] & 0x800 else f["phase"]
    return ("zone %d kind %d late %d #%d%s delay %.3f power 0x%04x phase %d%s"
            % (f["sequence"], f["kind"], f["late"], f["index"], " last" if f["last"] else "",
               f["delay"] / 64.0, f["power"], phase, " collided" if f["collided"] else ""))


# zone back end

def zone_reports(sum_a, sum_b, params, sequence, kind, late, faults=(), coverage=None):
    coverage = coverage if coverage is not None else Counter()
    profile_a = transform_sum(sum_a, params["subcarriers"], coverage)
    profile_b = transform_sum(sum_b, params["subcarriers"], coverage)
    powers = [bin_power(profile_a[d], profile_b[d]) for d in range(BINS)]
    entries = search(powers, params, faults, coverage)
    if not entries:
        return [report_word(TYPE_NONE, 1, kind, late, sequence=sequence)], entries
    words = []
    for index, entry in enumerate(entries):
        delay, power, phase = estimate(entry, profile_a, profile_b, powers)
        words.append(report_word(TYPE_ARRIVAL, int(index == len(entries) - 1), kind, late,
                                 int(entry.collided), index, sequence, delay, power, phase))
    return words, entries


# back-end timing estimates
# nominal takes the budget table's worst case and fast the zone's own work, so a case is kept
# only when both give the same reports

class Timing:
    def __init__(self, name, sums_read, transform, search, per_report, free_after, take_delay,
                 axi_land, axi_done, release_land):
        self.name = name
        self.sums_read = sums_read
        self.transform = transform
        self.search = search
        self.per_report = per_report
        self.free_after = free_after
        self.take_delay = take_delay
        self.axi_land = axi_land
        self.axi_done = axi_done
        self.release_land = release_land

    def search_done(self, start, params, engines, faults=()):
        transform = self.transform + (5120 if engines == 1 else 0)
        if self.search is None:
            return start + transform + 1300
        return start + transform + (1 << params["noise_log2"]) + search_length(params, faults) + self.search

    def earliest_free(self, start, engines):
        if self.free_after is None:
            return start
        return start + self.free_after + (5120 if engines == 1 else 0)

    def sums_free(self, start, engines):
        return start + self.sums_read + (512 if engines == 1 else 0)


NOMINAL = Timing("nominal", sums_read=530, transform=5146, search=None, per_report=60,
                 free_after=None, take_delay=2, axi_land=8, axi_done=12, release_land=8)
FAST = Timing("fast", sums_read=515, transform=5130, search=20, per_report=20, free_after=None,
              take_delay=1, axi_land=3, axi_done=6, release_land=2)
TIMINGS = {"nominal": NOMINAL, "fast": FAST}


class Zone:
    def __init__(self, sequence, kind, start, params):
        self.sequence = sequence
        self.kind = kind
        self.start = start
        self.params = params
        self.count = [0, 0]
        self.half = None
        self.k = 0
        self.writing = False
        self.bad = False
        self.last = start
        self.sums = [{}, {}]

    def close_symbol(self, faults=(), coverage=None):
        if self.half is None:
            return
        count = self.k % BINS if "count_wraps" in faults else self.k
        if count != self.params["subcarriers"]:
            self.bad = True
            if coverage is not None:
                coverage["symbol_over_1024"] += self.k > BINS
                coverage["symbol_short"] += self.k < self.params["subcarriers"]


class Job:
    def __init__(self, zone, end, words):
        self.zone = zone
        self.end = end
        self.ready = end + 4
        self.words = words
        self.start = None
        self.sums_free = None
        self.computed = None
        self.summary_sent = False


class QueueItem:
    def __init__(self, word, pushed, summary, last):
        self.word = word
        self.pushed = pushed
        self.summary = summary
        self.last = last


class AxiOp:
    def __init__(self, cycle, opcode, payload):
        self.cycle = cycle
        self.opcode = opcode
        self.address = (payload >> 32) & 0x1FFC
        self.data = payload & 0xFFFFFFFF
        self.strobe = (payload >> 48) & 0xF
        self.mask = (payload >> 56) & 0xFFFFFFFF
        self.race = opcode == OP_AXW and bool(payload & RACE_FLAG)
        self.start = None
        self.attempt = None
        self.land = None
        self.value = None
        self.was_held = False

    def preamble_kind(self):
        if self.opcode == OP_AXW and self.address >= PREAMBLE_BASE:
            return ((self.address - PREAMBLE_BASE) >> 2) >> 9
        return None

    def target(self):
        if self.address == CTRL:
            return "ctrl"
        if ZONE_BASE <= self.address < ZONE_BASE + 2 * ZONE_STRIDE:
            return "map%d" % ((self.address - ZONE_BASE) // ZONE_STRIDE)
        if self.address >= PREAMBLE_BASE:
            return "map%d" % self.preamble_kind()
        return "other"


class IrqCheck:
    def __init__(self, cycle):
        self.cycle = cycle
        self.value = None


class Result:
    pass


# priorities of events in one cycle
P_RESET = 0
P_DM = 1
P_ZONE = 2
P_BACK = 3
P_LINK = 4
P_TAKE = 5
P_AXI = 6


class Model:
    def __init__(self, revision="A", engines=2, timing=NOMINAL, faults=()):
        self.revision = revision
        self.wrap_implemented = revision in ("B", "C")
        self.collision_irq = revision == "C"
        self.engines = engines
        self.timing = timing
        self.faults = set(faults)
        self.regs = Counter()
        self.preamble = [None] * BINS
        self.events = []
        self.serial = 0
        self.generation = 0

        self.sequence = 0
        self.zone = None
        self.front_wrap = 0
        self.last_accept_end = None
        self.dropped = 0
        self.malformed = 0
        self.first_missing = None
        self.reset_from = None
        self.reset_until = None

        self.jobs = deque()
        self.active = None
        self.sums_holder = None
        self.waiting = None

        self.queue = deque()
        self.mac_ready = True
        self.take_token = 0
        self.take_scheduled = False
        self.last_take = None

        self.axi_queue = deque()
        self.axi_active = None
        self.axi_block_until = 0
        self.held = None
        self.race = None
        self.placed = None
        self.placed_axi = None
        self.axi_reset_event = False
        self.take_after = 0
        self.irq_checks = []
        self.irq_lost_from = None
        self.irq_lost_until = None

        self.delivered = []
        self.taken_at = []
        self.axi_ops = []
        self.zones = []
        self.coverage = Counter()
        self.violations = []
        self.activity = []
        self.zone_starts = []
        self.start_attempts = []
        self.holds = []
        self.count_events = []
        self.first_pushes = []
        self.axi_resets = []

    # event queue

    def at(self, time, priority, handler, *args):
        self.serial += 1
        heapq.heappush(self.events, (time, priority, self.serial, handler, args))

    def note(self, time, category):
        self.activity.append((time, category))

    def violation(self, text):
        self.violations.append("%s: %s" % (self.timing.name, text))

    def run(self, records):
        for cycle, opcode, payload in records:
            if opcode == OP_DM:
                self.at(cycle, P_DM, self.on_dm, payload)
            elif opcode in (OP_AXW, OP_AXR):
                op = AxiOp(cycle, opcode, payload)
                self.axi_ops.append(op)
                self.at(cycle, P_AXI, self.on_axi_issue, op)
            elif opcode == OP_IRQ:
                check = IrqCheck(cycle)
                self.irq_checks.append(check)
                self.at(cycle, P_AXI, self.on_irq_check, check)
            elif opcode == OP_RDY:
                self.at(cycle, P_LINK, self.on_ready, payload & 1)
            elif opcode == OP_CRST:
                self.at(cycle, P_RESET, self.on_core_reset, payload)
            elif opcode == OP_ARST:
                self.at(cycle, P_RESET, self.on_axi_reset_record, payload)
            elif opcode not in (OP_MARK, OP_END):
                raise ModelError("unknown opcode 0x%02x at cycle %d" % (opcode, cycle))
        while self.events:
            time, _, _, handler, args = heapq.heappop(self.events)
            handler(time, *args)
        self.check_margins()
        result = Result()
        result.reports = list(self.delivered)
        result.taken_at = list(self.taken_at)
        result.axi_ops = self.axi_ops
        result.irq_checks = self.irq_checks
        result.zones = self.zones
        result.coverage = self.coverage
        result.violations = self.violations
        result.last_take = self.last_take
        return result

    # registers

    def ctrl_mask(self):
        return 0x3 if self.wrap_implemented or "wrap_implemented" in self.faults else 0x1

    def irq_mask(self):
        return 0x1F if self.collision_irq else 0xF

    def register_mask(self, address):
        if address == CTRL:
            return self.ctrl_mask()
        if address in (IRQ_STATUS, IRQ_ENABLE):
            return self.irq_mask()
        if ZONE_BASE <= address < ZONE_BASE + 2 * ZONE_STRIDE:
            return {ZONE_SIZE: 0x000703FF, SEARCH: 0x07FF03FF, NOISE: 0x000F03FF,
                    THRESHOLD: 0x0000FFFF, WINDOW: 0x0000070F}.get((address - ZONE_BASE) % ZONE_STRIDE, 0)
        return 0

    def status(self, time):
        in_reset = self.reset_from is not None and self.reset_from <= time < self.reset_until
        value = (self.sequence & 0xFF) << 8
        if not in_reset:
            value |= int(self.zone is not None)
            value |= int(self.active is not None) << 1
            value |= int(self.held is not None) << 2
            value |= min(len(self.queue), 9) << 3
        return value

    def read_register(self, time, address):
        if address >= PREAMBLE_BASE:
            word = (address - PREAMBLE_BASE) >> 2
            if self.preamble[word] is None:
                self.violation("preamble word %d read before written" % word)
                return 0
            return self.preamble[word]
        if address == STATUS:
            return self.status(time)
        if address == CTRL and "wrap_not_read" in self.faults:
            return self.regs[address] & 0x1
        return self.regs[address] & self.register_mask(address)

    def write_register(self, time, address, data, strobe):
        if address >= PREAMBLE_BASE:
            if strobe & 1:
                self.preamble[(address - PREAMBLE_BASE) >> 2] = data & 0xFF
            return
        mask = self.register_mask(address)
        if not mask:
            return
        if "strobe_ignored" in self.faults:
            strobe = 0xF
        if strobe != 0xF:
            self.coverage["partial_strobe_0x%x" % strobe] += 1
        lanes = 0
        for lane in range(4):
            if strobe >> lane & 1:
                lanes |= 0xFF << (8 * lane)
        if address in (IRQ_STATUS, IRQ_ENABLE):
            self.note(time, "irq_register")
        if address == IRQ_ENABLE:
            self.note(time, "irq_enable")
        if address == IRQ_STATUS:
            self.regs[address] &= ~(data & lanes & mask)
            return
        self.regs[address] = ((self.regs[address] & ~lanes) | (data & lanes)) & mask

    def raise_irq(self, time, bit):
        self.note(time, "irq%d" % bit)
        if self.irq_lost_from is not None and self.irq_lost_from <= time < self.irq_lost_until:
            return
        self.regs[IRQ_STATUS] |= bit

    def irq_level(self, time):
        if self.irq_lost_from is not None and self.irq_lost_from <= time < self.irq_lost_until:
            return 0
        return int(bool(self.regs[IRQ_STATUS] & self.regs[IRQ_ENABLE] & self.irq_mask()))

    def on_irq_check(self, time, check):
        check.value = self.irq_level(time)

    # the collision event counts with the IRQ_ENABLE[4] that the register holds going into the sampling edge
    def collision_enabled(self):
        return "collided_unmasked" in self.faults or bool(self.regs[IRQ_ENABLE] & IRQ_COLLIDED)

    def collision_event(self, time, enabled=None):
        self.note(time, "irq_collided_take")
        if enabled is None:
            enabled = self.collision_enabled()
        if enabled:
            self.raise_irq(time, IRQ_COLLIDED)

    def sample(self, kind):
        base = ZONE_BASE + ZONE_STRIDE * kind
        size = self.regs[base + ZONE_SIZE]
        search_reg = self.regs[base + SEARCH]
        noise = self.regs[base + NOISE]
        window = self.regs[base + WINDOW]
        return {
            "subcarriers": (size & 0x3FF) + 1,
            "log2_symbols": min((size >> 16) & 7, 4),
            "search_start": search_reg & 0x3FF,
            "search_length": (search_reg >> 16) & 0x7FF,
            "noise_start": noise & 0x3FF,
            "noise_log2": min((noise >> 16) & 0xF, 8),
            "factor": self.regs[base + THRESHOLD] & 0xFFFF,
            "window": window & 0xF,
            "collision_shift": (window >> 8) & 7,
            "wrap": (self.regs[CTRL] >> 1) & 1 if self.wrap_implemented else 0,
        }

    # demapper stream and zone framing

    def in_core_reset(self, time):
        return self.reset_from is not None and self.reset_from <= time < self.reset_until

    def on_dm(self, time, payload):
        if self.in_core_reset(time):
            return
        i = signed16(payload >> 16)
        q = signed16(payload)
        first = (payload >> 32) & 1
        half = (payload >> 33) & 1
        start = (payload >> 34) & 1
        end = (payload >> 35) & 1
        kind = (payload >> 36) & 1
        if "enable_per_subcarrier" in self.faults and not self.regs[CTRL] & 1:
            return
        if first and start:
            self.start_attempts.append((time, kind))
            if self.regs[CTRL] & 1:
                self.start_zone(time, kind)
        if self.zone is None:
            return
        self.accumulate(time, i, q, first, half)
        if end:
            self.end_zone(time)

    def start_zone(self, time, kind):
        if self.zone is not None:
            self.end_malformed(time, "restarted")
        sequence = self.sequence
        self.sequence = (self.sequence + 1) & 0xFF
        self.zone_starts.append((time, kind))
        self.note(time, "start")
        if self.sums_holder is not None:
            holder = self.sums_holder
            if (holder.start == holder.ready
                    and time - holder.end >= START_SPACING[self.engines]):
                self.violation("zone start at %d keeps the start spacing after an idle back end but is dropped"
                               % time)
            self.count_missing(time, sequence, dropped=True)
            self.raise_irq(time, IRQ_DROPPED)
            self.zones.append({"sequence": sequence, "kind": kind, "start": time, "end": None,
                               "outcome": "dropped"})
            return
        self.zone = Zone(sequence, kind, time, self.sample(kind))
        self.front_wrap = self.zone.params["wrap"]

    def accumulate(self, time, i, q, first, half):
        zone = self.zone
        gap = time - zone.last
        if abs(gap - IDLE_LIMIT) < DROP_MARGIN:
            self.violation("gap of %d cycles at %d is near the idle limit" % (gap, time))
        if first:
            if zone.half is not None and zone.k != zone.params["subcarriers"]:
                self.coverage["bad_symbol_closed_by_next"] += 1
            if "count_at_end" not in self.faults:
                zone.close_symbol(self.faults, self.coverage)
            zone.half = half
            zone.count[half] += 1
            zone.k = 0
            zone.writing = zone.count[half] == 1
        elif zone.half is None:
            return
        k = zone.k
        zone.k += 1
        zone.last = time
        self.at(time + IDLE_LIMIT, P_ZONE, self.on_idle, zone, time)
        if k >= BINS:
            return
        word = 512 * zone.kind + (k >> 1)
        if self.preamble[word] is None:
            self.violation("zone %d reads preamble word %d before it is written" % (zone.sequence, word))
            nibble = 0
        else:
            nibble = (self.preamble[word] >> (4 * (k & 1))) & 0xF
        s_re, s_im = preamble_symbol(nibble, zone.half)
        stripped = strip(i, q, s_re, s_im)
        log2_symbols = zone.params["log2_symbols"]
        previous = (0, 0) if zone.writing else zone.sums[zone.half].get(k, (0, 0))
        value = []
        for part in range(2):
            total = previous[part] + contribution(stripped[part], log2_symbols)
            value.append(sat16(total))
            self.coverage["correlator_saturations"] += value[part] != total
        zone.sums[zone.half][k] = tuple(value)

    def on_idle(self, time, zone, last):
        if self.zone is zone and zone.last == last:
            self.end_malformed(time, "idle")

    def end_zone(self, time):
        zone = self.zone
        zone.close_symbol(self.faults, self.coverage)
        expected = 1 << zone.params["log2_symbols"]
        if zone.bad or zone.count != [expected, expected]:
            self.end_malformed(time, "counts")
            return
        self.zone = None
        self.note(time, "end")
        late = int(self.last_accept_end is not None
                   and time - self.last_accept_end < ZONE_SPACING[self.engines])
        self.last_accept_end = time
        if late:
            self.raise_irq(time, IRQ_LATE)
        n = zone.params["subcarriers"]
        sums = [[zone.sums[h].get(k, (0, 0)) for k in range(n)] for h in range(2)]
        words, _ = zone_reports(sums[0], sums[1], zone.params, zone.sequence, zone.kind,
                                late, self.faults, self.coverage)
        job = Job(zone, time, words)
        job.sums = sums
        job.late = late
        self.sums_holder = job
        self.jobs.append(job)
        self.zones.append({"sequence": zone.sequence, "kind": zone.kind, "start": zone.start,
                           "end": time, "outcome": "accepted", "late": late, "job": job,
                           "params": zone.params})
        self.at(job.ready, P_BACK, self.on_job_ready, self.generation)
        self.release_held(job.ready, zone.kind)

    def end_malformed(self, time, why):
        zone = self.zone
        self.zone = None
        self.note(time, "end")
        self.zones.append({"sequence": zone.sequence, "kind": zone.kind, "start": zone.start,
                           "end": time, "outcome": "malformed", "why": why})
        self.count_missing(time, zone.sequence, dropped=False)
        self.raise_irq(time, IRQ_MALFORMED)
        self.release_held(time, zone.kind)

    def count_missing(self, time, sequence, dropped):
        self.count_events.append(time)
        if self.first_missing is None:
            self.first_missing = sequence
        if dropped:
            self.dropped += 1
        else:
            self.malformed += 1

    # back end

    def on_job_ready(self, time, generation):
        if generation == self.generation:
            self.try_start(time)

    def try_start(self, time):
        if self.active is not None or not self.jobs or self.jobs[0].ready > time:
            return
        job = self.jobs.popleft()
        self.active = job
        job.start = time
        job.sums_free = self.timing.sums_free(time, self.engines)
        self.note(time, "busy")
        self.at(job.sums_free, P_BACK, self.on_sums_free, job, self.generation)
        done = self.timing.search_done(time, job.zone.params, self.engines, self.faults)
        self.at(done + self.timing.per_report, P_BACK, self.on_report, job, 0, self.generation)
        if self.faults & {"wrap_live", "wrap_front"}:
            transform = self.timing.transform + (5120 if self.engines == 1 else 0)
            search = time + transform + (1 << job.zone.params["noise_log2"])
            self.at(search, P_BACK, self.on_search, job, self.generation)

    # faults in which the search takes the wrap bit from the register or from the front set
    def on_search(self, time, job, generation):
        if generation != self.generation:
            return
        if "wrap_live" in self.faults:
            wrap = (self.regs[CTRL] >> 1) & 1 if self.wrap_implemented else 0
        else:
            wrap = self.front_wrap
        zone = job.zone
        params = dict(zone.params, wrap=wrap)
        job.words, _ = zone_reports(job.sums[0], job.sums[1], params, zone.sequence, zone.kind, job.late,
                                    self.faults)

    def on_sums_free(self, time, job, generation):
        if generation != self.generation:
            return
        self.holds.append((job, time))
        if self.sums_holder is job:
            self.sums_holder = None

    def queued_reports(self):
        return sum(1 for item in self.queue if not item.summary)

    def on_report(self, time, job, index, generation):
        if generation != self.generation:
            return
        if index == 0:
            if job.computed is None:
                job.computed = time
            if (self.dropped or self.malformed) and not job.summary_sent:
                if any(item.summary for item in self.queue):
                    self.violation("summary place still taken at %d" % time)
                    self.waiting = (job, index)
                    return
                if self.queued_reports() >= QUEUE_PLACES:
                    self.coverage["summary_behind_full_queue"] += 1
                job.summary_sent = True
                word = summary_word(self.first_missing, self.dropped, self.malformed)
                self.queue.append(QueueItem(word, time, True, True))
                self.dropped = 0
                self.malformed = 0
                self.first_missing = None
                self.note(time, "queue")
                self.schedule_take(time)
        if self.queued_reports() >= QUEUE_PLACES:
            self.coverage["estimator_stopped"] += 1
            self.waiting = (job, index)
            return
        if index == 0:
            self.first_pushes.append((job.computed, time))
        word = job.words[index]
        self.queue.append(QueueItem(word, time, False, (word >> 61) & 1))
        self.note(time, "queue")
        if index + 1 < len(job.words):
            self.at(time + self.timing.per_report, P_BACK, self.on_report, job, index + 1, self.generation)
        else:
            free = max(time + 2, self.timing.earliest_free(job.start, self.engines))
            self.at(free, P_BACK, self.on_free, job, self.generation)
        self.schedule_take(time)

    def on_free(self, time, job, generation):
        if generation != self.generation:
            return
        self.active = None
        self.note(time, "busy")
        self.try_start(time)

    # report link

    def schedule_take(self, time):
        if self.take_scheduled or not self.mac_ready or not self.queue:
            return
        when = max(time, self.queue[0].pushed + self.timing.take_delay)
        if self.last_take is not None:
            when = max(when, self.last_take + 1, self.take_after)
        self.take_scheduled = True
        self.at(when, P_TAKE, self.on_take, self.take_token)

    def on_take(self, time, token):
        if token != self.take_token:
            return
        self.take_scheduled = False
        if not self.mac_ready or not self.queue:
            return
        item = self.queue.popleft()
        self.delivered.append(item.word)
        self.taken_at.append(time)
        self.last_take = time
        self.note(time, "queue")
        collided = (item.word >> 62) == TYPE_ARRIVAL and (item.word >> 58) & 1
        if collided and self.race is not None:
            op = self.race
            self.race = None
            enabled = self.collision_enabled()
            if "race_clear_wins" in self.faults:
                self.collision_event(time, enabled)
                self.axi_perform(time, op)
            else:
                before = self.regs[op.address]
                self.axi_perform(time, op)
                self.race_write_faults(op, before, enabled)
                if "race_enable_next" in self.faults:
                    enabled = self.collision_enabled()
                self.collision_event(time, enabled)
        elif collided and self.placed is not None:
            self.placed_reset(time, item)
            return
        elif collided and self.placed_axi is not None:
            self.placed_axi_reset(time)
        elif collided and self.collision_irq:
            self.collision_event(time)
        if item.last and not item.summary:
            self.raise_irq(time, IRQ_TAKEN)
        if self.waiting is not None:
            job, index = self.waiting
            self.waiting = None
            self.at(time + 1, P_BACK, self.on_report, job, index, self.generation)
        self.schedule_take(time + 1)

    # faults in which a race write that changes other bits besides bit 4 loses some of its effect
    def race_write_faults(self, op, before, enabled):
        if op.address == IRQ_STATUS and enabled and "race_clear_lost" in self.faults:
            self.regs[IRQ_STATUS] = before
        if op.address == IRQ_STATUS and enabled and "race_clear_keeps_middle" in self.faults:
            self.regs[IRQ_STATUS] |= before & (IRQ_DROPPED | IRQ_MALFORMED | IRQ_LATE)
        if op.address == IRQ_ENABLE and "race_enable_bit4_only" in self.faults:
            self.regs[IRQ_ENABLE] = (before & ~IRQ_COLLIDED) | (self.regs[IRQ_ENABLE] & IRQ_COLLIDED)

    def on_ready(self, time, value):
        self.mac_ready = bool(value)
        self.take_token += 1
        self.take_scheduled = False
        self.schedule_take(time)

    # resets

    def on_core_reset(self, time, payload):
        length = payload & 0xFFFF
        if payload & PLACED_FLAG:
            self.placed = ((payload >> 16) & 3, bool(payload & PLACED_ALIGNED), length)
            return
        self.reset_from = time + 2
        self.reset_until = time + length + 2
        self.at(time + 2, P_RESET, self.apply_core_reset)

    # The event reaches IRQ_STATUS at the s_axi_aclk edge two clk edges after a take on an s_axi_aclk edge,
    # or three after one between them. A clear that lands at that edge or later comes too late.
    def placed_reset(self, time, item):
        clear, aligned, length = self.placed
        self.placed = None
        sampled = 2 if aligned else 3
        self.coverage["placed_reset_%s_%d" % ("aligned" if aligned else "between", clear)] += 1
        if not self.queue:
            self.violation("no report behind the take at %d that places a core reset" % time)
        if clear >= sampled or "reset_keeps_event" in self.faults:
            self.collision_event(time)
            if item.last:
                self.raise_irq(time, IRQ_TAKEN)
        else:
            self.note(time, "irq_collided_take")
        self.reset_from = time + clear
        self.reset_until = time + clear + length
        self.apply_core_reset(time + clear, placed=True)

    def apply_core_reset(self, time, placed=False):
        if self.active is not None or self.jobs or (self.queue and not placed):
            self.violation("core reset at %d meets back-end work or queued reports" % time)
        recent = [t for t, category in self.activity if category == "busy" or (category == "queue" and not placed)]
        if recent and time - max(recent) < DROP_MARGIN:
            self.violation("core reset at %d within %d cycles of back-end activity" % (time, DROP_MARGIN))
        self.generation += 1
        if self.zone is not None:
            self.zones.append({"sequence": self.zone.sequence, "kind": self.zone.kind,
                               "start": self.zone.start, "end": time, "outcome": "reset"})
        self.zone = None
        self.sequence = 0
        self.last_accept_end = None
        self.dropped = 0
        self.malformed = 0
        self.first_missing = None
        self.jobs.clear()
        self.active = None
        self.sums_holder = None
        self.waiting = None
        self.queue.clear()
        self.take_token += 1
        self.take_scheduled = False
        self.note(time, "start")
        self.release_held(time, None)

    def on_axi_reset_record(self, time, payload):
        if payload & PLACED_FLAG:
            self.placed_axi = ((payload >> 16) & 7, bool(payload & PLACED_BETWEEN), payload & 0xFFFF)
            return
        self.on_axi_reset(time, payload & 0xFFFF)

    # The event of a take on an s_axi_aclk edge is sampled two clk edges later (three after a take between two
    # edges), and the register reset clears from
    # its third s_axi_aclk edge for length edges. An event sampled ahead of the clear is set and then cleared, and one
    # sampled at a clearing edge or later is lost or meets IRQ_ENABLE[4] at 0. The bench holds the link until the
    # registers are free again.
    def placed_axi_reset(self, time):
        edge, between, length = self.placed_axi
        self.placed_axi = None
        self.coverage["placed_register_reset_%s%d" % ("between_" if between else "", edge)] += 1
        if edge == 0:
            self.collision_event(time)
        else:
            self.note(time, "irq_collided_take")
            self.axi_reset_event = "axi_reset_keeps_event" in self.faults and edge <= length
        begin = time + int(between) - 2 * edge
        self.on_axi_reset(begin, length)
        self.take_after = begin + 2 * length + 6

    def on_axi_reset(self, time, length):
        until = time + 2 * length + 6
        self.axi_resets.append((time, until))
        self.axi_block_until = max(self.axi_block_until, until)
        self.irq_lost_from = time
        self.irq_lost_until = until
        if self.axi_active is not None or self.held is not None:
            self.violation("register reset at %d meets an AXI transfer" % time)
        self.at(time + 4, P_RESET, self.apply_axi_reset)

    def apply_axi_reset(self, time):
        self.regs = Counter()
        if self.axi_reset_event:
            self.axi_reset_event = False
            self.regs[IRQ_STATUS] = IRQ_COLLIDED
        self.note(time, "irq_register")

    # AXI slave

    def on_axi_issue(self, time, op):
        self.axi_queue.append(op)
        self.axi_kick(time)

    def axi_kick(self, time):
        if self.axi_active is not None or not self.axi_queue:
            return
        op = self.axi_queue.popleft()
        op.start = max(time, self.axi_block_until)
        self.axi_active = op
        self.at(op.start + self.timing.axi_land, P_AXI, self.on_axi_land, op)

    def on_axi_land(self, time, op):
        op.attempt = time
        if op.race:
            self.race = op
            return
        kind = op.preamble_kind()
        if (kind is not None and self.zone is not None and self.zone.kind == kind
                and "no_hold" not in self.faults and "no_hold_kind%d" % kind not in self.faults):
            self.coverage["held_kind%d" % kind] += 1
            self.coverage["held_own_word_kind%d" % kind] += ((op.address - PREAMBLE_BASE) >> 2) % 512 < (
                self.zone.params["subcarriers"] + 1) // 2
            self.held = op
            self.note(time, "held")
            return
        self.axi_perform(time, op)

    def release_held(self, time, kind):
        op = self.held
        if op is None or (kind is not None and op.preamble_kind() != kind):
            return
        self.held = None
        op.was_held = True
        self.note(time, "held")
        self.at(time + self.timing.release_land, P_AXI, self.axi_perform, op)

    def axi_perform(self, time, op):
        op.land = time
        if op.opcode == OP_AXW:
            if not (op.was_held and "drop_held" in self.faults):
                self.write_register(time, op.address, op.data, op.strobe)
        else:
            op.value = self.read_register(time, op.address)
        self.at(time + self.timing.axi_done - self.timing.axi_land, P_AXI, self.on_axi_done, op)

    def on_axi_done(self, time, op):
        self.axi_active = None
        self.axi_kick(time)

    # margins

    def hold_exempt(self, job, start):
        if job.start != job.ready:
            return False
        gap = start - job.end
        return gap >= START_SPACING[self.engines] or gap <= STAGE0_READS[self.engines] - HOLD_FLOOR_MARGIN

    def check_margins(self):
        for job, free in self.holds:
            for start, _ in self.zone_starts:
                if start > job.end and abs(start - free) < DROP_MARGIN and not self.hold_exempt(job, start):
                    self.violation("zone start at %d within %d cycles of the sums freeing at %d"
                                   % (start, DROP_MARGIN, free))
        for computed, pushed in self.first_pushes:
            for event in self.count_events:
                if computed - DROP_MARGIN < event < pushed + DROP_MARGIN:
                    self.violation("missing-zone event at %d within %d cycles of a zone's first report, "
                                   "computed at %d and queued at %d" % (event, DROP_MARGIN, computed, pushed))
        for op in self.axi_ops:
            if op.opcode != OP_AXW or op.attempt is None:
                continue
            target = op.target()
            for start, kind in self.start_attempts:
                if target in ("ctrl", "map%d" % kind):
                    for land in (op.attempt, op.land):
                        if land is not None and abs(land - start) < AXI_MARGIN:
                            self.violation("write to 0x%03x at %d within %d cycles of a zone start at %d"
                                           % (op.address, land, AXI_MARGIN, start))
        for begin, until in self.axi_resets:
            for start, _ in self.start_attempts:
                if begin - AXI_MARGIN < start < until + AXI_MARGIN:
                    self.violation("zone start at %d near the register reset at %d" % (start, begin))
        for op in self.axi_ops:
            if op.opcode == OP_AXW or op.land is None:
                continue
            categories = []
            if op.address == STATUS:
                if op.mask & 0x1:
                    categories += ["start", "end"]
                if op.mask & 0x2:
                    categories.append("busy")
                if op.mask & 0x4:
                    categories.append("held")
                if op.mask & 0x78:
                    categories.append("queue")
                if op.mask & 0xFF00:
                    categories.append("start")
            elif op.address == IRQ_STATUS:
                categories = ["irq%d" % bit for bit in (1, 2, 4, 8, 16) if op.mask & bit]
            for time, category in self.activity:
                if category in categories and abs(time - op.land) < AXI_MARGIN:
                    self.violation("read of 0x%03x at %d within %d cycles of %s at %d"
                                   % (op.address, op.land, AXI_MARGIN, category, time))
        irq_changes = [(time, category) for time, category in self.activity
                       if category.startswith("irq") and category != "irq_enable"]
        for check in self.irq_checks:
            for time, category in irq_changes:
                if abs(time - check.cycle) < AXI_MARGIN:
                    self.violation("irq check at %d within %d cycles of %s at %d"
                                   % (check.cycle, AXI_MARGIN, category, time))
            for begin, until in self.axi_resets:
                if begin - AXI_MARGIN < check.cycle < until + AXI_MARGIN:
                    self.violation("irq check at %d near the register reset at %d" % (check.cycle, begin))
        takes = [time for time, category in self.activity if category == "irq_collided_take"]
        races = [op.land for op in self.axi_ops if op.race]
        for time, category in self.activity:
            if (category == "irq_enable" and time not in races
                    and any(abs(time - take) < AXI_MARGIN for take in takes)):
                self.violation("write to IRQ_ENABLE at %d within %d cycles of a collided report's take"
                               % (time, AXI_MARGIN))
        for op in self.axi_ops:
            if op.land is None:
                self.violation("AXI operation at %d never completed" % op.cycle)


# stimulus files

def read_mem(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                values.append(int(line, 16))
    return values


def read_stimulus(path):
    records = []
    for value in read_mem(path):
        records.append((value >> 96, (value >> 88) & 0xFF, value & ((1 << 88) - 1)))
    return records


def run_stimulus(records, revision="A", engines=2, timing=NOMINAL, faults=()):
    return Model(revision, engines, timing, faults).run(records)


# noise floor of the profile

def noise_floor(subcarriers, log2_symbols, sigma, zones, seed):
    rng = random.Random(seed)
    total = 0
    count = 0
    per_profile = 0
    for _ in range(zones):
        sums = []
        for half in range(2):
            values = [(0, 0)] * subcarriers
            for symbol in range(1 << log2_symbols):
                for k in range(subcarriers):
                    s_re = rng.getrandbits(1)
                    s_im = rng.getrandbits(1)
                    i = sat16(int(math.floor(rng.gauss(0, sigma) + 0.5)))
                    q = sat16(int(math.floor(rng.gauss(0, sigma) + 0.5)))
                    stripped = strip(i, q, s_re, s_im)
                    parts = [contribution(v, log2_symbols) for v in stripped]
                    if symbol:
                        parts = [values[k][0] + parts[0], values[k][1] + parts[1]]
                    values[k] = (sat16(parts[0]), sat16(parts[1]))
            sums.append(values)
        profile_a = transform_sum(sums[0], subcarriers)
        profile_b = transform_sum(sums[1], subcarriers)
        for d in range(BINS):
            total += bin_power(profile_a[d], profile_b[d])
            per_profile += profile_a[d][0] ** 2 + profile_a[d][1] ** 2
            count += 1
    return total / count, per_profile / count


def main(argv=None):
    parser = argparse.ArgumentParser(description="ranging detector reference model")
    commands = parser.add_subparsers(dest="command", required=True)

    run_parser = commands.add_parser("run", help="run a stimulus file and print the reports")
    run_parser.add_argument("stimulus")
    run_parser.add_argument("--expected", help="expected.mem to compare with")
    run_parser.add_argument("--revision", choices="ABC", default="A")
    run_parser.add_argument("--engines", type=int, choices=(1, 2), default=2)
    run_parser.add_argument("--timing", choices=sorted(TIMINGS), default="nominal")

    noise_parser = commands.add_parser("noise", help="mean noise power of the profile")
    noise_parser.add_argument("--subcarriers", type=int, default=64)
    noise_parser.add_argument("--log2-symbols", type=int, default=0)
    noise_parser.add_argument("--sigma", type=float, default=1024.0)
    noise_parser.add_argument("--zones", type=int, default=100)
    noise_parser.add_argument("--seed", type=int, default=1)

    args = parser.parse_args(argv)
    if args.command == "noise":
        mean, per_profile = noise_floor(args.subcarriers, args.log2_symbols, args.sigma, args.zones, args.seed)
        print("subcarriers %d, %d symbol(s) per half, sigma %g, %d zones of %d bins"
              % (args.subcarriers, 1 << args.log2_symbols, args.sigma, args.zones, BINS))
        print("mean power |A|^2 + |B|^2: %.2f LSB^2" % mean)
        print("mean power of one profile |A|^2: %.2f LSB^2" % per_profile)
        return 0

    records = read_stimulus(args.stimulus)
    result = run_stimulus(records, args.revision, args.engines, TIMINGS[args.timing])
    for zone in result.zones:
        print("zone %3d kind %d %-9s start %6d end %s" % (zone["sequence"], zone["kind"], zone["outcome"],
                                                        zone["start"], zone["end"]))
    for word, taken in zip(result.reports, result.taken_at):
        print("%016x  %6d  %s" % (word, taken, describe_word(word)))
    for text in result.violations:
        print("margin: " + text)
    if args.expected:
        expected = read_mem(args.expected)
        expected = expected[1:1 + expected[0]] if expected else []
        if expected != result.reports:
            print("reports differ from %s" % args.expected)
            return 1
        print("reports match %s" % args.expected)
    return 1 if result.violations else 0


if __name__ == "__main__":
    sys.exit(main())
