#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# make_evaluator_vectors.py  Test vectors for the evaluator unit bench
# ---------------------------------------------------------------------------

import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import bracken_model as model

OUTPUT = os.path.join(ROOT, "tests", "cases", "unit_evaluator")
SEED   = 40311
SLOTS  = model.SLOT_COUNT
ALL    = list(range(SLOTS))

# ---------------------------------------------------------------------------
# Reference
# ---------------------------------------------------------------------------


def pack(values, width):
    word = 0
    for i, value in enumerate(values):
        word |= value << (width * i)
    return word


def mask(slots):
    return model.erasure_mask(slots)


def expected(lam, omega, failed, inverse_locators):
    """Roots among the failed slots and the value X^-1 Omega / Lambda_odd."""
    roots = []
    values = [0] * SLOTS
    for s in sorted(failed):
        x = inverse_locators[s]
        if model.poly_evaluate(lam, x) != 0:
            continue
        roots.append(s)
        numerator = model.gf_mul(x, model.poly_evaluate(omega, x))
        denominator = model.poly_evaluate(model.poly_odd(lam), x)
        values[s] = model.gf_div(numerator, denominator) if denominator else 0
    return roots, values


def scaled(poly, factor):
    return model.poly_scale(poly, factor)


class Job:
    def __init__(self, lam, omega, failed, inverse_locators, gap=0):
        self.lam = model.poly_truncate(lam, 17)
        self.omega = model.poly_truncate(omega, 16)
        self.failed = sorted(failed)
        self.inverse_locators = list(inverse_locators)
        self.gap = gap
        self.roots, self.values = expected(self.lam, self.omega, self.failed,
                                           self.inverse_locators)

# ---------------------------------------------------------------------------
# Job construction
# ---------------------------------------------------------------------------


def slot_positions(rng):
    return rng.sample(range(model.MAX_POSITIONS), SLOTS)


def inverse_table(positions):
    return [model.position_inverse_locator(p) for p in positions]


def errata_job(rng, positions, failed, f, e, gap=0):
    """A real errata pattern: f erasures and e errors among the failed slots,
    solved by the model, with Lambda and Omega scaled alike."""
    chosen = rng.sample(failed, f + e)
    erased, wrong = sorted(chosen[:f]), chosen[f:]
    error = {}
    for s in erased:
        error[s] = rng.randrange(model.FIELD_SIZE)
    for s in wrong:
        error[s] = rng.randrange(1, model.FIELD_SIZE)
    syndrome = model.syndromes({positions[s]: v for s, v in error.items()})
    gamma, _ = model.erasure_inputs(
        syndrome, [model.position_locator(positions[s]) for s in erased])
    lam, omega, length = model.errata_berlekamp_massey(syndrome, gamma, f)
    factor = rng.randrange(1, model.FIELD_SIZE)
    job = Job(scaled(lam, factor), scaled(omega, factor), failed,
              inverse_table(positions), gap)

    # A correctable pattern must come back as its own errata
    if 2 * e + f <= model.SYNDROME_COUNT:
        errata = sorted(set(erased) | set(wrong))
        assert job.roots == errata, "roots of a correctable pattern"
        assert length == len(errata)
        for s in errata:
            assert job.values[s] == error[s], "Forney value"
            assert (model.forney_value(lam, omega, model.position_locator(positions[s]))
                    or 0) == error[s]
    return job


def product_job(rng, positions, failed, root_slots, repeated=(), gap=0):
    """Lambda with roots at the given slots (which may be unfailed), each
    repeated slot a double root, and a random Omega."""
    lam = [1]
    for s in list(root_slots) + list(repeated):
        lam = model.poly_mul(lam, [1, model.position_locator(positions[s])])
    omega = [rng.randrange(model.FIELD_SIZE) for _ in range(16)]
    factor = rng.randrange(1, model.FIELD_SIZE)
    return Job(scaled(lam, factor), omega, failed, inverse_table(positions), gap)


def random_job(rng, positions, failed, gap=0):
    lam = [rng.randrange(model.FIELD_SIZE) for _ in range(17)]
    omega = [rng.randrange(model.FIELD_SIZE) for _ in range(16)]
    return Job(lam, omega, failed, inverse_table(positions), gap)

# ---------------------------------------------------------------------------
# Job list
# ---------------------------------------------------------------------------


def build(rng):
    jobs = []

    # Pass 1: 32 failed slots, back to back, real errata up to the bound
    positions = slot_positions(rng)
    shapes = [(16, 0), (14, 1), (0, 8), (0, 1), (0, 0), (1, 0), (2, 7), (10, 3),
              (6, 5), (15, 0), (8, 4), (0, 9), (3, 8), (12, 2), (4, 6), (16, 0)]
    for f, e in shapes:
        jobs.append(errata_job(rng, positions, ALL, f, e))
    for _ in range(24):
        f = rng.randrange(17)
        e = rng.randrange((16 - f) // 2 + 1)
        jobs.append(errata_job(rng, positions, ALL, f, e))

    # Pass 2: partial masks, with roots of Lambda also at unfailed slots
    positions = slot_positions(rng)
    for size in (20, 17, 9, 1, 31):
        failed = sorted(rng.sample(ALL, size))
        others = [s for s in ALL if s not in failed]
        for _ in range(3):
            f = rng.randrange(min(size, 12) + 1)
            e = rng.randrange(min((16 - f) // 2, size - f) + 1)
            jobs.append(errata_job(rng, positions, failed, f, e))
        inside = rng.sample(failed, min(size, 5))
        outside = rng.sample(others, min(len(others), 3))
        jobs.append(product_job(rng, positions, failed, inside + outside))
    jobs.append(product_job(rng, positions, [], rng.sample(ALL, 8)))

    # Pass 3: double roots, degree 16, zero and constant Lambda, idle gaps
    positions = slot_positions(rng)
    jobs.append(product_job(rng, positions, ALL, [3, 17, 30], repeated=[17]))
    jobs.append(product_job(rng, positions, ALL, [0], repeated=[0], gap=1))
    jobs.append(product_job(rng, positions, ALL, list(range(16, 32))))
    jobs.append(product_job(rng, positions, ALL, list(range(0, 32, 2))[:16], gap=3))
    jobs.append(Job([0] * 17, [rng.randrange(1024) for _ in range(16)], ALL,
                    inverse_table(positions)))
    jobs.append(Job([rng.randrange(1, 1024)], [rng.randrange(1024) for _ in range(16)],
                    ALL, inverse_table(positions), gap=40))
    for gap in (0, 2, 0, 0, 17, 0, 1, 0):
        jobs.append(errata_job(rng, positions, ALL, rng.randrange(9), rng.randrange(5), gap))

    # Pass 4: the extreme positions and random polynomials
    positions = [0, model.MAX_POSITIONS - 1] + rng.sample(range(1, model.MAX_POSITIONS - 1),
                                                          SLOTS - 2)
    rng.shuffle(positions)
    jobs.append(errata_job(rng, positions, ALL, 0, 8))
    jobs.append(product_job(rng, positions, ALL,
                            [positions.index(0), positions.index(model.MAX_POSITIONS - 1)]))
    for _ in range(8):
        jobs.append(random_job(rng, positions, sorted(rng.sample(ALL, rng.randrange(33)))))
    for _ in range(8):
        jobs.append(errata_job(rng, positions, ALL, rng.randrange(17), rng.randrange(4)))

    return jobs

# ---------------------------------------------------------------------------
# Output
# ---------------------------------------------------------------------------

# jobs.hex, one job per line after the count, fields from the top:
#   gap (8) _ inverse locators (320) _ failed (32) _ omega (160) _ lambda (172)
# results.hex, one line per job after the count:
#   root count (8) _ roots (32) _ values (320)


def job_line(job):
    return "_".join([
        "%02x" % job.gap,
        "%080x" % pack(job.inverse_locators, 10),
        "%08x" % mask(job.failed),
        "%040x" % pack(job.omega, 10),
        "%043x" % pack(job.lam, 10),
    ])


def result_line(job):
    return "_".join([
        "%02x" % len(job.roots),
        "%08x" % mask(job.roots),
        "%080x" % pack(job.values, 10),
    ])


def write(name, lines):
    with open(os.path.join(OUTPUT, name), "w") as out:
        out.write("// generated by tb/unit/make_evaluator_vectors.py\n")
        out.write("%x\n" % len(lines))
        for text in lines:
            out.write(text + "\n")


def main():
    rng = random.Random(SEED)
    jobs = build(rng)
    os.makedirs(OUTPUT, exist_ok=True)
    write("jobs.hex", [job_line(job) for job in jobs])
    write("results.hex", [result_line(job) for job in jobs])
    roots = sum(len(job.roots) for job in jobs)
    print("%d jobs, %d roots" % (len(jobs), roots))


if __name__ == "__main__":
    main()
