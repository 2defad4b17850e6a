#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# make_solver_vectors.py  Test vectors for the errata solver unit bench
# ---------------------------------------------------------------------------

import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import bracken_model as model

OUTPUT  = os.path.join(ROOT, "tests", "cases", "unit_solver", "cases.hex")
SEED    = 20917
REPEATS = 6

# ---------------------------------------------------------------------------
# Case construction
# ---------------------------------------------------------------------------


def pack(values, width):
    word = 0
    for i, value in enumerate(values):
        word |= value << (width * i)
    return word


def true_locator(positions):
    locator = [1]
    for position in positions:
        locator = model.poly_mul(locator, [1, model.position_locator(position)])
    return model.poly_truncate(locator, model.SYNDROME_COUNT + 1)


def errata_case(rng, f, e):
    positions = rng.sample(range(model.MAX_POSITIONS), f + e)
    values = [rng.randrange(model.FIELD_SIZE) for _ in range(f)]
    values += [rng.randrange(1, model.FIELD_SIZE) for _ in range(e)]
    syndrome = [0] * model.SYNDROME_COUNT
    for position, value in zip(positions, values):
        model.syndrome_accumulate(syndrome, position, value)
    return syndrome, positions[:f], positions


def solve(syndrome, erased, correctable, errata=None):
    locators = [model.position_locator(p) for p in erased]
    gamma, t = model.erasure_inputs(syndrome, locators)
    lam, omega, length = model.errata_berlekamp_massey(syndrome, gamma, len(erased))

    # The reference must find the errata that built a correctable case
    if correctable:
        assert lam == true_locator(errata), "reference missed the errata locator"
        assert length == len(errata), "reference register length"
    assert omega == model.poly_truncate(
        model.poly_mul(syndrome, lam, model.SYNDROME_COUNT), model.SYNDROME_COUNT)

    return {
        "t":       t,
        "gamma":   gamma[1:],
        "count":   len(erased),
        "lambda":  lam,
        "omega":   omega,
        "length":  length,
        "kind":    1 if correctable else 0,
    }

# ---------------------------------------------------------------------------
# Case list
# ---------------------------------------------------------------------------


def build(rng):
    cases = []

    # Correctable errata, every f and e within 2e + f <= 16
    for f in range(model.SYNDROME_COUNT + 1):
        for e in range((model.SYNDROME_COUNT - f) // 2 + 1):
            for _ in range(REPEATS):
                syndrome, erased, errata = errata_case(rng, f, e)
                cases.append(solve(syndrome, erased, True, errata))

    # Corners of the correction bound
    for f, e in ((16, 0), (14, 1), (0, 8)):
        for _ in range(10):
            syndrome, erased, errata = errata_case(rng, f, e)
            cases.append(solve(syndrome, erased, True, errata))

    # One error past the bound
    for f in range(model.SYNDROME_COUNT):
        e = (model.SYNDROME_COUNT - f) // 2 + 1
        for _ in range(10 if f == 0 else 3):
            syndrome, erased, _ = errata_case(rng, f, e)
            cases.append(solve(syndrome, erased, False))

    # Random syndromes
    for _ in range(60):
        f = rng.randrange(model.SYNDROME_COUNT + 1)
        erased = rng.sample(range(model.MAX_POSITIONS), f)
        syndrome = [rng.randrange(model.FIELD_SIZE) for _ in range(model.SYNDROME_COUNT)]
        cases.append(solve(syndrome, erased, False))

    # Sparse syndromes: a single nonzero term, early or late
    for index in (0, 7, 14, 15):
        for f in (0, 3, 9):
            erased = rng.sample(range(model.MAX_POSITIONS), f)
            syndrome = [0] * model.SYNDROME_COUNT
            syndrome[index] = rng.randrange(1, model.FIELD_SIZE)
            cases.append(solve(syndrome, erased, False))

    # Zero syndromes with erasures
    for f in (1, 8, 16):
        erased = rng.sample(range(model.MAX_POSITIONS), f)
        cases.append(solve([0] * model.SYNDROME_COUNT, erased, False))

    return cases

# ---------------------------------------------------------------------------
# Output
# ---------------------------------------------------------------------------

# One case per line, fields from the top:
# kind (8) _ length (8) _ count (8) _ omega (160) _ lambda (172) _ gamma (160) _ t (160)


def line(case):
    fields = [
        "%02x" % case["kind"],
        "%02x" % case["length"],
        "%02x" % case["count"],
        "%040x" % pack(case["omega"], 10),
        "%043x" % pack(case["lambda"], 10),
        "%040x" % pack(case["gamma"], 10),
        "%040x" % pack(case["t"], 10),
    ]
    return "_".join(fields)


def main():
    rng = random.Random(SEED)
    cases = build(rng)
    os.makedirs(os.path.dirname(OUTPUT), exist_ok=True)
    with open(OUTPUT, "w") as out:
        out.write("// generated by tb/unit/make_solver_vectors.py\n")
        for case in cases:
            out.write(line(case) + "\n")
    correctable = sum(case["kind"] for case in cases)
    print("%d cases, %d correctable" % (len(cases), correctable))


if __name__ == "__main__":
    main()
