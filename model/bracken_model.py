# ---------------------------------------------------------------------------
# bracken_model.py  Reference model of the Bracken-TLC decoder
# ---------------------------------------------------------------------------

from collections import namedtuple

# ---------------------------------------------------------------------------
# Code constants
# ---------------------------------------------------------------------------

FIELD_BITS       = 10
FIELD_SIZE       = 1 << FIELD_BITS
FIELD_ORDER      = FIELD_SIZE - 1
FIELD_POLYNOMIAL = 0x409
PARITY_SECTORS   = 16
SYNDROME_COUNT   = 16
SLOT_COUNT       = 32
MAX_POSITIONS    = 1016
MAX_SECTOR_LEN   = 3277
MIN_SECTOR_LEN   = 4
LIST_LIMIT_ONE   = 16
LIST_LIMIT_MANY  = 14
LIST_COUNT_MANY  = 8

# ---------------------------------------------------------------------------
# Field GF(2^10)
# ---------------------------------------------------------------------------

EXP = [0] * (2 * FIELD_ORDER)
LOG = [0] * FIELD_SIZE

_value = 1
for _e in range(FIELD_ORDER):
    EXP[_e] = _value
    LOG[_value] = _e
    _value <<= 1
    if _value & FIELD_SIZE:
        _value ^= FIELD_POLYNOMIAL
for _e in range(FIELD_ORDER, 2 * FIELD_ORDER):
    EXP[_e] = EXP[_e - FIELD_ORDER]


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def gf_inv(a):
    if a == 0:
        raise ZeroDivisionError("GF inverse of zero")
    return EXP[(FIELD_ORDER - LOG[a]) % FIELD_ORDER]


def gf_div(a, b):
    if b == 0:
        raise ZeroDivisionError("GF division by zero")
    if a == 0:
        return 0
    return EXP[(LOG[a] - LOG[b]) % FIELD_ORDER]


def alpha_power(e):
    return EXP[e % FIELD_ORDER]


def position_locator(position):
    return alpha_power(position)


def position_inverse_locator(position):
    return alpha_power(-position)

# ---------------------------------------------------------------------------
# Polynomials (coefficient i at index i)
# ---------------------------------------------------------------------------


def poly_degree(p):
    for i in range(len(p) - 1, -1, -1):
        if p[i]:
            return i
    return -1


def poly_add(a, b):
    size = max(len(a), len(b))
    return [(a[i] if i < len(a) else 0) ^ (b[i] if i < len(b) else 0)
            for i in range(size)]


def poly_scale(p, c):
    return [gf_mul(c, x) for x in p]


def poly_shift(p, n=1):
    return [0] * n + list(p)


def poly_mul(a, b, limit=None):
    size = len(a) + len(b) - 1
    if limit is not None:
        size = min(size, limit)
    out = [0] * max(size, 0)
    for i, x in enumerate(a):
        if x == 0 or i >= size:
            continue
        for k, y in enumerate(b):
            if i + k >= size:
                break
            if y:
                out[i + k] ^= gf_mul(x, y)
    return out


def poly_truncate(p, n):
    return (list(p) + [0] * n)[:n]


def poly_evaluate(p, x):
    total = 0
    for c in reversed(p):
        total = gf_mul(total, x) ^ c
    return total


def poly_odd(p):
    return [c if i & 1 else 0 for i, c in enumerate(p)]


def poly_even(p):
    return [0 if i & 1 else c for i, c in enumerate(p)]

# ---------------------------------------------------------------------------
# Reed-Solomon code, generator roots alpha^1 .. alpha^16
# ---------------------------------------------------------------------------


def generator_polynomial():
    g = [1]
    for i in range(1, SYNDROME_COUNT + 1):
        g = poly_mul(g, [alpha_power(i), 1])
    return g


GENERATOR = generator_polynomial()


def encode_parity(data):
    """Parity symbols for positions 0..15 of data placed at positions 16.."""
    remainder = [0] * PARITY_SECTORS
    for symbol in reversed(data):
        feedback = symbol ^ remainder[PARITY_SECTORS - 1]
        for i in range(PARITY_SECTORS - 1, 0, -1):
            remainder[i] = remainder[i - 1] ^ gf_mul(feedback, GENERATOR[i])
        remainder[0] = gf_mul(feedback, GENERATOR[0])
    return remainder


def encode_codeword(data):
    return encode_parity(data) + list(data)


def syndrome_contribution(position, value):
    """S_1..S_16 of one symbol: value * alpha^(i p)."""
    if value == 0:
        return [0] * SYNDROME_COUNT
    base = LOG[value]
    return [EXP[(base + i * position) % FIELD_ORDER]
            for i in range(1, SYNDROME_COUNT + 1)]


def syndrome_accumulate(syndrome, position, value):
    if value == 0:
        return
    base = LOG[value]
    for i in range(SYNDROME_COUNT):
        syndrome[i] ^= EXP[(base + (i + 1) * position) % FIELD_ORDER]


def syndromes(symbols):
    """S_1..S_16 (index i-1) of symbols given by position (dict or list)."""
    items = symbols.items() if isinstance(symbols, dict) else enumerate(symbols)
    total = [0] * SYNDROME_COUNT
    for position, value in items:
        syndrome_accumulate(total, position, value)
    return total


def is_zero(values):
    return not any(values)

# ---------------------------------------------------------------------------
# Erasure locator and modified syndromes
# ---------------------------------------------------------------------------


def erasure_step(gamma, t, locator):
    """Multiply Gamma (17 terms) and T (mod x^16) by (1 + X x)."""
    new_gamma = [gamma[0]] + [gamma[i] ^ gf_mul(locator, gamma[i - 1])
                              for i in range(1, SYNDROME_COUNT + 1)]
    new_t = [t[0]] + [t[i] ^ gf_mul(locator, t[i - 1])
                      for i in range(1, SYNDROME_COUNT)]
    return new_gamma, new_t


def erasure_inputs(syndrome, locators):
    """Gamma(x) and T(x) = S(x) Gamma(x) mod x^16, one erasure at a time."""
    gamma = [1] + [0] * SYNDROME_COUNT
    t = list(syndrome)
    for locator in locators:
        gamma, t = erasure_step(gamma, t, locator)
    return gamma, t


def erasure_locator(locators):
    return erasure_inputs([0] * SYNDROME_COUNT, locators)[0]


def modified_syndromes(syndrome, locators):
    return erasure_inputs(syndrome, locators)[1]

# ---------------------------------------------------------------------------
# Ranking and erasure lists
# ---------------------------------------------------------------------------


def slot_ranks(reliabilities, failed):
    """Rank of every failed slot, least reliable first, ties by lower slot."""
    ranks = {}
    for s in failed:
        ranks[s] = sum(1 for t in failed
                       if t != s and (reliabilities[t] < reliabilities[s]
                                      or (reliabilities[t] == reliabilities[s]
                                          and t < s)))
    return ranks


def ranked_slots(reliabilities, failed):
    ranks = slot_ranks(reliabilities, failed)
    return sorted(failed, key=lambda s: ranks[s])


def list_count(failed_count):
    return 1 if failed_count <= LIST_LIMIT_ONE else LIST_COUNT_MANY


def list_erasure_count(failed_count, k):
    if failed_count <= LIST_LIMIT_ONE:
        return failed_count
    return LIST_LIMIT_MANY - 2 * k


def list_limit(failed_count):
    return LIST_LIMIT_ONE if failed_count <= LIST_LIMIT_ONE else LIST_LIMIT_MANY


def erasure_list(reliabilities, failed, k):
    """Erased slots of list k, in slot order."""
    failed = sorted(failed)
    if len(failed) <= LIST_LIMIT_ONE:
        return failed
    ranks = slot_ranks(reliabilities, failed)
    count = list_erasure_count(len(failed), k)
    return [s for s in failed if ranks[s] < count]


def erasure_mask(slots):
    mask = 0
    for s in slots:
        mask |= 1 << s
    return mask


def pack_coefficients(values):
    """Coefficient i at bits [10i+9 : 10i], as on every polynomial port."""
    word = 0
    for i, value in enumerate(values):
        word |= value << (10 * i)
    return word


def unpack_coefficients(word, count):
    return [(word >> (10 * i)) & 1023 for i in range(count)]

# ---------------------------------------------------------------------------
# Errata Berlekamp-Massey
# ---------------------------------------------------------------------------


def errata_berlekamp_massey(syndrome, gamma, f):
    """Lambda (17 terms, Lambda_0 = 1), Omega (16 terms) and L_e."""
    lam = poly_truncate(gamma, SYNDROME_COUNT + 1)
    previous = list(lam)
    length = f
    for r in range(f + 1, SYNDROME_COUNT + 1):
        delta = 0
        for j in range(SYNDROME_COUNT + 1):
            if 1 <= r - j <= SYNDROME_COUNT and lam[j]:
                delta ^= gf_mul(lam[j], syndrome[r - j - 1])
        shifted = [0] + previous[:SYNDROME_COUNT]
        if delta == 0:
            previous = shifted
            continue
        updated = poly_add(lam, poly_scale(shifted, delta))
        if 2 * length <= r + f - 1:
            previous = poly_scale(lam, gf_inv(delta))
            length = r + f - length
        else:
            previous = shifted
        lam = updated
    omega = poly_mul(syndrome, lam, SYNDROME_COUNT)
    return lam, poly_truncate(omega, SYNDROME_COUNT), length

# ---------------------------------------------------------------------------
# Root search, Forney values and acceptance
# ---------------------------------------------------------------------------


def slot_roots(lam, positions, failed):
    """Failed slots whose X^-1 is a root of Lambda."""
    return [s for s in sorted(failed)
            if poly_evaluate(lam, position_inverse_locator(positions[s])) == 0]


def forney_value(lam, omega, locator):
    """Error value X^-1 Omega(X^-1) / Lambda_odd(X^-1)."""
    inverse = gf_inv(locator)
    numerator = gf_mul(inverse, poly_evaluate(omega, inverse))
    denominator = poly_evaluate(poly_odd(lam), inverse)
    if denominator == 0:
        return None
    return gf_div(numerator, denominator)


def list_accepted(lam, length, root_count, f, failed_count):
    return (poly_degree(lam) == length
            and root_count == length
            and 2 * length - f <= list_limit(failed_count))

# ---------------------------------------------------------------------------
# Decoding of one interleave
# ---------------------------------------------------------------------------

ListResult = namedtuple(
    "ListResult",
    "k erasures gamma t lam omega length roots accepted values")

InterleaveResult = namedtuple(
    "InterleaveResult",
    "zero accepted_list corrections lists")


def decode_list(syndrome, positions, reliabilities, failed, k):
    """Solve list k; values maps root slots to their nonzero error values."""
    erasures = erasure_list(reliabilities, failed, k)
    gamma, t = erasure_inputs(syndrome,
                              [position_locator(positions[s]) for s in erasures])
    f = len(erasures)
    lam, omega, length = errata_berlekamp_massey(syndrome, gamma, f)
    roots = slot_roots(lam, positions, failed)
    accepted = list_accepted(lam, length, len(roots), f, len(failed))
    values = {}
    if accepted:
        for s in roots:
            value = forney_value(lam, omega, position_locator(positions[s]))
            if value:
                values[s] = value
    return ListResult(k, erasures, gamma, t, lam, omega, length, roots,
                      accepted, values)


def decode_interleave(syndrome, positions, reliabilities, failed):
    """Lists in order until one is accepted; corrections as (slot, value)."""
    failed = sorted(failed)
    if is_zero(syndrome):
        return InterleaveResult(True, None, [], [])
    lists = []
    for k in range(list_count(len(failed))):
        result = decode_list(syndrome, positions, reliabilities, failed, k)
        lists.append(result)
        if result.accepted:
            return InterleaveResult(False, k, sorted(result.values.items()), lists)
    return InterleaveResult(False, None, [], lists)

# ---------------------------------------------------------------------------
# Record and beat formats
# ---------------------------------------------------------------------------

KIND_PASSED      = 0
KIND_FAILED      = 1
KIND_UPDATE      = 2
KIND_END         = 3

RH_HINT          = 0
RH_END_OF_HINTS  = 1
RH_TRACK_DONE    = 2

FLAG_OVERFLOW    = 1
FLAG_SEQUENCE    = 2
FLAG_PROTOCOL    = 4

REG_ID           = 0x00
REG_SECTOR_LEN   = 0x01
REG_RETRY_MAX    = 0x02
REG_STATUS       = 0x03
REG_CAPABILITY   = 0x04
ID_VALUE         = 0xB7C1
RESET_SECTOR_LEN = 3277
RESET_RETRY_MAX  = 2
EVAL_LANES       = 8


def status_record(kind, slot=0, position=0):
    return (kind << 15) | (slot << 10) | position


def status_fields(word):
    return (word >> 15) & 3, (word >> 10) & 31, word & 1023


def beat_count(sector_len):
    return (sector_len + 3) // 4


def pack_beat(sop, eop, kind, sequence, symbols, reliabilities):
    word = (sop << 63) | (eop << 62) | (kind << 60) | ((sequence & 15) << 56)
    for k in range(4):
        word |= (reliabilities[k] & 15) << (40 + 4 * k)
        word |= (symbols[k] & 1023) << (10 * k)
    return word


def beat_fields(word):
    return {
        "sop":           (word >> 63) & 1,
        "eop":           (word >> 62) & 1,
        "kind":          (word >> 60) & 3,
        "sequence":      (word >> 56) & 15,
        "reliabilities": [(word >> (40 + 4 * k)) & 15 for k in range(4)],
        "symbols":       [(word >> (10 * k)) & 1023 for k in range(4)],
    }


def sector_beats(kind, sequence, symbols, reliabilities, filler=None):
    """Beats of one sector; lanes past the sector length carry filler."""
    length = len(symbols)
    beats = []
    for b in range(beat_count(length)):
        lane_symbols = []
        lane_reliabilities = []
        for k in range(4):
            j = 4 * b + k
            if j < length:
                lane_symbols.append(symbols[j])
                lane_reliabilities.append(reliabilities[j])
            elif filler is not None:
                lane_symbols.append(filler.randrange(1024))
                lane_reliabilities.append(filler.randrange(16))
            else:
                lane_symbols.append(0)
                lane_reliabilities.append(0)
        beats.append(pack_beat(int(b == 0), int(b == beat_count(length) - 1),
                               kind, sequence, lane_symbols, lane_reliabilities))
    return beats


def hint_record(slot, position):
    return (RH_HINT << 15) | (slot << 10) | position


def end_of_hints_record(count):
    return (RH_END_OF_HINTS << 15) | (count << 3)


def track_done_record(count, flags):
    return (RH_TRACK_DONE << 15) | (count << 3) | flags


def hints_fields(word):
    return (word >> 15) & 3, (word >> 3) & 4095, word & 7, (word >> 10) & 31, word & 1023


def correction_word(position, interleave, value):
    return (position << 22) | (interleave << 10) | value


def correction_fields(word):
    return (word >> 22) & 1023, (word >> 10) & 4095, word & 1023

# ---------------------------------------------------------------------------
# Track image: codeword, errors and reliabilities by position
# ---------------------------------------------------------------------------


class TrackImage:
    """Systematic RS track: parity at positions 0..15, data from 16 on."""

    def __init__(self, sector_len, data_sectors, rng):
        self.sector_len = sector_len
        self.positions = list(range(PARITY_SECTORS + data_sectors))
        self.codeword = {p: [0] * sector_len for p in self.positions}
        self.errors = {p: [0] * sector_len for p in self.positions}
        self.reliabilities = {p: [15] * sector_len for p in self.positions}
        for j in range(sector_len):
            data = [rng.randrange(1024) for _ in range(data_sectors)]
            if sector_len == MAX_SECTOR_LEN and j == MAX_SECTOR_LEN - 1:
                data = [d & 0xFF for d in data]
            self.set_interleave(j, data)

    def set_interleave(self, j, data):
        for p, symbol in enumerate(encode_codeword(data)):
            self.codeword[p][j] = symbol

    def interleave(self, j):
        return [self.codeword[p][j] for p in self.positions]

    def inject(self, position, j, value):
        self.errors[position][j] ^= value

    def set_reliability(self, position, j, reliability):
        self.reliabilities[position][j] = reliability

    def received(self, position):
        return [c ^ e for c, e in zip(self.codeword[position], self.errors[position])]

# ---------------------------------------------------------------------------
# Device model
# ---------------------------------------------------------------------------

PassResult = namedtuple(
    "PassResult",
    "number track failed_count uncorrected corrections records retry "
    "zero_count list_count hint_counts outcomes")


class DeviceModel:
    """Bracken-TLC seen at its ports: records and beats in, corrections and hints out."""

    def __init__(self, keep_pass_inputs=False):
        self.keep_pass_inputs = keep_pass_inputs
        self.pass_inputs = []
        self.sector_len_register = RESET_SECTOR_LEN
        self.retry_max_register = RESET_RETRY_MAX
        self.pass_number = 0
        self.track_number = -1
        self.passes = []
        self.records_out = []
        self.corrections_out = []
        self.beats_in = 0
        self.records_in = 0
        self.idle_cycles = 0
        self.ring_operations = 0
        self.flags = 0
        self.phase = "idle"
        self.record_number = 0

    # Control ring

    def ring_write(self, address, data):
        self.ring_operations += 1
        if address == REG_SECTOR_LEN:
            if MIN_SECTOR_LEN <= (data & 0xFFF) <= MAX_SECTOR_LEN:
                self.sector_len_register = data & 0xFFF
        elif address == REG_RETRY_MAX:
            self.retry_max_register = data & 7

    def ring_read(self, address):
        self.ring_operations += 1
        if address == REG_ID:
            return ID_VALUE
        if address == REG_SECTOR_LEN:
            return self.sector_len_register
        if address == REG_RETRY_MAX:
            return self.retry_max_register
        if address == REG_STATUS:
            active = int(self.phase != "idle")
            return 1 | (1 << 1) | (active << 2) | (self.flags << 3)
        if address == REG_CAPABILITY:
            return EVAL_LANES
        return 0

    def idle(self, cycles):
        self.idle_cycles += cycles

    # Track start

    def start_track(self):
        self.track_number += 1
        self.sector_len = self.sector_len_register
        self.retry_max = self.retry_max_register
        self.retries = 0
        self.flags = 0
        self.record_number = 0
        self.syndromes = [[0] * SYNDROME_COUNT for _ in range(self.sector_len)]
        self.reliabilities = [[0] * SLOT_COUNT for _ in range(self.sector_len)]
        self.slot_positions = [0] * SLOT_COUNT
        self.failed = set()
        self.pending = []
        self.sector = None
        self.phase = "ingest"

    # Records

    def record(self, word):
        """Accept one status record; returns its sequence."""
        if self.phase == "idle":
            self.start_track()
        self.records_in += 1
        kind, slot, position = status_fields(word)
        number = self.record_number
        self.record_number += 1
        if kind == KIND_END:
            self.take_end()
        else:
            self.pending.append((kind, number & 15, slot, position))
        return number & 15

    def take_end(self):
        if self.sector is not None:
            raise ValueError("end record taken inside a sector")
        if self.pending:
            self.pending = []
            self.flags |= FLAG_SEQUENCE
        self.run_pass()

    # Beats

    def beat(self, word):
        self.beats_in += 1
        fields = beat_fields(word)
        if self.phase == "idle":
            return

        # Framing and resynchronization
        if self.sector is None:
            if not fields["sop"]:
                self.flags |= FLAG_SEQUENCE
                return
            match = None
            for index, entry in enumerate(self.pending[:4]):
                if entry[0] == fields["kind"] and entry[1] == fields["sequence"]:
                    match = index
                    break
            if match is None:
                self.flags |= FLAG_SEQUENCE
                return
            if match:
                self.flags |= FLAG_SEQUENCE
            entry = self.pending[match]
            self.pending = self.pending[match + 1:]
            self.sector = [self.take_kind(entry[0], entry[2], entry[3]),
                           entry[2], entry[3], 0]
        # Sector data
        kind, slot, position, index = self.sector
        last = index == beat_count(self.sector_len) - 1
        if fields["eop"] != int(last):
            self.flags |= FLAG_PROTOCOL
        for k in range(4):
            j = 4 * index + k
            if j >= self.sector_len:
                continue
            syndrome_accumulate(self.syndromes[j], position, fields["symbols"][k])
            if kind in ("failed", "update"):
                self.reliabilities[j][slot] = fields["reliabilities"][k]
        self.sector[3] += 1
        if last:
            self.sector = None

    def take_kind(self, kind, slot, position):
        """Kind translation of a taken record, with its slot-table effect."""
        if self.phase == "ingest":
            if kind == KIND_UPDATE:
                self.flags |= FLAG_PROTOCOL
                return "passed"
            if kind == KIND_FAILED:
                # With a full table every further failed record is the 33rd,
                # whatever slot it names, so it is not a replacement.
                if len(self.failed) == SLOT_COUNT:
                    self.flags |= FLAG_OVERFLOW
                    return "passed"
                if slot in self.failed:
                    self.flags |= FLAG_PROTOCOL
                self.failed.add(slot)
                self.slot_positions[slot] = position
                return "failed"
            return "passed"
        if kind == KIND_FAILED:
            self.flags |= FLAG_PROTOCOL
            kind = KIND_UPDATE
        if slot in self.failed:
            if kind == KIND_UPDATE:
                return "update"
            self.failed.discard(slot)
            return "recovered"
        return "passed"

    # Pass

    def run_pass(self):
        failed = sorted(self.failed)
        positions = {s: self.slot_positions[s] for s in failed}
        if self.keep_pass_inputs:
            self.pass_inputs.append(([list(s) for s in self.syndromes], dict(positions)))
        corrections = []
        uncorrected = 0
        zero_count = 0
        lists_tried = 0
        hint_counts = {s: 0 for s in failed}
        outcomes = []
        for j in range(self.sector_len):
            result = decode_interleave(self.syndromes[j], positions,
                                       self.reliabilities[j], failed)
            outcomes.append("zero" if result.zero else result.accepted_list)
            if result.zero:
                zero_count += 1
                continue
            lists_tried += len(result.lists)
            if result.accepted_list is None:
                uncorrected += 1
                for s in result.lists[0].erasures:
                    hint_counts[s] += 1
                continue
            for s, value in result.corrections:
                corrections.append(correction_word(positions[s], j, value))
            self.syndromes[j] = [0] * SYNDROME_COUNT

        # Hints or track done
        retry = uncorrected > 0 and self.retries < self.retry_max
        if retry:
            order = sorted(failed, key=lambda s: (-hint_counts[s], s))
            records = [hint_record(s, positions[s]) for s in order]
            records.append(end_of_hints_record(uncorrected))
            self.retries += 1
            self.phase = "retry"
        else:
            records = [track_done_record(uncorrected, self.flags)]
            self.phase = "idle"

        result = PassResult(self.pass_number, self.track_number, len(failed),
                            uncorrected, corrections, records, retry,
                            zero_count, lists_tried, hint_counts, outcomes)
        self.passes.append(result)
        self.records_out.extend(records)
        self.corrections_out.extend((self.pass_number, c) for c in corrections)
        self.pass_number += 1
        return result

    # Cycle estimate

    def estimated_cycles(self):
        """Rough clk cycles: ingest, zero checks, list solves and ring frames."""
        cycles = self.beats_in + 4 * self.records_in + self.idle_cycles
        cycles += 60 * self.ring_operations
        for result in self.passes:
            cycles += 10 * result.zero_count + 68 * result.list_count + 300
        return cycles
