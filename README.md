# Kernite-RQT

Kernite-RQT is the residual decoder of an HEVC range-extensions video decoder. It takes the
transform-tree syntax and scaled coefficients of Main 4:4:4 12 and narrower profiles from the
entropy decoder and returns residual samples to reconstruction. It is one flat block on ASAP7
with eight SRAMs, a valid/ready stream on its west and east edges and an AXI4-Lite slave at
500 MHz, built from one RTL in the eight configurations of Release 1.7.

<img src="runs/kernite_rqt_8k_lp.png" width="480" alt="Final layout of kernite_rqt_8k_lp, run signoff-10">

| Target | Limit | `kernite_rqt` | `kernite_rqt_8k` | `kernite_rqt_eco1` | `kernite_rqt_8k_eco1` | `kernite_rqt_8k_1200` | `kernite_rqt_8k_spares` | `kernite_rqt_8k_eco2` | `kernite_rqt_8k_lp` |
|---|---|---|---|---|---|---|---|---|---|
| Core clock | | 1.0 GHz | 1.0 GHz | 1.0 GHz | 1.0 GHz | 1.2 GHz | 1.0 GHz | 1.0 GHz | 1.0 GHz |
| Setup at SS, hold at FF | slack at least 0 | +44.0, +9.6 ps | +67.0, +9.9 ps | +43.0, +7.7 ps | +58.5, +10.2 ps | +2.2, +6.9 ps | +76.4, +11.0 ps | +10.4, +11.0 ps | +67.6, +13.4 ps |
| 64x64 4:4:4 CTU of 32x32 TUs | 6,400 cycles at two samples per cycle, 3,200 at four | 6,144 | 3,100 | 6,144 | 3,100 | 3,100 | 3,100 | 3,100 | 3,100 |
| 4x4 TU latency | 25 cycles | 23 | 23 | 23 | 23 | 23 | 23 | 23 | 23 |
| Die area (um2) | at most 24,966 or 27,047 | 24,965 | 27,046 | 24,965 | 27,046 | 27,046 | 27,046 | 27,046 | 27,046 |
| Static IR drop, VDD and VSS | at most 2% per rail | 1.42%, 0.96% | 1.40%, 1.35% | 1.42%, 0.96% | 1.40%, 1.35% | 1.68%, 1.62% | 1.40%, 1.35% | 1.40%, 1.35% | 1.05%, 1.01% |
| SLVT share | at most 25% | 0% | 0% | 0% | 0% | 18.91% | 0% | 0% | 0.17% |
| Spare cells, metal-only change | | none | none | none | none | none | 62 clusters | 21 spares used, 0 cells added, removed, moved or resized | 60 clusters |
| Power on the workload at TT (estimate) | at most 93.7 mW for `kernite_rqt_8k_lp` | 92.5 mW | 103.9 mW | 92.6 mW | 104.0 mW | 126.4 mW | 104.2 mW | 104.2 mW | 89.8 mW |

The figures are those of run signoff-10, a `make signoff RECORD=1` from a clean clone of commit
c13c5e0, which gives SIGNOFF PASS for all eight (runs/signoff_10.rst); the release run
release-1.7 of commit 188c440 rebuilt the same DEFs and gave the same figures. Each configuration's
filled layout rebuilds to its DEF of release 1.5, and the reset gate stage adds 12 cells to it;
the final DEFs are listed in [Releases](doc/releases.rst).

## Status

Release 1.7 makes the stage-slack check compare every endpoint that sign-off times on the
finished layout, the four request readys included, and prints a miss that signoff/pending lists
OPEN only while its row states the measured figure; no RTL, constraint or layout changed since
release 1.6, which gated each request ready with its port's reset in all eight configurations.
Closed: SIGNOFF PASS for all eight in signoff-10, and again with the release bars, every fault
caught and the record check passing, in the release run release-1.7 of commit 188c440, which
rebuilt the same DEFs (runs/release_1.7.rst); the stage-slack check over every endpoint on the
five layouts with stage databases, with the speed grade's listed misses OPEN (runs/stage_slack.rst); the 36 reset
entry trials of the bench fail without the gates and pass with them in both simulators, in
every configuration (runs/reset_gates.rst); the functional constraints give `rst_n` 100 ps,
which the integration notes state. Every script and patch of the earlier ECOs still runs in the
build, since the gates go into the filled layouts that they make.

Open:

- The speed grade's global routing lies 34.0 ps above sign-off at `coef_ready`, beyond the
  25 ps correlation limit and its 30 ps margin, because the port's reset gate and buffer are
  placed after global routing (runs/stage_slack.rst). `make check-slack` compares every endpoint
  that sign-off times and prints both misses OPEN, as signoff/pending lists them. They close
  only with the gates built into each layout from synthesis, which was not done.
- The placement and clock-tree margins of the speed grade (80 ps against 129.7 ps, 30 ps against
  62.7 ps) and of the low-power derivative (80 ps against 138.4 ps, 60 ps against 62.7 ps) stay
  in signoff/pending, and `make check-slack` prints them OPEN.
- Release 1.5 had no release run or tag of its own; the release run of release 1.6 covers its
  layouts as the filled layouts.
- The reset entry trials never present a request that is taken at the first edge after the
  release, and meet `cfg_rst_n` only with the response channels idle.
- No test shifts a scan pattern and then returns to functional mode through the gated macros;
  the scan check shifts every chain with `scan_en` held high.
- The limits of what was checked (sampled DRC, no LVS deck or antenna rules, a partly random
  RTL comparison, SRAM figures from typical views, macro power from models that charge every
  clock edge) are listed in [Releases](doc/releases.rst).

## Using it

| Command | What it does |
|---|---|
| `make ci` (or `bash .ci/run`) | the test command: model self-tests (frozen and both patched), the ECO 1 and ECO 2 cases against their generators, `make bench-wrap`, then eleven parts side by side: for each ECO and released configuration and the low-power derivative the bench in the four-state simulator and sign-off of the bench, coverage and mutants (with lock and design for ECO 2 and the low-power derivative, whose part also runs its three power faults), and for both bases, the speed grade, the spare base and the low-power derivative the flow through placement, reset and placed-design checks, equivalence, early sign-off, floorplan and SLVT checks (the patched ones also their lock and design, the low-power derivative also its scan shift), and last the pins of the grade, the spare base and the low-power derivative against the derivative's with the pin check's fault cases (26.2 minutes, 1,572 s, on a clean clone of commit db9e1b6 with an empty HOME, nothing else running; 849 s at release 1.6 on the same tests, this machine running slower on the day, as the release run did); every bench run includes the 36 reset entry trials behind `reset_core` |
| `make CONFIG=NAME final`, `make views` | synthesis to GDS with the reset gates (the filled layout in `filled/`, the finished one in `final/`), and the hand-off views |
| `make gated-source` | the sources of every configuration with the reset gates, which synthesis of the finished netlists, the benches and the checks read |
| `make signoff` | all eight, at most three at a time (`SIGNOFF_JOBS`), or one by `make CONFIG=NAME signoff-config`. `RECORD=1` renews runs/signoff.csv and `RELEASE=1` adds the release bars |
| `bash tb/run_bench.sh`, `make bench-four-state` | the bench in each simulator (`DESIGN=designs/NAME.json`, for ECO 1 after `make CONFIG=NAME eco-source`) |
| `make bench-wrap` | the CTU_COUNT wrap run `ctu_wrap` (about 40 s) |
| `make check-floorplan check-reset check-scan check-slvt check-rc check-slack check-views` | own checks of `CONFIG`, with `check-equivalence` for the ECO and patched configurations and `check-pins` for those on the derivative's pins |
| `make faults-lp`, `make power-report`, `make macro-clocks` | the power faults of `kernite_rqt_8k_lp`, its power by unit, macro and kind from a sign-off folder (`POWER_DIR`, `POWER_BEFORE`), and the clock arrival at each macro clock pin |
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
