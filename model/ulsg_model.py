"""Reference model of the uplink section generator, per the Interface specification."""

MASK32 = 0xFFFFFFFF
TAG_MODULUS = 1 << 24
GROUP_SIZES = [0, 1, 2, 3, 4, 6, 8, 16]
EDGE_VALUES = [255, 256, -256, -257, 1021, -1022, 32767, -32768,
               -1, 0, 511, -512, 1023, -1024, 127, -129]
CLASS_WIDTHS = [16, 16, 15, 14, 13, 12, 11, 10, 10, 9, 9, 8, 5, 1, 0, 0]
COUNTER_NAMES = ["symbols", "sections", "prbs", "late", "early", "bad", "short", "aborts"]
IRQ_BITS = {"late": 0, "early": 1, "bad": 2, "short": 3, "aborts": 4}
HELD_QUEUE_ENTRIES = 8
WAITING_QUEUE_ENTRIES = 32

# A matched descriptor leaves the held queue when its section begins, and the section being
# read and the one staged behind it are held besides the queue's eight entries.
SECTIONS_BESIDE_QUEUE = 2


def mix(value):
    value &= MASK32
    value ^= value >> 16
    value = (value * 0x7FEB352D) & MASK32
    value ^= value >> 15
    value = (value * 0x846CA68B) & MASK32
    value ^= value >> 16
    return value


def sign_extend(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def re_value(seed, invert, stream, re_index, quadrature):
    """One 16-bit I or Q value of the test signal, as the testbench computes it."""
    prb_hash = mix(seed ^ (stream << 28) ^ ((re_index // 12) << 16) ^ 0x5BD1E995)
    value_hash = mix(seed ^ (stream << 30) ^ (re_index << 1) ^ quadrature ^ 0x27D4EB2F)
    width_class = prb_hash & 15
    if width_class == 14:
        value = EDGE_VALUES[value_hash & 15]
    elif width_class == 15:
        value = sign_extend(value_hash >> 4, ((value_hash >> 20) & 15) + 1)
    else:
        value = sign_extend(value_hash >> 4, CLASS_WIDTHS[width_class])
    if invert:
        value = -value - 1
    return value


def two_complement_width(value):
    if value < 0:
        value = -value - 1
    return value.bit_length() + 1


def compress_prb(values):
    """Block floating point of 24 values: the udCompParam byte and 27 mantissa bytes."""
    exponent = max(0, max(two_complement_width(x) for x in values) - 9)
    bits = 0
    for x in values:
        if exponent > 0:
            x = (x + (1 << (exponent - 1))) >> exponent
        x = min(255, max(-256, x))
        bits = (bits << 9) | (x & 0x1FF)
    return bytes([exponent]) + bits.to_bytes(27, "big")


class Symbol:
    def __init__(self, tag, seed, num_prb, order=0, invert=False, short_kind=0):
        self.tag = tag & (TAG_MODULUS - 1)
        self.seed = seed & MASK32
        self.num_prb = num_prb
        self.order = order
        self.invert = invert
        self.short_kind = short_kind
        self.carrier_changed = False

    def prb_bytes(self, stream, prb):
        values = []
        for re_index in range(12 * prb, 12 * prb + 12):
            values.append(re_value(self.seed, self.invert, stream, re_index, 0))
            values.append(re_value(self.seed, self.invert, stream, re_index, 1))
        return compress_prb(values)


def newer(a, b):
    difference = (a - b) % TAG_MODULUS
    return 1 <= difference < (1 << 23)


class Descriptor:
    def __init__(self, stream, tag, section_id, start_prb, num_prb, rb=0, rbg_size=0,
                 rbg_mask=0, comp_header=0x91):
        self.stream = stream & 3
        self.tag = tag & (TAG_MODULUS - 1)
        self.section_id = section_id & 0xFFF
        self.start_prb = start_prb & 0x3FF
        self.num_prb = num_prb & 0xFF
        self.rb = rb & 1
        self.rbg_size = rbg_size & 7
        self.rbg_mask = rbg_mask & 0xFFFFFFF
        self.comp_header = comp_header & 0xFF

    def beats(self, reserved=0):
        """The three 64-bit beats, with the reserved bits filled from a 64-bit pattern."""
        beat0 = (self.stream | (self.tag << 8) | (self.section_id << 32)
                 | (self.start_prb << 48))
        beat1 = (self.num_prb | (self.rb << 8) | (self.rbg_size << 9)
                 | (self.rbg_mask << 16))
        beat2 = self.comp_header
        beat0 |= reserved & 0xFC00F000000000FC
        beat1 |= (reserved >> 7) & 0xFFFFF0000000F000
        beat2 |= (reserved << 3) & 0xFFFFFFFFFFFFFF00
        return [beat0, beat1, beat2]

    def header_word(self):
        return ((self.section_id << 20) | (self.rb << 19) | (self.start_prb << 8)
                | self.num_prb)

    def listed(self, carrier_prb):
        step = 1 + self.rb
        if self.num_prb:
            count = self.num_prb
        else:
            count = max(0, -(-(carrier_prb - self.start_prb) // step))
        return [self.start_prb + i * step for i in range(count)]

    def included(self, carrier_prb):
        prbs = []
        for i, prb in enumerate(self.listed(carrier_prb)):
            size = GROUP_SIZES[self.rbg_size]
            if size == 0 or (i // size < 28 and (self.rbg_mask >> (i // size)) & 1):
                prbs.append(prb)
        return prbs

    def out_of_range(self, carrier_prb):
        if self.num_prb == 0:
            return self.start_prb >= carrier_prb
        return self.listed(carrier_prb)[-1] >= carrier_prb


def parse_descriptor(beats):
    """Beats are (data, keep, last). Returns the descriptor, or None when malformed."""
    if len(beats) != 3 or [last for _, _, last in beats] != [0, 0, 1]:
        return None
    if any(keep != 0xFF for _, keep, _ in beats):
        return None
    data = [d for d, _, _ in beats]
    descriptor = Descriptor(data[0] & 3, data[0] >> 8, data[0] >> 32, data[0] >> 48,
                            data[1], data[1] >> 8, data[1] >> 9, data[1] >> 16, data[2])
    if descriptor.comp_header != 0x91:
        return None
    return descriptor


class Section:
    def __init__(self, descriptor, symbol, prbs):
        self.descriptor = descriptor
        self.stream = descriptor.stream
        self.tag = symbol.tag
        self.header = descriptor.header_word()
        self.payload = b"".join(symbol.prb_bytes(descriptor.stream, p) for p in prbs)
        self.prb_count = len(prbs)
        self.optional = False
        self.confirmed = False
        self.unfinished = False


class Scheduler:
    """Descriptor service and counters, driven by events in the order the testbench makes them.

    Service is taken as instant unless the U-plane port is stalled. While it is stalled, no
    matched section finishes, so the held queue fills and descriptors for the held symbol wait.
    """

    def __init__(self):
        self.carrier_prb = 264
        self.irq_enable = 0
        self.sections = []
        self.stalled = False
        self.core_reset()

    def core_reset(self):
        self.held = None
        self.last_ended = None
        self.waiting = []
        self.blocked = []
        self.stalled_sections = 0
        self.discard_next = True
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)
        self.late_slack = 0
        self.irq_status = 0
        self.counted_from = len(self.sections)
        for section in self.sections:
            if not section.confirmed:
                section.optional = True

    def event(self, name):
        self.counters[name] = (self.counters[name] + 1) & MASK32
        if name in IRQ_BITS:
            self.irq_status |= 1 << IRQ_BITS[name]

    def symbol_end(self, symbol):
        short = (self.discard_next or symbol.short_kind != 0 or symbol.carrier_changed
                 or symbol.num_prb != self.carrier_prb)
        self.discard_next = False
        self.last_ended = symbol.tag
        if short:
            self.held = None
            self.event("short")
            return
        self.held = symbol
        self.event("symbols")
        self.match_waiting()
        self.take_descriptors()

    def match_waiting(self):
        if self.held is None:
            return
        while self.waiting:
            descriptor = self.waiting[0]
            if descriptor.tag == self.held.tag:
                if descriptor.out_of_range(self.held.num_prb):
                    self.event("bad")
                elif self.held_queue_full():
                    break
                else:
                    self.match(descriptor)
            elif newer(descriptor.tag, self.held.tag):
                break
            else:
                self.event("late")
            self.waiting.pop(0)

    def held_queue_full(self):
        return self.stalled and self.stalled_sections >= HELD_QUEUE_ENTRIES + SECTIONS_BESIDE_QUEUE

    def descriptor(self, beats):
        self.blocked.append(beats)
        self.take_descriptors()

    def take_descriptors(self):
        """The intake takes descriptors in order, and one matched on a full held queue waits.

        A descriptor is range-checked with the PRB count of the symbol it would be served from.
        An early one is checked only once its symbol is held, and one that goes late at intake
        with the held symbol's count, or with CARRIER's while nothing is held. One waiting on a
        full held queue is checked again when a symbol becomes held, so it is counted bad at once
        if that symbol repeats its tag with too few PRBs.
        """
        while self.blocked:
            descriptor = parse_descriptor(self.blocked[0])
            held_prb = self.held.num_prb if self.held is not None else self.carrier_prb
            if descriptor is None:
                self.event("bad")
            elif self.held is not None and descriptor.tag == self.held.tag:
                if descriptor.out_of_range(held_prb):
                    self.event("bad")
                elif self.held_queue_full():
                    return
                else:
                    self.match(descriptor)
            elif self.last_ended is not None and not newer(descriptor.tag, self.last_ended):
                self.event("bad" if descriptor.out_of_range(held_prb) else "late")
            elif len(self.waiting) < WAITING_QUEUE_ENTRIES:
                self.waiting.append(descriptor)
            else:
                self.event("early")
            self.blocked.pop(0)

    def set_stalled(self, stalled):
        if stalled and not self.stalled:
            self.stalled_sections = 0
        self.stalled = stalled
        if not stalled:
            for section in self.sections:
                section.unfinished = False
            self.match_waiting()
            self.take_descriptors()

    def match(self, descriptor):
        prbs = descriptor.included(self.held.num_prb)
        if not prbs:
            return
        section = Section(descriptor, self.held, prbs)
        self.sections.append(section)
        self.event("sections")
        self.counters["prbs"] += len(prbs)
        if self.stalled:
            self.stalled_sections += 1
            section.unfinished = True
            if self.stalled_sections > HELD_QUEUE_ENTRIES + SECTIONS_BESIDE_QUEUE:
                section.optional = True
                self.late_slack += 1

    def drain(self):
        for section in self.sections:
            section.confirmed = True

    def fronthaul_reset(self, open_message):
        for section in self.sections:
            if not section.confirmed:
                section.optional = True
        if open_message:
            self.event("aborts")

    def clear_counters(self):
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)
        self.late_slack = 0
        self.counted_from = len(self.sections)

    def write_register(self, address, data):
        if address == 0x008 and 1 <= (data & 0x1FF) <= 273:
            self.carrier_prb = data & 0x1FF
        elif address == 0x00C:
            self.irq_enable = data & 0x1F
        elif address == 0x010:
            self.irq_status &= ~data
        elif address == 0x014 and data & 1:
            self.clear_counters()

    def expected_counters(self):
        """Each counter as (least, most); optional sections widen the section and PRB counts."""
        ranges = {name: (value, value) for name, value in self.counters.items()}
        optional = [s for s in self.sections[self.counted_from:] if s.optional or s.unfinished]
        ranges["sections"] = (self.counters["sections"] - len(optional), self.counters["sections"])
        ranges["prbs"] = (self.counters["prbs"] - sum(s.prb_count for s in optional),
                          self.counters["prbs"])
        ranges["late"] = (self.counters["late"], self.counters["late"] + self.late_slack)
        return ranges
