#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_case.py  Decode a test case back and check its files
# ---------------------------------------------------------------------------

import argparse
import os
import sys
import tempfile
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import bracken_model as bm

ROOT      = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_DIR = os.path.join(ROOT, "tests", "cases")
GENERATOR = "model/make_cases.py"

FILES = {
    "script.hex":      68,
    "corrections.hex": 40,
    "records.hex":     17,
}


class CaseError(Exception):
    pass

# ---------------------------------------------------------------------------
# File reading
# ---------------------------------------------------------------------------


def read_entries(path, bits):
    with open(path) as handle:
        lines = [line.strip() for line in handle]
    if not lines or not lines[0].startswith("//") or GENERATOR not in lines[0]:
        raise CaseError("%s: first line must name %s" % (path, GENERATOR))
    values = []
    for number, line in enumerate(lines[1:], 2):
        if not line or line.startswith("//"):
            continue
        try:
            value = int(line, 16)
        except ValueError:
            raise CaseError("%s:%d: not hex: %r" % (path, number, line))
        if value >> bits:
            raise CaseError("%s:%d: wider than %d bits" % (path, number, bits))
        values.append(value)
    if not values or values[0] != len(values) - 1:
        raise CaseError("%s: entry 0 does not count the entries" % path)
    return values[1:]

# ---------------------------------------------------------------------------
# Replay through the device model
# ---------------------------------------------------------------------------


def replay(script):
    """Run the script through the model, checking its waits and ring reads."""
    model = bm.DeviceModel(keep_pass_inputs=True)
    waiting = None
    for index, word in enumerate(script):
        op = word >> 64
        argument = word & ((1 << 64) - 1)
        if waiting is not None and op not in (4, 5):
            raise CaseError("script entry %d: end record not followed by a wait" % index)
        if op == 1:
            model.ring_write((argument >> 16) & 63, argument & 0xFFFF)
        elif op == 2:
            count = len(model.passes)
            model.record(argument & 0x1FFFF)
            if len(model.passes) > count:
                waiting = model.passes[-1]
        elif op == 3:
            model.beat(argument)
        elif op in (4, 5):
            if waiting is None:
                raise CaseError("script entry %d: wait without a pass" % index)
            if argument != waiting.number:
                raise CaseError("script entry %d: waits for pass %d, pass %d ends"
                                % (index, argument, waiting.number))
            if (op == 4) != waiting.retry:
                raise CaseError("script entry %d: op %d but the pass ends with %s"
                                % (index, op, "hints" if waiting.retry else "track done"))
            waiting = None
        elif op == 6:
            model.idle(argument)
        elif op == 7:
            value = model.ring_read((argument >> 16) & 63)
            if value != argument & 0xFFFF:
                raise CaseError("script entry %d: ring read expects 0x%04x, model 0x%04x"
                                % (index, argument & 0xFFFF, value))
        else:
            raise CaseError("script entry %d: unknown op %d" % (index, op))
    if waiting is not None:
        raise CaseError("script ends without waiting for pass %d" % waiting.number)
    return model


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------


def check_expected(model, corrections, records):
    """Expected files against the model and against the syndromes they clear."""
    expected = Counter((word >> 32, word & 0xFFFFFFFF) for word in corrections)
    produced = Counter(model.corrections_out)
    if expected != produced:
        missing = produced - expected
        extra = expected - produced
        raise CaseError("corrections differ from the model: %d missing, %d extra"
                        % (sum(missing.values()), sum(extra.values())))
    if records != model.records_out:
        for index, (a, b) in enumerate(zip(records, model.records_out)):
            if a != b:
                raise CaseError("record %d is 0x%05x, model gives 0x%05x" % (index, a, b))
        raise CaseError("%d records, model gives %d" % (len(records), len(model.records_out)))

    by_pass = defaultdict(lambda: defaultdict(list))
    for word in corrections:
        position, j, value = bm.correction_fields(word & 0xFFFFFFFF)
        by_pass[word >> 32][j].append((position, value))

    cursor = 0
    for result, (start, positions) in zip(model.passes, model.pass_inputs):
        failed_positions = set(positions.values())
        fixes = by_pass.pop(result.number, {})
        for j, items in fixes.items():
            if j >= len(start):
                raise CaseError("pass %d: interleave %d beyond the sector" % (result.number, j))
            if len({p for p, _ in items}) != len(items):
                raise CaseError("pass %d: interleave %d corrected twice at one position"
                                % (result.number, j))
            total = [0] * bm.SYNDROME_COUNT
            for position, value in items:
                if value == 0:
                    raise CaseError("pass %d: zero correction value" % result.number)
                if position not in failed_positions:
                    raise CaseError("pass %d: correction at %d, not a failed position"
                                    % (result.number, position))
                bm.syndrome_accumulate(total, position, value)
            if total != start[j]:
                raise CaseError("pass %d: corrections of interleave %d leave a syndrome"
                                % (result.number, j))
        nonzero = sum(1 for s in start if any(s))
        uncorrected = nonzero - len(fixes)

        kinds = [r >> 15 for r in records[cursor:cursor + len(result.records)]]
        last = records[cursor + len(result.records) - 1]
        count = (last >> 3) & 4095
        if count != uncorrected:
            raise CaseError("pass %d: count %d, corrections leave %d uncorrected"
                            % (result.number, count, uncorrected))
        if result.retry:
            hints = records[cursor:cursor + len(result.records) - 1]
            if kinds[-1] != bm.RH_END_OF_HINTS or any(k != bm.RH_HINT for k in kinds[:-1]):
                raise CaseError("pass %d: hints not closed by end of hints" % result.number)
            if sorted((h >> 10) & 31 for h in hints) != sorted(positions):
                raise CaseError("pass %d: hints do not name every failed slot once"
                                % result.number)
        elif kinds != [bm.RH_TRACK_DONE]:
            raise CaseError("pass %d: track done expected" % result.number)
        cursor += len(result.records)
    if by_pass:
        raise CaseError("corrections for pass %d, which never runs" % min(by_pass))


def check_folder(folder):
    entries = {}
    for name, bits in FILES.items():
        path = os.path.join(folder, name)
        if not os.path.exists(path):
            raise CaseError("%s missing" % path)
        entries[name] = read_entries(path, bits)
    model = replay(entries["script.hex"])
    check_expected(model, entries["corrections.hex"], entries["records.hex"])
    return model


def check_fresh(folder):
    """Files equal to what the generator writes now."""
    import make_cases
    name = os.path.basename(os.path.normpath(folder))
    if name not in make_cases.CASES:
        raise CaseError("%s is not a case of %s" % (name, GENERATOR))
    with tempfile.TemporaryDirectory() as scratch:
        fresh = make_cases.make_case(name).write(scratch)
        for file_name in FILES:
            with open(os.path.join(fresh, file_name)) as a, \
                    open(os.path.join(folder, file_name)) as b:
                if a.read() != b.read():
                    raise CaseError("%s differs from a fresh run of %s"
                                    % (file_name, GENERATOR))


def generated_folders(root):
    folders = []
    for name in sorted(os.listdir(root)):
        path = os.path.join(root, name, "script.hex")
        if os.path.exists(path):
            with open(path) as handle:
                if GENERATOR in handle.readline():
                    folders.append(os.path.join(root, name))
    return folders

# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Check test cases against the model.")
    parser.add_argument("folders", nargs="*", help="case folders (default: tests/cases/*)")
    parser.add_argument("--fresh", action="store_true",
                        help="also compare with a fresh run of the generator")
    arguments = parser.parse_args()
    folders = arguments.folders or generated_folders(CASES_DIR)
    failures = 0
    for folder in folders:
        try:
            model = check_folder(folder)
            if arguments.fresh:
                check_fresh(folder)
            print("PASS %-18s %d passes, %d corrections, %d records"
                  % (os.path.basename(os.path.normpath(folder)), len(model.passes),
                     len(model.corrections_out), len(model.records_out)))
        except (CaseError, OSError) as error:
            failures += 1
            print("FAIL %-18s %s" % (os.path.basename(os.path.normpath(folder)), error))
    print("%d of %d cases pass" % (len(folders) - failures, len(folders)))
    return 1 if failures or not folders else 0


if __name__ == "__main__":
    sys.exit(main())
