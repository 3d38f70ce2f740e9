# Kernite-RQT

Kernite-RQT is the residual decoder of an HEVC range-extensions video decoder. It takes the
transform-tree syntax and scaled coefficients of Main 4:4:4 12 and narrower profiles from the
entropy decoder and returns residual samples to reconstruction. It is one flat block on ASAP7
with eight SRAMs, a valid/ready stream on its west and east edges and an AXI4-Lite slave at
500 MHz, built from one RTL in the five configurations of release 1.3.

<img src="runs/kernite_rqt_8k_1200.png" width="480" alt="Final layout of kernite_rqt_8k_1200, run signoff-7">

| Target | Limit | `kernite_rqt` | `kernite_rqt_8k` | `kernite_rqt_eco1` | `kernite_rqt_8k_eco1` | `kernite_rqt_8k_1200` |
|---|---|---|---|---|---|---|
| Core clock | | 1.0 GHz | 1.0 GHz | 1.0 GHz | 1.0 GHz | 1.2 GHz |
| Setup at SS, hold at FF | slack at least 0 | +44.0, +9.6 ps | +67.0, +10.1 ps | +44.0, +7.7 ps | +58.9, +10.3 ps | +2.8, +6.9 ps |
| 64x64 4:4:4 CTU of 32x32 TUs | 6,400 cycles at two samples per cycle, 3,200 at four | 6,144 | 3,100 | 6,144 | 3,100 | 3,100 |
| 4x4 TU latency | 25 cycles | 23 | 23 | 23 | 23 | 23 |
| Die area (um2) | at most 24,966 or 27,047 | 24,965 | 27,046 | 24,965 | 27,046 | 27,046 |
| Static IR drop, VDD and VSS | at most 2% per rail | 1.42%, 0.96% | 1.40%, 1.35% | 1.42%, 0.96% | 1.40%, 1.35% | 1.68%, 1.62% |
| SLVT share | at most 25% | 0% | 0% | 0% | 0% | 18.92% |
| Power on the workload at TT (estimate) | | 92.5 mW | 103.9 mW | 92.6 mW | 104.0 mW | 126.3 mW |

The figures are those of run signoff-7, a `make signoff RECORD=1` of commit c444bcb from a clean
checkout, which gives SIGNOFF PASS for all five. The four released layouts are those of release
1.2, and the grade's DEF has a SHA-256 beginning 0c8664806173.

## Status

Release 1.4 is in progress and not signed off. It adds `kernite_rqt_8k_spares`, the derivative
with ECO 1's function laid out again with 62 spare clusters, and `kernite_rqt_8k_eco2`, ERROR
bit 3 made on that base's metal masks alone with 21 spare cells and no cell added, removed,
moved or resized (doc/plan.rst, Spare cells and ECO 2). In run signoff-8 (a `make signoff
RECORD=1` of commit de51131) the sign-off command gave SIGNOFF PASS for all seven
configurations, with the five released DEFs unchanged: the spare base +76.4 ps of setup and
+11.0 ps of hold, ECO 2 +11.1 ps and +8.6 ps. Open for release 1.4 (signoff/pending):

- `make check-rc` failed on both new layouts in signoff-8: the RC table's clock-wire resistance
  was 7.1% above the extraction. The spare base now takes that one value from its own layout,
  which rebuilds to the same DEF, and the check passes on the base (runs/spares_layout.rst); the
  release run has not yet run it on both.
- One fault case of the spare base's equivalence check could not be built from its netlist in
  signoff-8. The case now adds the inverter it needs, and all three cases fail the merge on the
  spare base as they must (runs/spares_layout.rst); the release run has not yet run it.
- The release run and this README's table of targets for release 1.4 are not done.

Release 1.3:
Closed on all five in signoff-7, and again in the release run of commit 1f1bbfb with the
release bars and every fault test caught:

- The RTL is frozen, and the only change since lets a define set the samples per cycle.
- The bench passes its twelve runs in both simulators at either count, on the frozen and the
  patched RTL and on both ECO netlists, with 100% line and 99.6% branch coverage. Mutants are
  caught 30 of 30 and 18 of 20, and the two survivors change no port in any run. All 43 mutants
  of ECO 1's new logic, its five capture faults and its two wrap faults are caught.
- Every layout meets setup and hold in both modes at every corner, with no routing, LVS or
  judged DRC fault, and its netlist is proved equal to its RTL. No base cell moved under ECO 1.
  The clock trees are balanced, power runs on M8 and M9 alone, and each outline is fixed.
- The speed grade keeps the derivative's outline and pins, and shares the bench, coverage and mutants of
  `kernite_rqt_8k_eco1`, which has the same RTL, so CI runs them once.

The speed grade's placement and clock-tree margins are open (80 ps against an optimism of
130.9 ps, 30 ps against 76.0 ps). `make check-slack` prints them OPEN, and signoff/pending
lists them.

Limits of what was checked, with details in [Releases](doc/releases.rst):

- DRC runs on a sample of windows, and markers of rules that stock blocks break too are not judged.
- The kit has no LVS deck and no antenna rules, so the GDS's metal is traced to the cells' pins.
- The sign-off RTL comparison rests partly on random cycles. ECO netlists are also proved in full.
- The CTU_COUNT wrap is simulated on the RTL only, since the bench cannot name the netlists'
  counter flops for its deposit. The ECO netlists' wrap rests on their proof.
- The two uncovered branches, the clamps of `right_amount` in the cross-component unit, need
  a chroma bit depth more than four above or below the luma's, which no profile allows.
- Timing, power and drop that involve the SRAMs rest on their typical-only views.
- The port-register arrival window is judged by the sign-off command's clocks check alone.
- The speed grade's timing is thin, its stage slack overstates sign-off's, and its gate copies
  are folded back before the proof.
- The derivative's RC table is 4.4% off on M6, and its global-route scale comes from one layout.

## Using it

| Command | What it does |
|---|---|
| `make ci` (or `bash .ci/run`) | the test command: model self-tests (frozen and both patched), the ECO 1 and ECO 2 cases against their generators, `make bench-wrap`, then nine parts side by side: for each of the five ECO and released configurations the bench in the four-state simulator and sign-off of the bench, coverage and mutants (ECO 2's with its lock and design), for both bases, the speed grade and the spare base the flow through placement, reset and placed-design checks, equivalence, early sign-off, floorplan and SLVT checks (the grade's and the spare base's also their lock and design), and last the pins of the grade and the spare base against the derivative's with the pin check's fault cases (9.3 minutes, 559 s, on a clean clone of commit 62b99f3 with an empty HOME, nothing else running) |
| `make CONFIG=NAME final`, `make views` | synthesis to GDS, and the hand-off views |
| `make signoff` | all seven, at most three at a time (`SIGNOFF_JOBS`), or one by `make CONFIG=NAME signoff-config`. `RECORD=1` renews runs/signoff.csv and `RELEASE=1` adds the release bars |
| `bash tb/run_bench.sh`, `make bench-four-state` | the bench in each simulator (`DESIGN=designs/NAME.json`, for ECO 1 after `make CONFIG=NAME eco-source`) |
| `make bench-wrap` | the CTU_COUNT wrap run `ctu_wrap` (about 40 s) |
| `make check-floorplan check-reset check-scan check-slvt check-rc check-slack check-views` | own checks of `CONFIG`, with `check-equivalence` for ECO 1 and `check-pins` for the grade |
| `make check-eco-cases`, `make ci-pins`, `make clock-skew`, `make rc-study` | ECO 1 cases against the patched model, the grade's pins in CI, clock skew by stage, RC fits of several layouts |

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
