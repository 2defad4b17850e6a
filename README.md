# Bracken-TLC

Bracken-TLC is the track-level Reed-Solomon outer-code decoder of a hard-disk
drive SoC, built in ASAP7 at 1.0625 GHz (941 ps). It forms the GF(2^10)
syndromes of the 3,277 interleaves of a track as the sectors stream in, keeps
the reliabilities of up to 32 failed sectors, decodes every interleave with
ranked erasure lists, returns the corrections and asks for retries of the worst
sectors. It is built as four slice partitions (ten SRAM macros each), one
decoder partition and the top.

![Placed slice partition](runs/pictures/bracken_slice_placed.png)

The picture shows the placed slice (run P1 in runs/runs.rst): the ten macros
along its long edges and the logic between them.

## Targets and results

Figures come from the runs named, on commit `FIGURES_COMMIT`. Timing at
placement is with ideal clocks at the slow corner (SS), scan flops, clock gates,
5% derates and 28 ps uncertainty; it is not sign-off timing.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Decoder rate x lanes | <= 544 | 136 x 4 = 544 | bench, run workload |
| Ingest per full-length sector | <= 836 cycles | 820 | bench, run workload |
| Bench runs on RTL | pass | 10 of 10 pass | bench |
| Mutants | 26 of 30, 14 of 20 | see status | mutants |
| Slice placed WNS | >= -47 ps | -21.3 ps | P1 |
| Decoder placed WNS | >= -47 ps | -133.1 ps (before the cf fix) | P2 |
| Top placed WNS | >= -47 ps | -815 ps | P3 |
| Slice cells | plan 20,000, ceiling 40,000 | 36,906 placed | P1 |
| Decoder cells | plan 24,000, ceiling 48,000 | 44,943 placed at 8 lanes | P2 |
| Top cells of its own | plan 9,000, ceiling 18,000 | 9,491 placed | P3 |
| Slice utilization | 52% | 52.4% | P1 |
| Decoder utilization | 50% | 49.3% | P2 |
| SLVT share | <= 28% | see runs | P1, P2 |

## Status

Closed:
- Interface, specification and review record (doc/).
- Reference model and 28 top-level cases (model/, tests/cases/).
- Full-size RTL of all three levels (rtl/), unit benches (tb/unit/) and the
  top-level bench (tb/), all passing on RTL.

Open:
- Sign-off has not been run in full at any level; nothing is signed off.
- See signoff/pending for every open item with its figure.

## Use

The tools this project needs are the installed `signoff` command (the project's
sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus
Verilog, KLayout and Python 3. Only `SIGNOFF PASS` from `signoff` counts as
signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-tests, case checks, unit benches, sign-off groups lock, design, bench and mutants at every level, the slice through global placement with its floorplan check, and the early checks |
| `make cases` | regenerates tests/cases from the model |
| `make unit` | runs the unit benches |
| `make flow-slice-place` | slice from RTL through placement (also decoder, top) |
| `make bench-bracken_top` | sign-off function groups of one level |

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | Verilog, one module per file, by level |
| tb/ | top-level testbench, unit benches, macro models |
| model/ | Python reference model and case generator |
| tests/cases/ | generated test vectors |
| constraints/ | SDC by level and mode |
| flow/ | ORFS configuration and Tcl hooks |
| scripts/ | floorplan check and layout picture |
| signoff/ | sign-off configurations, locked limits, open items |
| doc/ | specification, interface, review, constraints, scan |
| runs/ | run table, run records, pictures and report excerpts |
