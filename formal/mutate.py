#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# mutate.py  Mutated RTL copies for the mutant proofs
# ---------------------------------------------------------------------------
"""Writes surviving top mutants as edited copies of the RTL.

Each edit must match its source text exactly once. Every module written
gets the suffix _mutant, so that a proof can read it beside the original.
"""

import argparse
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent


# ---------------------------------------------------------------------------
# Mutants
# ---------------------------------------------------------------------------

# Each mutant lists (source file, edits), each edit as (text, replacement)
MUTANTS = {
    # Survivor 10: the mask register of solver element 21 stuck at 0
    "solver_mask": [
        ("rtl/decoder/bracken_solver_element.v", [
            ("module bracken_solver_element (",
             "module bracken_solver_element_mutant #(\n    parameter STUCK = 0\n) ("),
            ("    output reg        mask\n",
             "    output wire       mask\n"),
            ("    reg  [9:0] theta;\n",
             "    reg  [9:0] theta;\n    reg        mask_state;\n\n"
             "    assign mask = STUCK ? 1'b0 : mask_state;\n"),
            ("            mask <= load_mask;", "            mask_state <= load_mask;"),
            ("            mask <= next_mask;", "            mask_state <= next_mask;"),
        ]),
        ("rtl/decoder/bracken_solver.v", [
            ("module bracken_solver (", "module bracken_solver_mutant ("),
            ("            bracken_solver_element u_element (",
             "            bracken_solver_element_mutant #(\n"
             "                .STUCK (c == 21)\n"
             "            ) u_element ("),
        ]),
    ],

    # Survivor 97: send_close inverted as the condition of the end-of-hints load
    "end_hints_select": [
        ("rtl/decoder/bracken_retry_hints.v", [
            ("module bracken_retry_hints (", "module bracken_retry_hints_mutant ("),
            ("        end else if (send_close) begin\n"
             "            rh_data <= {RECORD_END_HINTS",
             "        end else if (!send_close) begin\n"
             "            rh_data <= {RECORD_END_HINTS"),
        ]),
    ],

    # Survivor 109: first_step inverted as the point_failed load of lane 0
    "point_failed_load": [
        ("rtl/decoder/bracken_evaluator_lane.v", [
            ("module bracken_evaluator_lane (",
             "module bracken_evaluator_lane_mutant #(\n    parameter INVERT = 0\n) ("),
            ("            point_square <= next_square;\n"
             "            point_failed <= next_failed;\n"
             "        end\n",
             "            point_square <= next_square;\n"
             "        end\n"
             "        if (INVERT ? !first_step : first_step) begin\n"
             "            point_failed <= next_failed;\n"
             "        end\n"),
        ]),
        ("rtl/decoder/bracken_evaluator.v", [
            ("module bracken_evaluator #(", "module bracken_evaluator_mutant #("),
            ("            bracken_evaluator_lane u_lane (",
             "            bracken_evaluator_lane_mutant #(\n"
             "                .INVERT (l == 0)\n"
             "            ) u_lane ("),
        ]),
    ],
}

# Observable mutants in the same places, which the proofs must refuse
CONTROLS = {
    "solver_mask_control":       ("solver_mask", ".STUCK (c == 21)", ".STUCK (c == 5)"),
    "end_hints_select_control":  ("end_hints_select", "end else if (!send_close) begin",
                                  "end else if (1'b0) begin"),
    "point_failed_load_control": ("point_failed_load", "INVERT ? !first_step : first_step",
                                  "INVERT ? 1'b0 : first_step"),
}

for control, (base, old, new) in CONTROLS.items():
    MUTANTS[control] = [(source, [(text, replacement.replace(old, new)) for text, replacement in edits])
                        for source, edits in MUTANTS[base]]


# ---------------------------------------------------------------------------
# Copies
# ---------------------------------------------------------------------------

def edit(text, old, new, where):
    count = text.count(old)
    if count != 1:
        raise SystemExit(f"FAIL  mutate: {count} matches in {where} for {old.splitlines()[0]!r}, expected 1")
    return text.replace(old, new)


def write_mutant(name, out):
    folder = out / name
    folder.mkdir(parents=True, exist_ok=True)
    written = []
    for source, edits in MUTANTS[name]:
        text = (ROOT / source).read_text()
        for old, new in edits:
            text = edit(text, old, new, source)
        target = folder / f"{pathlib.Path(source).stem}_mutant.v"
        target.write_text(text)
        written.append(target.name)
    return written


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("mutants", nargs="*", default=sorted(MUTANTS))
    args = parser.parse_args()

    for name in args.mutants:
        if name not in MUTANTS:
            raise SystemExit(f"FAIL  mutate: unknown mutant {name}")
        print(f"mutate {name}: {', '.join(write_mutant(name, args.out))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
