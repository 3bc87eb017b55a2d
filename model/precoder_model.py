from collections import namedtuple
from fractions import Fraction
from math import floor

USERS = 12
ANTENNAS = 8
GROUPS = 24
COLUMN_WORDS = 4
CHANNEL_WORDS = 768
TRANSMIT_ROWS = 256
BUFFER_PLACES = 64
COUNTER_LIMIT = 0xFFFF

# item kinds of the input script
BEAT = 0
ARM_LOAD = 1
CLK_RESET = 2
PCLK_RESET = 3
WAIT = 4
END = 15

# kind 4 with this bit set holds ring_out_ready low until the next kind 4 item
WAIT_HOLD = 1

# a second sweep closer than this to the first sweep of its index has no defined result
SECOND_SWEEP_DISTANCE = 8

Item = namedtuple("Item", "kind first sweep group index data", defaults=(0, 0, 0, 0, 0))


# rounding and saturation

def rnd(value, shift):
    half = 1 << (shift - 1)
    if value >= 0:
        return (value + half) >> shift
    return -((-value + half) >> shift)


def sat16(value):
    return min(max(value, -32768), 32767)


def rounded(value, shift, site, events=None):
    if events is not None and value % (1 << shift) == 1 << (shift - 1):
        events[f"{site} tie {'+' if value > 0 else '-'}"] += 1
    return rnd(value, shift)


def saturated(value, site, events=None):
    result = sat16(value)
    if events is not None and value != result:
        events[f"{site} saturation {'high' if value > 0 else 'low'}"] += 1
    return result


# arithmetic of one antenna

def antenna_step(coefficients, norm, residual, sample, events=None):
    mantissa, exponent = norm
    product_i = sum(h_i * r_i + h_q * r_q for (h_i, h_q), (r_i, r_q) in zip(coefficients, residual))
    product_q = sum(h_i * r_q - h_q * r_i for (h_i, h_q), (r_i, r_q) in zip(coefficients, residual))

    shift = 25 - exponent
    if events is not None:
        events[f"shift {shift}"] += 1
        if mantissa == 0:
            events["mantissa 0"] += 1
    step_i = saturated(rounded(mantissa * product_i, shift, "step I", events), "step I", events)
    step_q = saturated(rounded(mantissa * product_q, shift, "step Q", events), "step Q", events)

    sample = (saturated(sample[0] + step_i, "sample I", events),
              saturated(sample[1] + step_q, "sample Q", events))

    updated = []
    for (h_i, h_q), (r_i, r_q) in zip(coefficients, residual):
        correction_i = rounded(step_i * h_i - step_q * h_q, 9, "residual I", events)
        correction_q = rounded(step_i * h_q + step_q * h_i, 9, "residual Q", events)
        updated.append((saturated(r_i - correction_i, "residual I", events),
                        saturated(r_q - correction_q, "residual Q", events)))
    return updated, sample


def sweep(columns, residual, samples, events=None):
    samples = list(samples)
    for antenna, (coefficients, norm) in enumerate(columns):
        residual, samples[antenna] = antenna_step(coefficients, norm, residual, samples[antenna], events)
    return residual, samples


# inverse norm

def encode_norm_value(value):
    value = Fraction(value)
    for exponent in range(16):
        mantissa = floor(value * 2 ** (16 - exponent) + Fraction(1, 2))
        if mantissa <= 4095:
            return mantissa, exponent
    return 4095, 15


def encode_inverse_norm(coefficients, relaxation=1):
    energy = sum(h_i * h_i + h_q * h_q for h_i, h_q in coefficients)
    if energy == 0:
        return 0, 0
    return encode_norm_value(Fraction(str(relaxation)) * 2 ** 18 / energy)


def norm_value(norm):
    mantissa, exponent = norm
    return Fraction(mantissa) * Fraction(2) ** (exponent - 16)


# word layouts

def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def to_signed(code, bits):
    code &= (1 << bits) - 1
    return code - (1 << bits) if code >> (bits - 1) else code


def pack_complex(values, width):
    word = 0
    for position, (real, imag) in enumerate(values):
        field = to_unsigned(real, width) | to_unsigned(imag, width) << width
        word |= field << (2 * width * position)
    return word


def unpack_complex(word, width, count):
    values = []
    for position in range(count):
        field = word >> (2 * width * position)
        values.append((to_signed(field, width), to_signed(field >> width, width)))
    return values


def column_words(coefficients, norm):
    mantissa, exponent = norm
    code = exponent << 12 | mantissa
    return [pack_complex(coefficients[3 * j:3 * j + 3], 10) | ((code >> (4 * j)) & 15) << 60
            for j in range(COLUMN_WORDS)]


def column_from_words(words):
    coefficients = []
    code = 0
    for j, word in enumerate(words):
        coefficients += unpack_complex(word, 10, 3)
        code |= ((word >> 60) & 15) << (4 * j)
    return coefficients, (code & 0xFFF, code >> 12)


def channel_word_address(group, antenna, j):
    # groups 24 to 31 run past the store and wrap onto groups 0 to 7
    return (32 * (group & 31) + COLUMN_WORDS * antenna + j) % CHANNEL_WORDS


def channel_image(columns_by_group):
    image = [0] * CHANNEL_WORDS
    for group, columns in enumerate(columns_by_group):
        for antenna, (coefficients, norm) in enumerate(columns):
            for j, word in enumerate(column_words(coefficients, norm)):
                image[channel_word_address(group, antenna, j)] = word
    return image


def read_columns(image, group):
    return [column_from_words([image[channel_word_address(group, antenna, j)] for j in range(COLUMN_WORDS)])
            for antenna in range(ANTENNAS)]


def beat_data(values):
    return pack_complex(values, 16)


def beat_values(data):
    return unpack_complex(data, 16, 4)


# script lines

ITEM_FIELDS = (("kind", 4), ("first", 4), ("sweep", 4), ("group", 8), ("index", 8), ("data", 128))


def item_line(item):
    for name, bits in ITEM_FIELDS:
        if not 0 <= getattr(item, name) < 1 << bits:
            raise ValueError(f"{name} {getattr(item, name)} does not fit {bits} bits")
    value = (item.kind << 156 | item.first << 152 | item.sweep << 148 | item.group << 140
             | item.index << 132 | item.data)
    return f"{value:040x}"


def parse_item(line):
    value = int(line, 16)
    return Item(value >> 156 & 15, value >> 152 & 15, value >> 148 & 15, value >> 140 & 255,
                value >> 132 & 255, value & ((1 << 128) - 1))


def load_fields(data):
    return data & 31, data >> 8 & 31


def load_accepted(first, count):
    return count > 0 and first + count <= GROUPS


# the node

class PrecoderNode:
    def __init__(self, image, reload=()):
        self.image = list(image)
        self.reload = list(reload)
        self.reload_position = 0
        self.segment = 0
        self.ring_out = []
        self.tx_out = []
        self.holding = False
        self.events = None
        self.clear_clk_domain()

    def clear_clk_domain(self):
        self.discard_count = 0
        self.overwrite_count = 0
        self.empty_count = 0
        self.tx_count = 0
        self.beats = []
        self.buffered = 0
        self.rows = {}
        self.stored = 0
        self.first_sweep_position = {}

    def counters(self):
        return [self.discard_count, self.overwrite_count, self.empty_count, self.tx_count]

    def feed(self, item):
        if item.kind == BEAT:
            self.beat(item)
        elif item.kind == ARM_LOAD:
            self.arm_load(item.data)
        elif item.kind == CLK_RESET:
            self.clk_reset()
        elif item.kind == WAIT:
            self.wait(item.data)
        elif item.kind not in (PCLK_RESET, END):
            raise ValueError(f"unknown item kind {item.kind}")

    def run(self, items):
        for item in items:
            self.feed(item)
        return self

    def count_discards(self, beats):
        self.discard_count = min(self.discard_count + beats, COUNTER_LIMIT)

    # framing
    def beat(self, item):
        if item.first & 1:
            self.count_discards(len(self.beats))
            self.beats = [item]
        elif not self.beats:
            self.count_discards(1)
        else:
            self.beats.append(item)
            if len(self.beats) == 3:
                beats, self.beats = self.beats, []
                self.store(beats)

    def buffer_has_room(self):
        # only a held ring_out_ready keeps vectors in the buffer for a known time; otherwise the
        # sender obeys ring_in_ready and the buffer never fills
        return not self.holding or self.buffered < BUFFER_PLACES

    def store(self, beats):
        if not self.buffer_has_room():
            self.count_discards(3)
            return
        if self.holding:
            self.buffered += 1
        head = beats[0]
        residual = [value for beat in beats for value in beat_values(beat.data)]
        self.run_sweep(head.sweep & 1, head.group & 31, head.index & 255, residual)
        self.stored += 1

    def check_second_sweep_distance(self, index):
        position = self.first_sweep_position.get(index)
        if position is not None and self.stored - position < SECOND_SWEEP_DISTANCE:
            raise ValueError(f"second sweep of index {index} follows its first sweep by "
                             f"{self.stored - position} vectors; the row it reads is not defined")

    def run_sweep(self, second, group, index, residual):
        columns = read_columns(self.image, group)
        samples = [(0, 0)] * ANTENNAS
        if second:
            self.check_second_sweep_distance(index)
            if index in self.rows:
                samples = self.rows.pop(index)
            else:
                self.empty_count = min(self.empty_count + 1, COUNTER_LIMIT)

        residual, samples = sweep(columns, residual, samples, self.events)

        if second:
            for beat in range(2):
                data = beat_data(samples[4 * beat:4 * beat + 4])
                self.tx_out.append((self.segment, int(beat == 0), index, data))
            self.tx_count = (self.tx_count + 1) & 0xFFFFFFFF
        else:
            if index in self.rows:
                self.overwrite_count = min(self.overwrite_count + 1, COUNTER_LIMIT)
            self.rows[index] = samples
            self.first_sweep_position[index] = self.stored
        for beat in range(3):
            self.ring_out.append((self.segment, int(beat == 0), second, group, index,
                                  beat_data(residual[4 * beat:4 * beat + 4])))

    # every vector stored before the arm item is swept with the old columns, every later one with
    # the new; the whole load is taken to complete
    def arm_load(self, data):
        first, count = load_fields(data)
        if not load_accepted(first, count):
            return
        words = self.reload[self.reload_position:self.reload_position + 32 * count]
        if len(words) != 32 * count:
            raise ValueError(f"reload words run out at word {self.reload_position}")
        self.reload_position += 32 * count
        self.image[32 * first:32 * (first + count)] = words

    def clk_reset(self):
        self.segment += 1
        self.clear_clk_domain()

    def wait(self, data):
        self.holding = bool(data & WAIT_HOLD)
        self.buffered = 0

    def ring_out_lines(self):
        return [item_line(Item(*fields)) for fields in self.ring_out]

    def tx_out_lines(self):
        return [item_line(Item(segment, first, 0, 0, index, data))
                for segment, first, index, data in self.tx_out]
