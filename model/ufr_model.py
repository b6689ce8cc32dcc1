from ufr_field import (MASK32, OMEGA, P, R2_MOD_P, R_MOD_P, INVERSE_8, add, inverse, mont,
                       power, reduce31, sub, to_mont)

MAX_BLOCKS = 1 << 20
CHALLENGE_SLOTS = 20
POINTS = 8
LANE_SUM_BITS = 51
LANE_SUM_MASK = (1 << LANE_SUM_BITS) - 1
TOP_SUM_BITS = 51
QUOTIENT_K = ((1 << 24) - 1) // 15    # 0x111111 = 273 * 4097


# BLOCK TRANSFORM

INVERSE_TWIDDLES = [to_mont(power(OMEGA, (8 - i) % 8)) for i in range(4)]   # omega^-i * R
FORWARD_TWIDDLES = [to_mont(power(OMEGA, i)) for i in range(4)]             # omega^i * R
PLAIN_TWIDDLES = [power(OMEGA, (8 - i) % 8) for i in range(4)]               # omega^-i


def bit_reverse3(index):
    return ((index & 1) << 2) | (index & 2) | (index >> 2)


def inverse_transform(values, plain_first=False):
    """Inverse size-8 transform without the 1/8, decimation in frequency.

    The input is in natural order (value i at omega^i). Position i of the output
    holds 8 times the coefficient bit_reverse3(i). With plain_first (column C) the
    first multiplication on each value's path takes the plain twiddle, so every
    position but 0 also carries R^-1.
    """
    x = list(values)
    carries_r = [False] * 8
    for span in (4, 2, 1):
        for base in range(0, 8, 2 * span):
            twiddles = PLAIN_TWIDDLES if plain_first and not carries_r[base] else INVERSE_TWIDDLES
            for i in range(span):
                top = x[base + i]
                bottom = x[base + i + span]
                x[base + i] = add(top, bottom)
                x[base + i + span] = mont(sub(top, bottom), twiddles[i * (4 // span)])
                carries_r[base + i + span] = True
    return x


def forward_transform(values):
    """Forward size-8 transform, decimation in time, bit-reversed input to natural output."""
    x = list(values)
    for span in (1, 2, 4):
        for base in range(0, 8, 2 * span):
            for i in range(span):
                top = x[base + i]
                product = mont(x[base + i + span], FORWARD_TWIDDLES[i * (4 // span)])
                x[base + i] = add(top, product)
                x[base + i + span] = sub(top, product)
    return x


def scale_table(coset):
    """The scale constants at the lane's 16 table addresses, for a canonical g.

    Address k holds (g^k / 8) * R mod p for columns A and B. Column C's address 8
    holds 1/8, and 8 + k the same entry as k, since C's coefficients k >= 1 already
    carry R^-1. With g = 0 only addresses 0 and 8 are nonzero.
    """
    table = [to_mont(power(coset, k) * INVERSE_8 % P) for k in range(8)]
    return table + [INVERSE_8] + table[1:8]


def coset_column(values, scales, plain_first=False):
    """Coset values X_j at g * omega^j of one column, as the butterfly unit produces them."""
    coefficients = inverse_transform(values, plain_first)
    scaled = [mont(coefficients[i], scales[bit_reverse3(i)]) for i in range(8)]
    return forward_transform(scaled)


def coset_block(column_a, column_b, column_c, table):
    """Coset values of a block: A and B canonical, C as C * R^-1."""
    return (coset_column(column_a, table[0:8]),
            coset_column(column_b, table[0:8]),
            coset_column(column_c, table[8:16], plain_first=True))


# MEMORY WORD LAYOUT

def column_words(columns):
    """Twelve 64-bit words of three 8-value columns: word 4c + q holds v_q in [30:0], v_(q+4) in [62:32]."""
    words = []
    for column in columns:
        for q in range(4):
            words.append(column[q] | column[q + 4] << 32)
    return words


def buffer_words(column_a, column_b, column_c):
    """Buffer SRAM slot contents of a block (row values in natural order)."""
    return column_words([column_a, column_b, column_c])


def ring_words(coset_a, coset_b, coset_c):
    """Extension ring slot contents of a block (coset values X_0 .. X_7)."""
    return column_words([coset_a, coset_b, coset_c])


# EVALUATOR AND ACCUMULATORS

def evaluator_term(coset_a, coset_b, coset_c_scaled, weight):
    """mont(mont(A_j, B_j) - C'_j, w) = (A_j * B_j - C_j) * eq, canonical."""
    return mont(sub(mont(coset_a, coset_b), coset_c_scaled), weight)


class CarrySave:
    """One lane accumulator, 51-bit sum and carry words with a 3:2 compression step."""

    def __init__(self):
        self.sum = 0
        self.carry = 0

    def add(self, term):
        total = self.sum ^ self.carry ^ term
        carry = (self.sum & self.carry) | (self.sum & term) | (self.carry & term)
        self.sum = total & LANE_SUM_MASK
        self.carry = (carry << 1) & LANE_SUM_MASK

    def drained(self):
        return (self.sum + self.carry) & LANE_SUM_MASK


class Lane:
    """One lane: scale table, block transform, evaluator and eight accumulators."""

    def __init__(self):
        self.clear(0)

    def clear(self, coset):
        self.table = scale_table(coset)
        self.accumulators = [CarrySave() for _ in range(POINTS)]

    def block(self, rows, weight):
        """Accumulate one block of 8 canonical (A, B, C) rows with its weight word."""
        column_a = [row[0] for row in rows]
        column_b = [row[1] for row in rows]
        column_c = [row[2] for row in rows]
        coset_a, coset_b, coset_c = coset_block(column_a, column_b, column_c, self.table)
        for j in range(POINTS):
            self.accumulators[j].add(evaluator_term(coset_a[j], coset_b[j], coset_c[j], weight))

    def drain(self):
        return [accumulator.drained() for accumulator in self.accumulators]


# EQUALITY WEIGHTS

def challenge_count(count):
    """n = ceil(log2 N) challenges for a round of N blocks."""
    return (count - 1).bit_length()


def challenge_slots(challenges, count):
    """The 20 canonical challenge slots of a round; slots from n upward are 0."""
    used = challenge_count(count)
    slots = [0] * CHALLENGE_SLOTS
    for k in range(used):
        slots[k] = reduce31(challenges[k])
    return slots


def eq_direct(slots, block):
    """eq(r, b) = prod over k < 20 of (b_k ? r_k : 1 - r_k) mod p."""
    weight = 1
    for k in range(CHALLENGE_SLOTS):
        factor = slots[k] if (block >> k) & 1 else sub(1, slots[k])
        weight = weight * factor % P
    return weight


def mont_factors(slots):
    """Factors f_k(0) = 1 - r_k and f_k(1) = r_k in Montgomery form, as pairs ((1 - r_k) * R, r_k * R).

    r_k * R is mont(r_k, R^2 mod p), one product per challenge as it arrives.
    """
    factors = []
    for challenge in slots:
        converted = mont(challenge, R2_MOD_P)
        factors.append((sub(R_MOD_P, converted), converted))
    return factors


def low_table(slots):
    """16-entry table over b[3:0]: entry x = R * prod over k < 4 of f_k(x_k) mod p.

    Built from the single entry R mod p by doubling, once for each of the bits 0 to 3:
    entry x + 2^k = mont(entry x, r_k * R) and entry x = entry x - entry (x + 2^k),
    so the table takes 15 products.
    """
    factors = mont_factors(slots)
    table = [R_MOD_P]
    for k in range(4):
        upper = [mont(entry, factors[k][1]) for entry in table]
        lower = [sub(entry, product) for entry, product in zip(table, upper)]
        table = lower + upper
    return table


def high_product(slots, high):
    """Product over b[19:4] for h = b >> 4: R^2 * prod over k = 4..19 of f_k(b_k) mod p.

    A chain of 16 products from R^2 mod p, k = 19 down to 4, each mont(H, f_k * R).
    """
    factors = mont_factors(slots)
    product = R2_MOD_P
    for k in range(CHALLENGE_SLOTS - 1, 3, -1):
        bit = (high >> (k - 4)) & 1
        product = mont(product, factors[k][bit])
    return product


def weight_words(slots, count):
    """Weight words w = mont(low, high) = eq * R^2 mod p for blocks 0 .. count - 1."""
    table = low_table(slots)
    words = []
    high = None
    for block in range(count):
        if block >> 4 != high:
            high = block >> 4
            product = high_product(slots, high)
        words.append(mont(table[block & 15], product))
    return words


# ROUND

def check_config(count, mask, lanes):
    if not 6 <= lanes <= 8:
        raise ValueError(f"LANES = {lanes} is outside 6 to 8")
    if not 1 <= count <= MAX_BLOCKS:
        raise ValueError(f"block count {count} is outside 1 to 2^20")
    if mask & ((1 << lanes) - 1) == 0:
        raise ValueError(f"lane mask {mask:#x} is zero after the cut to {lanes} bits")


def deal_blocks(count, mask, lanes):
    """Lane of every block: block b goes to the (b mod m)-th enabled lane."""
    enabled = [lane for lane in range(lanes) if (mask >> lane) & 1]
    return [enabled[block % len(enabled)] for block in range(count)]


def round_lanes(count, mask, lanes, coset, challenges, rows):
    """Drained accumulator values of every lane after a round, hardware path.

    rows holds 8 * count tuples (A, B, C) of raw 31-bit fields. challenges[k] is r_k;
    only the first ceil(log2 N) are used.
    """
    check_config(count, mask, lanes)
    slots = challenge_slots(challenges, count)
    weights = weight_words(slots, count)
    owner = deal_blocks(count, mask, lanes)
    lane_units = [Lane() for _ in range(lanes)]
    for unit in lane_units:
        unit.clear(reduce31(coset))
    for block in range(count):
        block_rows = [tuple(reduce31(value) for value in row) for row in rows[8 * block:8 * block + 8]]
        lane_units[owner[block]].block(block_rows, weights[block])
    return [unit.drain() for unit in lane_units]


def final_reduce(total):
    """total mod p as the top forms it, for total below 2^51.

    With total = a * 2^27 + b and a = 15q + s, total = s * 2^27 + b - q mod p, since
    15 * 2^27 = -1 mod p. For a < 2^24, q = floor((a * K + K) / 2^24) with K = (2^24 - 1) / 15.
    """
    if not 0 <= total < 1 << TOP_SUM_BITS:
        raise ValueError(f"sum {total:#x} is outside the top's {TOP_SUM_BITS} bits")
    high = total >> 27
    low = total & ((1 << 27) - 1)
    quotient = (high * QUOTIENT_K + QUOTIENT_K) >> 24
    remainder = (((high + quotient) & 15) << 27) + low - quotient
    return remainder + P if remainder < 0 else remainder


def top_reduce(drained):
    """Sum the lanes' drained values at each point and reduce mod p."""
    return [final_reduce(sum(lane[j] for lane in drained)) for j in range(POINTS)]


def round_hardware(count, mask, lanes, coset, challenges, rows):
    return top_reduce(round_lanes(count, mask, lanes, coset, challenges, rows))


def lagrange_basis(domain, point):
    basis = []
    for i, node in enumerate(domain):
        numerator = 1
        denominator = 1
        for m, other in enumerate(domain):
            if m != i:
                numerator = numerator * (point - other) % P
                denominator = denominator * (node - other) % P
        basis.append(numerator * inverse(denominator) % P)
    return basis


def round_direct(count, mask, lanes, coset, challenges, rows):
    """Result words by Lagrange interpolation on the 8-point subgroup, no transform and no Montgomery form.

    The root of unity is derived here from the generator 31 to keep this path apart
    from the hardware constants.
    """
    check_config(count, mask, lanes)
    root = pow(31, (P - 1) // 8, P)
    domain = [pow(root, i, P) for i in range(8)]
    g = reduce31(coset)
    bases = [lagrange_basis(domain, g * pow(root, j, P) % P) for j in range(POINTS)]
    slots = challenge_slots(challenges, count)
    result = [0] * POINTS
    for block in range(count):
        block_rows = [[reduce31(value) for value in row] for row in rows[8 * block:8 * block + 8]]
        weight = eq_direct(slots, block)
        for j in range(POINTS):
            value = [sum(bases[j][i] * block_rows[i][column] for i in range(8)) % P for column in range(3)]
            result[j] = (result[j] + weight * (value[0] * value[1] - value[2])) % P
    return result


# RESULT ORDER
# Release 1.0 sends a round's words in natural point order, release 1.1 in
# bit-reversed order, so that points j and j + 4 leave next to each other.

RELEASES = ("1.0", "1.1")


def result_order(release):
    """Point index j of each result word, in the order that the release sends them."""
    if release == "1.0":
        return list(range(POINTS))
    if release == "1.1":
        return [bit_reverse3(position) for position in range(POINTS)]
    raise ValueError(f"unknown release {release!r}, expected one of {', '.join(RELEASES)}")


def result_words(values, release):
    """A round's eight values s(g * omega^j), given by j, as the release sends them."""
    if len(values) != POINTS:
        raise ValueError(f"a round has {POINTS} values, got {len(values)}")
    return [values[j] for j in result_order(release)]


# STREAM BEATS

ROW = 0x0
BLOCK_COUNT = 0x1
LANE_MASK = 0x2
COSET = 0x3
CHALLENGE_BASE = 0x10


def config_beat(header, value, last=False):
    return ((header << 96) | (value & MASK32), last)


def row_beat(a, b, c, last=False):
    """Row beat from 32-bit fields; bit 31 of each field reaches TDATA and is ignored by the decoder."""
    return (((c & MASK32) << 64) | ((b & MASK32) << 32) | (a & MASK32), last)


def config_packet(count, mask, coset, challenges):
    """BLOCK_COUNT, LANE_MASK, COSET, CHALLENGE n-1 .. CHALLENGE 0, TLAST on the last beat."""
    beats = [config_beat(BLOCK_COUNT, count), config_beat(LANE_MASK, mask), config_beat(COSET, coset)]
    used = challenge_count(count) if 1 <= count <= MAX_BLOCKS else 0
    for k in reversed(range(used)):
        beats.append(config_beat(CHALLENGE_BASE + k, challenges[k]))
    beats[-1] = (beats[-1][0], True)
    return beats


def round_rows(rows):
    beats = [row_beat(*row) for row in rows]
    beats[-1] = (beats[-1][0], True)
    return beats


def round_beats(count, mask, coset, challenges, rows):
    return config_packet(count, mask, coset, challenges) + round_rows(rows)


# STREAM DECODER

IDLE = "IDLE"
PACKET = "PACKET"
ROUND = "ROUND"
DONE = "DONE"

FABRIC_RESET = None    # stream entry for a fabric reset between beats


class Decoder:
    """Decoder states and err_protocol, one beat at a time.

    A finished round is evaluated with round_hardware when its last row arrives.
    Beats other than BLOCK_COUNT in DONE are treated as in IDLE (dropped, error),
    and the draining round still delivers its words. A fabric reset comes between
    beats, since the decoder takes no beat in the cycle of the reset.
    """

    def __init__(self, lanes=8):
        self.lanes = lanes
        self.state = IDLE
        self.error = False
        self.clean = False
        self.packets = []

    def fail(self):
        self.error = True
        self.clean = False

    def beat(self, tdata, last):
        header = tdata >> 96
        value = tdata & MASK32
        if header == BLOCK_COUNT:
            self.start_packet(value, last)
        elif self.state == PACKET:
            self.packet_beat(header, value, last)
        elif self.state == ROUND:
            self.round_beat(header, tdata, last)
        else:
            self.fail()
        return self.error

    def fabric_reset(self):
        """Discard a packet in progress or abort a round still receiving rows, both with an error.

        In DONE the round has all its rows and still delivers its words.
        """
        if self.state in (PACKET, ROUND):
            self.fail()
            self.state = IDLE
        return self.error

    def start_packet(self, value, last):
        aborting = self.state in (PACKET, ROUND)
        self.state = PACKET
        self.clean = True
        if aborting:
            self.fail()
        self.count = value
        self.challenges = [0] * CHALLENGE_SLOTS
        self.position = 1
        if not 1 <= value <= MAX_BLOCKS or last:
            self.reject()
            return
        self.final_position = 2 + challenge_count(value)

    def reject(self):
        self.fail()
        self.state = IDLE

    def packet_beat(self, header, value, last):
        position = self.position
        if position == 1:
            expected = LANE_MASK
        elif position == 2:
            expected = COSET
        else:
            expected = CHALLENGE_BASE + self.final_position - position
        if header != expected or last != (position == self.final_position):
            self.reject()
            return
        if header == LANE_MASK:
            self.mask = value & ((1 << self.lanes) - 1)
            if self.mask == 0:
                self.reject()
                return
        elif header == COSET:
            self.coset = reduce31(value)
        else:
            self.challenges[header - CHALLENGE_BASE] = reduce31(value)
        self.position += 1
        if last:
            self.accept()

    def accept(self):
        if self.clean:
            self.error = False
        self.state = ROUND
        self.rows = []

    def round_beat(self, header, tdata, last):
        if header != ROW:
            self.fail()
            self.state = IDLE
            return
        expected = 8 * self.count
        if last and len(self.rows) + 1 < expected:
            self.fail()
            self.state = IDLE
            return
        row = (tdata & MASK32, (tdata >> 32) & MASK32, (tdata >> 64) & MASK32)
        self.rows.append(row)
        if len(self.rows) < expected:
            return
        if not last:
            self.fail()
            self.state = IDLE
            return
        self.state = DONE
        self.packets.append(round_hardware(self.count, self.mask, self.lanes, self.coset,
                                           self.challenges, self.rows))


def decode_stream(beats, lanes=8):
    """Result packets (8 words each) and err_protocol after every beat or FABRIC_RESET entry."""
    decoder = Decoder(lanes)
    flags = [decoder.fabric_reset() if beat is FABRIC_RESET else decoder.beat(*beat) for beat in beats]
    return decoder.packets, flags
