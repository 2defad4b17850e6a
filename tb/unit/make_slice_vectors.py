#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# make_slice_vectors.py  Test vectors for the slice unit bench
# ---------------------------------------------------------------------------

import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import bracken_model as model

OUTPUT = os.path.join(ROOT, "tests", "cases", "unit_slice")
SEED   = 40723

# ---------------------------------------------------------------------------
# Formats
# ---------------------------------------------------------------------------

# script.hex, 64 bits a line, op in [63:60]:
#   1 line      [43] track start, [42] header valid, [41:39] kind,
#               [38:35] sequence, [34:30] slot, [29:20] position,
#               [19] symbol valid, [18] first, [17:14] sequence,
#               [13:4] symbol, [3:0] reliability
#   2 request   [13] kind (1 clear), [12:3] local interleave, [2:0] list;
#               its response is the next entry of responses.hex
#   3 flush     wait for st_flush_done after every end header sent
#   4 idle      [31:0] cycles
#   5 rate on   from here every line must leave in its own cycle
#   6 rate off
#   7 gaps      [1:0] random idle cycles between lines: none, 1/8, 1/4, 1/2
#   8 reset     [31:0] cycles of rst_n low
#
# responses.hex, 372 bits a line:
#   [371:370] kind, [369:360] index, [359:357] list, [356:352] count,
#   [351:320] erasures, [319:160] T_0..T_15, [159:0] Gamma_1..Gamma_16

OP_LINE     = 1
OP_REQUEST  = 2
OP_FLUSH    = 3
OP_IDLE     = 4
OP_RATE_ON  = 5
OP_RATE_OFF = 6
OP_GAPS     = 7
OP_RESET    = 8

KIND_PASSED    = 0
KIND_FAILED    = 1
KIND_UPDATE    = 2
KIND_RECOVERED = 3
KIND_END       = 4

RESPONSE_LOCATOR = 0
RESPONSE_ZERO    = 1
RESPONSE_CLEARED = 2

LOCAL_WORDS = 820


def pack(values, width):
    word = 0
    for i, value in enumerate(values):
        word |= value << (width * i)
    return word

# ---------------------------------------------------------------------------
# Slice state as the contract defines it
# ---------------------------------------------------------------------------


class SliceModel:

    def __init__(self):
        self.syndromes = [[0] * model.SYNDROME_COUNT for _ in range(LOCAL_WORDS)]
        self.reliabilities = [[None] * model.SLOT_COUNT for _ in range(LOCAL_WORDS)]
        self.failed = set()
        self.locators = [0] * model.SLOT_COUNT

    def track_start(self):
        for m in range(LOCAL_WORDS):
            self.syndromes[m] = [0] * model.SYNDROME_COUNT
        self.failed = set()

    def reset(self):
        self.failed = set()

    def sector(self, kind, slot, position, symbols, reliabilities):
        for m, value in enumerate(symbols):
            model.syndrome_accumulate(self.syndromes[m], position, value)
            if kind in (KIND_FAILED, KIND_UPDATE):
                self.reliabilities[m][slot] = reliabilities[m]
        if kind == KIND_FAILED:
            self.failed.add(slot)
            self.locators[slot] = model.position_locator(position)
        elif kind == KIND_RECOVERED:
            self.failed.discard(slot)

    def clear(self, m, k):
        self.syndromes[m] = [0] * model.SYNDROME_COUNT
        return (RESPONSE_CLEARED, m, k, 0, 0, [0] * 16, [0] * 16)

    def solve(self, m, k):
        syndrome = self.syndromes[m]
        if model.is_zero(syndrome):
            return (RESPONSE_ZERO, m, k, 0, 0, [0] * 16, [0] * 16)
        failed = sorted(self.failed)
        erasures = model.erasure_list(self.reliabilities[m], failed, k)
        gamma, t = model.erasure_inputs(syndrome, [self.locators[s] for s in erasures])
        return (RESPONSE_LOCATOR, m, k, len(erasures), model.erasure_mask(erasures),
                t, gamma[1:])

# ---------------------------------------------------------------------------
# Script writer: the top's view of one slice
# ---------------------------------------------------------------------------


class Script:

    def __init__(self, rng):
        self.rng = rng
        self.lines = []
        self.responses = []
        self.slice = SliceModel()
        self.sequence = 0
        self.requests = 0
        self.symbols = 0

    def op(self, op, argument=0):
        self.lines.append((op << 60) | argument)

    def line(self, track_start=False, header=None, symbol=None):
        word = int(track_start) << 43
        if header is not None:
            kind, sequence, slot, position = header
            word |= (1 << 42) | (kind << 39) | (sequence << 35) | (slot << 30) | (position << 20)
        if symbol is not None:
            first, sequence, value, reliability = symbol
            word |= (1 << 19) | (first << 18) | (sequence << 14) | (value << 4) | reliability
            self.symbols += 1
        self.op(OP_LINE, word)

    def position(self, slot):
        return model.LOG[self.slice.locators[slot]]

    def next_sequence(self):
        sequence = self.sequence
        self.sequence = (self.sequence + 1) % 16
        return sequence

    def track_start(self):
        self.sequence = 0
        self.slice.track_start()
        self.line(track_start=True)

    def reset(self, cycles):
        self.slice.reset()
        self.op(OP_RESET, cycles)

    def request_solve(self, m, k):
        self.op(OP_REQUEST, (m << 3) | k)
        self.responses.append(self.slice.solve(m, k))
        self.requests += 1

    def request_clear(self, m, k=0):
        self.op(OP_REQUEST, (1 << 13) | (m << 3) | k)
        self.responses.append(self.slice.clear(m, k))
        self.requests += 1

    def ingest(self, sector_len, lane, sectors, rate=False, pauses=None, skips=()):
        """One pass: sectors are dicts with kind, slot, position, symbols,
        reliabilities and optional lost; ends with an end header. Pauses
        maps (taken sector, beat) to idle cycles before that beat, after the
        lines in flight have left; skips holds (taken sector, beat) pairs
        that get one empty line before them."""
        pauses = pauses or {}
        beats = model.beat_count(sector_len)
        records = []
        for sector in sectors:
            records.append(dict(sector, sequence=self.next_sequence()))
        end_sequence = self.next_sequence()

        def header(record):
            return (record["kind"], record["sequence"], record["slot"], record["position"])

        # The top sends a record's header when it reaches the head of its
        # queue: the first at once, each later one with the first beat of
        # the sector before it. Lost sectors send no beats, and the next
        # taken sector's record becomes head as it is taken.
        self.line(header=header(records[0]))
        head = 0
        taken = [(i, r) for i, r in enumerate(records) if not r.get("lost")]
        for number, (index, record) in enumerate(taken):
            if index != head:
                self.line(header=header(record))
            head = index + 1
            if rate and number == 1:
                self.op(OP_RATE_ON)
            symbols = record["symbols"]
            for b in range(beats):
                if (number, b) in pauses:
                    self.op(OP_IDLE, pauses[(number, b)])
                if (number, b) in skips:
                    self.line()
                next_header = None
                if b == 0 and head < len(records):
                    next_header = header(records[head])
                symbol = None
                if 4 * b + lane < sector_len:
                    symbol = (int(b == 0), record["sequence"], symbols[b],
                              record["reliabilities"][b])
                self.line(header=next_header, symbol=symbol)
            self.slice.sector(record["kind"], record["slot"], record["position"],
                              symbols, record["reliabilities"])
        if rate:
            self.op(OP_RATE_OFF)
        self.line(header=(KIND_END, end_sequence, 0, 0))
        self.op(OP_FLUSH)

    def write(self, folder):
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "script.hex"), "w") as out:
            out.write("// generated by tb/unit/make_slice_vectors.py\n")
            out.write("%016x\n" % len(self.lines))
            for word in self.lines:
                out.write("%016x\n" % word)
        with open(os.path.join(folder, "responses.hex"), "w") as out:
            out.write("// generated by tb/unit/make_slice_vectors.py\n")
            out.write("%093x\n" % len(self.responses))
            for kind, m, k, count, mask, t, gamma in self.responses:
                word = (kind << 370) | (m << 360) | (k << 357) | (count << 352) | (mask << 320)
                word |= (pack(t, 10) << 160) | pack(gamma, 10)
                out.write("%093x\n" % word)

# ---------------------------------------------------------------------------
# Sectors
# ---------------------------------------------------------------------------


def local_count(sector_len, lane):
    return (sector_len - lane + 3) // 4


def make_sector(rng, kind, slot, position, count, reliability_set=None, zero_every=0):
    if reliability_set is None:
        reliability_set = range(16)
    symbols = [rng.randrange(1024) for _ in range(count)]
    if zero_every:
        symbols = [0 if m % zero_every == 0 else v for m, v in enumerate(symbols)]
    reliabilities = [rng.choice(reliability_set) for _ in range(count)]
    return dict(kind=kind, slot=slot, position=position, symbols=symbols,
                reliabilities=reliabilities)


def failed_pass(rng, sector_len, lane, failed_slots, passed, reliability_set=None):
    """Failed sectors in the given slots and passed sectors, shuffled."""
    count = local_count(sector_len, lane)
    positions = rng.sample(range(model.MAX_POSITIONS), len(failed_slots) + passed)
    sectors = []
    for slot, position in zip(failed_slots, positions):
        sectors.append(make_sector(rng, KIND_FAILED, slot, position, count, reliability_set))
    for position in positions[len(failed_slots):]:
        sectors.append(make_sector(rng, KIND_PASSED, 0, position, count))
    rng.shuffle(sectors)
    return sectors


def solve_all(script, count, lists, rng, clear_some=True):
    for m in range(count):
        for k in lists:
            script.request_solve(m, k)
    if clear_some:
        for m in rng.sample(range(count), max(1, count // 3)):
            script.request_clear(m, rng.randrange(8))
            script.request_solve(m, 0)

# ---------------------------------------------------------------------------
# Tracks
# ---------------------------------------------------------------------------


def short_track(script, rng, sector_len, lane, failed_count, passed):
    """Every local interleave of a short sector, every list, a retry with
    update, recovered and passed sectors."""
    count = local_count(sector_len, lane)
    script.track_start()
    slots = rng.sample(range(model.SLOT_COUNT), failed_count)
    sectors = failed_pass(rng, sector_len, lane, slots, passed, reliability_set=(2, 5, 9))
    script.ingest(sector_len, lane, sectors)
    lists = range(8) if failed_count > 16 else (0,)
    solve_all(script, count, lists, rng)

    # Retry: updates with new reliabilities, recoveries, plain deltas
    failed = sorted(script.slice.failed)
    retry = []
    for slot in failed[:3]:
        retry.append(make_sector(rng, KIND_UPDATE, slot, script.position(slot), count, (1, 4)))
    for slot in failed[3:5]:
        retry.append(make_sector(rng, KIND_RECOVERED, slot, script.position(slot), count))
    retry.append(make_sector(rng, KIND_PASSED, 0, rng.randrange(model.MAX_POSITIONS), count))
    script.ingest(sector_len, lane, retry)
    lists = range(8) if len(script.slice.failed) > 16 else (0,)
    solve_all(script, count, lists, rng, clear_some=False)


def rate_track(script, rng, sector_len, lane, sector_count, requests):
    """Back-to-back sectors with no hold, then a retry of back-to-back
    update sectors, with requests at the ends of the sector."""
    count = local_count(sector_len, lane)
    script.track_start()
    failed_count = sector_count - 1
    slots = rng.sample(range(model.SLOT_COUNT), failed_count)
    sectors = failed_pass(rng, sector_len, lane, slots, 1)
    script.ingest(sector_len, lane, sectors, rate=True)
    corners = {0, 1, 2, 3, count - 4, count - 3, count - 2, count - 1}
    picks = sorted(corners | set(rng.sample(range(count), min(requests, count))))
    picks = [m for m in picks if 0 <= m < count]
    for m in picks:
        script.request_solve(m, 0)

    updates = [make_sector(rng, KIND_UPDATE, slot, script.position(slot), count)
               for slot in sorted(script.slice.failed)]
    script.ingest(sector_len, lane, updates, rate=True)
    for m in picks:
        script.request_solve(m, 0)


def full_length_track(script, rng, lane, sector_count):
    count = local_count(model.MAX_SECTOR_LEN, lane)
    script.track_start()
    slots = rng.sample(range(model.SLOT_COUNT), sector_count - 1)
    sectors = failed_pass(rng, model.MAX_SECTOR_LEN, lane, slots, 1)
    script.ingest(model.MAX_SECTOR_LEN, lane, sectors, rate=True)
    picks = sorted({0, 1, 2, 408, 409, 410, 411, count - 2, count - 1}
                   | set(rng.sample(range(count), 6)))
    for m in picks:
        script.request_solve(m, 0)
    script.request_clear(count - 1)
    script.request_solve(count - 1, 0)
    script.request_solve(count - 2, 0)


def resync_track(script, rng, sector_len, lane):
    """A lost sector leaves a stale header, a failed record for a slot in
    use replaces it, and a lost sector before the end is dropped by the end
    header. Also a sector whose symbols are zero on some interleaves."""
    count = local_count(sector_len, lane)
    script.track_start()
    sectors = failed_pass(rng, sector_len, lane, [4, 9, 17], 3)
    sectors[2]["lost"] = True
    sectors.insert(4, make_sector(rng, KIND_FAILED, 9, rng.randrange(model.MAX_POSITIONS), count))
    zero = make_sector(rng, KIND_PASSED, 0, rng.randrange(model.MAX_POSITIONS), count)
    sectors.append(zero)
    lost = make_sector(rng, KIND_FAILED, 30, rng.randrange(model.MAX_POSITIONS), count)
    lost["lost"] = True
    sectors.append(lost)

    # Pauses let the clear sweep end and every header's weights be ready
    # before the next first symbol, stale ones included
    pauses = {(n, 0): 32 for n in range(len(sectors))}
    pauses[(0, 0)] = 220
    script.ingest(sector_len, lane, sectors, pauses=pauses)
    for m in range(count):
        script.request_solve(m, 0)

    # Interleaves that only ever saw zero symbols report zero syndromes
    script.track_start()
    sectors = [make_sector(rng, KIND_FAILED, 3, rng.randrange(model.MAX_POSITIONS), count,
                           zero_every=1)]
    sectors.append(make_sector(rng, KIND_PASSED, 0, rng.randrange(model.MAX_POSITIONS), count,
                               zero_every=2))
    script.ingest(sector_len, lane, sectors)
    for m in range(count):
        script.request_solve(m, 0)


def stale_end_track(script, rng):
    """The record before the end is lost and has sequence 0, like the first
    record of the next track, whose first sector must not take its header."""
    sector_len = 16
    lane = 0
    count = local_count(sector_len, lane)
    script.track_start()
    sectors = failed_pass(rng, sector_len, lane, rng.sample(range(32), 6), 10)
    lost = make_sector(rng, KIND_FAILED, 7, rng.randrange(model.MAX_POSITIONS), count)
    lost["lost"] = True
    sectors.append(lost)
    script.ingest(sector_len, lane, sectors)
    script.op(OP_IDLE, 40)
    script.track_start()
    script.ingest(sector_len, lane, failed_pass(rng, sector_len, lane, [7, 8], 1))
    for m in range(count):
        script.request_solve(m, 0)


def gap_track(script, rng, sector_len, lane, failed_count, passed, density):
    """Random idle cycles between lines. In sectors longer than the weight
    sequence they reach the issue stage and split the two halves of a word
    into operations two cycles apart."""
    count = local_count(sector_len, lane)
    script.op(OP_GAPS, density)
    script.track_start()
    slots = rng.sample(range(model.SLOT_COUNT), failed_count)
    script.ingest(sector_len, lane, failed_pass(rng, sector_len, lane, slots, passed, (0, 8, 15)))
    lists = range(8) if failed_count > 16 else (0,)
    solve_all(script, count, lists, rng, clear_some=False)
    script.op(OP_GAPS, 0)


def split_track(script, rng, sector_len, lane):
    """Short failed sectors in pairs. Pauses before both beats of the first
    let the weights of each sector be ready in time, so the second sector
    follows the first at once and updates the same words two cycles after
    it."""
    count = local_count(sector_len, lane)
    script.track_start()
    slots = rng.sample(range(model.SLOT_COUNT), 20)
    sectors = failed_pass(rng, sector_len, lane, slots, 0)
    pauses = {}
    for n in range(0, len(sectors), 2):
        pauses[(n, 0)] = 32
        pauses[(n, 1)] = 32
    pauses[(0, 0)] = 220
    script.ingest(sector_len, lane, sectors, pauses=pauses)
    solve_all(script, count, range(8), rng, clear_some=False)


def hazard_track(script, rng, sector_len, skip_beats):
    """Single-cycle gaps before the given beats of every sector but the
    first split words at the end of a sector and at the start of the next,
    on lane 0. With 75 symbols the yielded write of the split word cannot
    drain while the last word is written, and the next operation on its bank
    waits for it. With 66 symbols it cannot drain while the next sector reads
    its bank, and the second half of its word replaces it."""
    lane = 0
    count = local_count(sector_len, lane)
    script.track_start()
    sectors = failed_pass(rng, sector_len, lane, rng.sample(range(32), 5), 3)
    skips = set()
    for n in range(len(sectors) - 1):
        for beat in skip_beats:
            skips.add((n + (beat < count // 2), beat))
    script.ingest(sector_len, lane, sectors, skips=skips)
    for m in sorted({0, 1, 2, count - 3, count - 2, count - 1} | set(rng.sample(range(count), 6))):
        script.request_solve(m, 0)


def weight_rate_track(script, rng):
    """Failed sectors of 28 symbols on lane 0 at full rate, the shortest
    that keeps it: the next sector's weights are ready 27 cycles after its
    header is latched, just in time for its first symbol."""
    rate_track(script, rng, 112, 0, 8, 6)


def pending_track(script, rng):
    """Full-rate failed sectors of 30 symbols. The reliability write of
    interleave 28 at the end of each sector meets the read of interleave 0
    of the next on macro 0, and goes through the pending register. There
    slot 13 holds reliability 3 behind 15 slots at 2, so every list shows
    whether the word came through whole."""
    sector_len = 120
    lane = 0
    count = local_count(sector_len, lane)
    m = count - 2
    script.track_start()
    slots = [13] + rng.sample([s for s in range(model.SLOT_COUNT) if s != 13], 19)
    positions = rng.sample(range(model.MAX_POSITIONS), len(slots))
    sectors = []
    for n, (slot, position) in enumerate(zip(slots, positions)):
        sector = make_sector(rng, KIND_FAILED, slot, position, count)
        if n == 0:
            sector["reliabilities"][m] = 3
        elif n <= 15:
            sector["reliabilities"][m] = 2
        else:
            sector["reliabilities"][m] = rng.randrange(4, 16)
        sectors.append(sector)
    script.ingest(sector_len, lane, sectors, rate=True)
    for k in range(8):
        script.request_solve(m, k)
    for n in rng.sample(range(count), 6):
        script.request_solve(n, 0)


def reset_track(script, rng):
    """A core reset in the middle of ingest, then a fresh track."""
    sector_len = 12
    lane = 2
    count = local_count(sector_len, lane)
    script.track_start()
    script.line(header=(KIND_FAILED, script.next_sequence(), 6, 77))
    for m in range(count):
        script.line(symbol=(int(m == 0), 0, rng.randrange(1024), rng.randrange(16)))
    script.reset(10)
    script.track_start()
    sectors = failed_pass(rng, sector_len, lane, [6, 20], 2)
    script.ingest(sector_len, lane, sectors)
    for m in range(count):
        script.request_solve(m, 0)

# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------


def build(rng):
    script = Script(rng)

    # Short sectors: lengths 4, 5, 8 and 12 on several lanes
    short_track(script, rng, 4, 0, 20, 4)
    short_track(script, rng, 5, 0, 6, 4)
    short_track(script, rng, 5, 2, 18, 2)
    short_track(script, rng, 8, 1, 17, 3)
    short_track(script, rng, 12, 3, 32, 2)
    short_track(script, rng, 64, 0, 24, 4)
    short_track(script, rng, 64, 2, 12, 8)

    # Full rate: every residue of the local count modulo 4
    for sector_len, lane in ((256, 0), (257, 0), (261, 0), (265, 0),
                             (258, 1), (263, 2), (268, 3), (300, 1)):
        rate_track(script, rng, sector_len, lane, 6, 6)

    # Full length
    full_length_track(script, rng, 0, 3)
    full_length_track(script, rng, 3, 2)

    resync_track(script, rng, 16, 1)
    resync_track(script, rng, 4, 0)
    stale_end_track(script, rng)
    gap_track(script, rng, 20, 0, 19, 3, 1)
    gap_track(script, rng, 36, 2, 9, 5, 2)
    gap_track(script, rng, 300, 1, 18, 4, 2)
    gap_track(script, rng, 202, 2, 7, 3, 3)
    gap_track(script, rng, 260, 0, 25, 2, 1)
    hazard_track(script, rng, 300, (73, 1))
    hazard_track(script, rng, 264, (65,))
    split_track(script, rng, 8, 0)
    split_track(script, rng, 12, 3)
    reset_track(script, rng)
    weight_rate_track(script, rng)
    pending_track(script, rng)
    return script


def main():
    rng = random.Random(SEED)
    script = build(rng)
    script.write(OUTPUT)
    print("%d script entries, %d symbols, %d requests"
          % (len(script.lines), script.symbols, script.requests))


if __name__ == "__main__":
    main()
