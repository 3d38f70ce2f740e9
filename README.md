# Kernite-RQT

Kernite-RQT is the residual decoder of an HEVC range-extensions video decoder. It takes the
transform-tree syntax and scaled coefficients of Main 4:4:4 12 and narrower profiles from the
entropy decoder and returns residual samples to reconstruction. It is one flat block on ASAP7
with eight SRAMs, a valid/ready stream on its west and east edges and an AXI4-Lite slave at
500 MHz, built from one RTL in the seven configurations of Release 1.4.

<img src="runs/kernite_rqt_8k_eco2.png" width="480" alt="Final layout of kernite_rqt_8k_eco2, run signoff-8">

| Target | Limit | `kernite_rqt` | `kernite_rqt_8k` | `kernite_rqt_eco1` | `kernite_rqt_8k_eco1` | `kernite_rqt_8k_1200` | `kernite_rqt_8k_spares` | `kernite_rqt_8k_eco2` |
|---|---|---|---|---|---|---|---|---|
| Core clock | | 1.0 GHz | 1.0 GHz | 1.0 GHz | 1.0 GHz | 1.2 GHz | 1.0 GHz | 1.0 GHz |
| Setup at SS, hold at FF | slack at least 0 | +44.0, +9.6 ps | +67.0, +10.1 ps | +44.0, +7.7 ps | +58.9, +10.3 ps | +2.8, +6.9 ps | +76.4, +11.0 ps | +11.1, +8.6 ps |
| 64x64 4:4:4 CTU of 32x32 TUs | 6,400 cycles at two samples per cycle, 3,200 at four | 6,144 | 3,100 | 6,144 | 3,100 | 3,100 | 3,100 | 3,100 |
| 4x4 TU latency | 25 cycles | 23 | 23 | 23 | 23 | 23 | 23 | 23 |
| Die area (um2) | at most 24,966 or 27,047 | 24,965 | 27,046 | 24,965 | 27,046 | 27,046 | 27,046 | 27,046 |
| Static IR drop, VDD and VSS | at most 2% per rail | 1.42%, 0.96% | 1.40%, 1.35% | 1.42%, 0.96% | 1.40%, 1.35% | 1.68%, 1.62% | 1.40%, 1.35% | 1.40%, 1.35% |
| SLVT share | at most 25% | 0% | 0% | 0% | 0% | 18.92% | 0% | 0% |
| Spare cells, metal-only change | | none | none | none | none | none | 62 clusters | 21 spares used, 0 cells added, removed, moved or resized |
| Power on the workload at TT (estimate) | | 92.5 mW | 103.9 mW | 92.6 mW | 104.0 mW | 126.3 mW | 104.2 mW | 104.2 mW |

The figures are those of run signoff-8, a `make signoff RECORD=1` of commit de51131 from a clean
checkout, which gives SIGNOFF PASS for all seven; the drop of the two new layouts was read in
the release run of the same DEFs (runs/release_1.4.rst). The five
layouts of release 1.3 rebuild to its DEFs, and the two new ones have DEFs whose SHA-256 begins
4c3305e3b961 (`kernite_rqt_8k_spares`) and 9a9fd612e843 (`kernite_rqt_8k_eco2`).

## Status

Release 1.4 adds `kernite_rqt_8k_spares`, the derivative with ECO 1's function laid out again
with 62 spare clusters, and `kernite_rqt_8k_eco2`, ERROR bit 3 made on that base's metal masks
alone (doc/plan.rst, Spare cells and ECO 2). Closed: SIGNOFF PASS for all seven in signoff-8,
with ECO 2's `frozen` check holding placement, base layers, clock tree and M8, V8 and M9 to the
base. The two own checks that failed there, the spare base's RC table for the clock wires and
one fault case of its equivalence check, are fixed without a change to any layout
(runs/spares_layout.rst). The release run, `make signoff RELEASE=1` of commit 4ce46aa from a
clean checkout, gives SIGNOFF PASS for all seven with the release bars, every fault test caught,
the same seven DEFs and every own check passing (runs/release_1.4.rst); tag release-1.4.

Open:

- The speed grade's placement and clock-tree margins (80 ps against an optimism of 130.9 ps,
  30 ps against 76.0 ps) stay in signoff/pending, and `make check-slack` prints them OPEN.
- The limits of what was checked (sampled DRC, no LVS deck or antenna rules, a partly random
  RTL comparison, SRAM figures from typical views) are listed in [Releases](doc/releases.rst).

## Using it

| Command | What it does |
|---|---|
| `make ci` (or `bash .ci/run`) | the test command: model self-tests (frozen and both patched), the ECO 1 and ECO 2 cases against their generators, `make bench-wrap`, then nine parts side by side: for each of the five ECO and released configurations the bench in the four-state simulator and sign-off of the bench, coverage and mutants (ECO 2's with its lock and design), for both bases, the speed grade and the spare base the flow through placement, reset and placed-design checks, equivalence, early sign-off, floorplan and SLVT checks (the grade's and the spare base's also their lock and design), and last the pins of the grade and the spare base against the derivative's with the pin check's fault cases (9.3 minutes, 559 s, on a clean clone of commit 62b99f3 with an empty HOME, nothing else running) |
| `make CONFIG=NAME final`, `make views` | synthesis to GDS, and the hand-off views |
| `make signoff` | all seven, at most three at a time (`SIGNOFF_JOBS`), or one by `make CONFIG=NAME signoff-config`. `RECORD=1` renews runs/signoff.csv and `RELEASE=1` adds the release bars |
| `bash tb/run_bench.sh`, `make bench-four-state` | the bench in each simulator (`DESIGN=designs/NAME.json`, for ECO 1 after `make CONFIG=NAME eco-source`) |
| `make bench-wrap` | the CTU_COUNT wrap run `ctu_wrap` (about 40 s) |
| `make check-floorplan check-reset check-scan check-slvt check-rc check-slack check-views` | own checks of `CONFIG`, with `check-equivalence` for ECO 1 and `check-pins` for the grade |
| `make check-eco-cases`, `make ci-pins`, `make clock-skew`, `make rc-study`, `make rc-clock-table` | ECO 1 cases against the patched model, the grade's pins in CI, clock skew by stage, RC fits of several layouts, a table with only the clock wires' resistance fitted |

The project needs the sign-off command `signoff` (its verdict SIGNOFF PASS is the only
sign-off), the synthesis, layout, simulation and equivalence tools listed with their versions
in [tools/README.rst](tools/README.rst), OpenROAD, Yosys, Verilator, KLayout, the SMT solver z3
(the speed grade's gate-copy proof), Python 3 with NumPy, and the ASAP7 platform of
OpenROAD-flow-scripts (`FLOW_HOME`). Make `build/` a link to a folder with room for the
layouts. Every result is rebuilt from the committed files.

## Documents

- [Kernite-RQT specification](doc/plan.rst), [interface](doc/interface.rst) and [integration notes](doc/integration.rst)
- [Releases](doc/releases.rst): configurations, layouts and figures of each release
- [Design review](doc/design_review.rst) and [notes for the next block through the flow](doc/flow_notes.rst)
- [Runs](runs/README.rst): the table of runs and a record of each run that decided something
