# Kernite-RQT

Kernite-RQT is the residual decoder of an HEVC range-extensions video decoder: it takes
the transform-tree syntax and scaled coefficients of Main 4:4:4 12 and narrower profiles
from the entropy decoder and returns residual samples to reconstruction. It is one flat
block on ASAP7 at a 1.0 GHz core clock, with eight SRAMs, a valid/ready stream on each of
its west and east edges and an AXI4-Lite slave at 500 MHz. It comes in two configurations
of one RTL: `kernite_rqt`, release 1.0, at two samples per cycle, and `kernite_rqt_8k`, the
derivative at four samples per cycle for 8K at 30 frames/s. Release 1.2 adds a register,
ERROR_CTU, to both as a functional ECO on their signed-off layouts (`kernite_rqt_eco1` and
`kernite_rqt_8k_eco1`). Release 1.3 adds a speed grade, `kernite_rqt_8k_1200`: the derivative
with ECO 1 laid out again from synthesis and closed with the core clock at 1.2 GHz, in the
derivative's outline and on its pins.

![Final layout of kernite_rqt](runs/kernite_rqt.png)

## Release 1.3

Release 1.3 is release 1.2 and the speed grade `kernite_rqt_8k_1200`. The grade synthesizes the
patched sources that `kernite_rqt_8k_eco1` builds, at four samples per cycle, so its function,
bench, coverage and mutants are those of `kernite_rqt_8k_eco1`, which CI runs once for both. No
RTL, patch or released layout changes: the four released configurations rebuild to the DEFs of
release 1.2 (SHA-256 beginning ef383c3f19c1, 019b02468efe, 685b7fedfdb7 and 9b5647e1263a).
The grade has its own build folder (build/flow_8k_1200), design description, settings
(flow/config/kernite_rqt_8k_1200.mk and .tcl), RC table, views named `kernite_rqt_8k_1200`,
record rows and sign-off configuration, which includes its locked limits and a frozen table
whose start is the derivative's signed-off DEF (ports, pins, pin order and outline kept).

All five configurations are signed off by one `make signoff RECORD=1` of commit c444bcb from a
clean checkout with an empty build folder (run signoff-7, runs/signoff_7.rst, 124 minutes): the
sign-off command ends in SIGNOFF PASS for each, the four released DEFs are those above, their
record rows are unchanged, and the grade's rows were added to runs/signoff.csv. Every own check
passes on all five layouts, but for the grade's placement and clock-tree margins, which
`make check-slack` prints OPEN as signoff/pending lists them. The grade's figures below come from
that run; its DEF has a SHA-256 beginning 0c8664806173. The release run of commit 1f1bbfb, which
holds signoff-7's record rows (`make signoff RELEASE=1` from a clean checkout, run release-1.3,
runs/release_1.3.rst, 104 minutes), also ends in SIGNOFF PASS for all five, with the release bars,
every fault test caught (6, 7, 5, 6 and 8), the lock and record checks passing, the same five DEFs
and every configuration's hand-off views built.

![Final layout of kernite_rqt_8k_1200](runs/kernite_rqt_8k_1200.png)

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock | 1.2 GHz (833 ps), `cfg_clk` 1,666 ps with an even duty cycle | setup slack +2.8 ps at SS, hold slack +6.9 ps at FF, both modes | sign-off `slack`, `sdc` |
| Shift mode | both clocks at 10 ns | setup slack 5.75 ns at SS | sign-off `slack` |
| 64x64 4:4:4 CTU of 32x32 TUs | 3,200 cycles | 3,100 cycles (2.58 us at 1.2 GHz) | bench `workload` |
| 4x4 TU latency | 25 cycles | 23 cycles | bench `latency` |
| Pin compatibility with `kernite_rqt_8k` | ports, pins, pin order and outline of its signed-off DEF | all kept; 330 of 330 pins equal and FIXED | sign-off `frozen`, `make check-pins` |
| Abstract | the derivative's size and pins, its own name | 232.416 x 116.370 um, 330 pins equal | `make check-views` |
| Die area | at most 27,047 um2 | 27,046 um2 | sign-off `goals`, `make check-floorplan` |
| Starting utilization | 53% (at most 53.5% at the floorplan) | 53.29% at the floorplan, 57.3% after routing | `make check-floorplan`, flow report |
| SLVT share | at most 25% (the flow's own budget 22%) | 16.00% placed, 18.92% finished | `make check-slvt` |
| Static IR drop, macros at 4.8 and 3.6 mW | at most 2% per rail | VDD 1.68%, VSS 1.62% (estimates: typical-only SRAM views) | sign-off `ir` |
| Supply and signal layers | M8 and M9; M1 to M7 | as the derivative | `make check-floorplan`, sign-off `routing` |
| Layer R and C before routing, M2 to M7 | within 5% of extraction | within 1.2% (M5), clock wires 1.7%, with its own table | `make check-rc` |
| Global-route slack, 500 worst endpoints | within 25 ps of sign-off | largest -18.2 ps, mean -3.3 ps | `make check-slack` |
| Stage margins | cover each stage's optimism | placement 80 ps against 130.9 (open), clock tree 30 against 76.0 (open), global route 30 against 8.3; hold 15 against 13.0 and 9.4 | `make check-slack` |
| Placed cells | about 50,000 | 72,856 (64,017 synthesized) | sign-off `placement`, `size` |
| Equivalence with the patched RTL at four samples per cycle | proved | proved, the placed netlist in CI and the finished one at sign-off | `make equivalence`, `make check-equivalence`, sign-off `equiv` |
| Power on the workload | | 126.3 mW at TT (estimate), 1.22 times the derivative's | sign-off `power` |
| Cell name in every hand-off view | `kernite_rqt_8k_1200` | in the LEF, Liberty, netlist, GDS, DEF and SPEF | `make check-views` |
| Coverage and mutants | those of `kernite_rqt_8k_eco1` | 100% lines, 99.6% branches; 30 of 30 and 18 of 20 | sign-off `coverage`, `mutants` |

How it was reached: runs/grade_synthesis.rst (the synthesis at 833 ps fills 56.54% of the core,
so the grade keeps the structure of a synthesis at 1,000 ps), runs/grade_pins.rst (every pin
from the derivative's signed-off DEF), and runs/grade_layout.rst (clock gates split to 64
registers beside them, SLVT only by a counted swap, the grade's own RC table, and the layouts
that failed on the way). The grade's specification is in doc/plan.rst (Speed grade at 1.2 GHz),
and what the chip gets with it in doc/integration.rst (Speed grade at 1.2 GHz).

Open on the grade, listed in signoff/pending:

- The placement and clock-tree margins do not cover their stages' optimism: `make check-slack`
  prints them OPEN (80 ps against 130.9 ps and 30 ps against 76.0 ps on the closing layout).
  The causes are the clock gates' enables, timed with ideal clocks at placement while each
  gate's clock pin comes 62 to 114 ps before its registers after the tree, and the hold
  buffers that the tree and global routing put on the port paths into the other clock's
  registers, on inputs that the setup paths share. Three attempts missed, each judged on its
  own layout (runs/grade_layout.rst): margins of 140 and 85 ps (L6) lost sign-off setup; the
  gates' clocks timed 80 ps ahead at placement with hold repaired before setup (L7), or with
  hold repaired at placement (L8), took every gate enable under the margin but left the port
  paths over it and ended global routing 8 to 12 ps worse than L5, so neither was routed.

## Release 1.2

Release 1.2 is release 1.1 with ECO 1: ERROR_CTU at offset 0x1C holds the CTU count of the
CTU in whose walk the first error since ERROR was clear was seen (doc/interface.rst,
Registers). The frozen RTL, bench, model and cases are unchanged, and the flow rebuilds
release 1.1's layouts to the same DEFs. The change is one patch, eco/error_ctu.patch, applied
to a copy in build/eco1/src, and a script in flow/eco1/ on each base's routed database. The
ECO configurations have their own build folders (build/flow_eco1, build/flow_8k_eco1), views,
record rows and sign-off configurations, with their bases' locked limits and a frozen table
whose start is the base's signed-off DEF.

All four configurations are signed off by one `make signoff RECORD=1` of commit fc0fcb6
from a clean checkout with an empty build folder (run signoff-6, runs/signoff_6.rst): the
sign-off command ends in SIGNOFF PASS for each, the bases' DEFs are those of signoff-5, and
every own check passes on all four layouts. The release run of commit 05efe39, which holds
signoff-6's record rows (`make signoff RELEASE=1`, from a clean checkout, with the release bars
and the fault tests of all four configurations), ends in SIGNOFF PASS for each and is recorded
in runs/release_1.2.rst. Later commits change only documents and records.

### ECO layouts

Figures of the closing run signoff-6, before (the base, from signoff-5) and after the ECO.
The records of how they were reached are runs/eco1_layout.rst and runs/eco1_bench.rst, and
the pictures of the two layouts are runs/kernite_rqt_eco1.png and runs/kernite_rqt_8k_eco1.png.

| Target | Limit | `kernite_rqt_eco1` | `kernite_rqt_8k_eco1` | Source |
|---|---|---|---|---|
| Sign-off with the base's limits | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | `make signoff` |
| No cell of the start layout moved | 0 | 0 | 0 | sign-off `frozen`, `goals` |
| Cells added, removed, resized | | 370, 126, 0 | 345, 124, 0 | sign-off `frozen` |
| Nets touched by the edit (rerouted, sign-off's count) | | 641 (807) | 608 (764) | ECO edit report, sign-off `frozen` |
| Wire length, before and after | | 351,996 to 354,317 um | 410,733 to 413,254 um | sign-off `routing` |
| Setup slack at SS, before and after | at least 0 | +44.0 to +44.0 ps | +67.0 to +58.9 ps | sign-off `slack` |
| Hold slack at FF, before and after | at least 0 | +9.6 to +7.7 ps | +10.1 to +10.3 ps | sign-off `slack` |
| Scan chains | cfg_clk flops on chain 15, clk flops on the shortest core chain, core chains within 10% | chain 2 617 to 649, chain 15 214 to 246, spread 5.2% | chain 3 652 to 684, chain 15 214 to 246, spread 4.9% | `make check-floorplan`, `make check-scan` |
| New flops' clocks | ungated leaves of `error` and `read_ctu_count`, no clock cell added or moved | 1 clk and 3 cfg_clk leaves | 1 clk and 4 cfg_clk leaves | ECO edit report, sign-off `frozen` |
| Equivalence with the patched RTL | proved | proved | proved | `make check-equivalence`, sign-off `equiv` |
| Static IR drop | at most 2% per rail | VDD 1.42%, VSS 0.96% | VDD 1.40%, VSS 1.35% | sign-off `ir` |
| SLVT share | at most 25% | 0% | 0% | `make check-slvt` |
| Layer R and C, M2 to M7 | within 5% of extraction | within 3.6% (M6) | within 4.1% (M6) | `make check-rc` |
| Power on the workload | | 92.6 mW at TT (estimate) | 104.0 mW at TT (estimate) | sign-off `power` |
| Coverage of the patched RTL | 90% lines and branches | 100% lines, 99.6% branches | 100% lines, 99.6% branches | sign-off `coverage` |
| Mutants of the patched RTL | 85% and 70% | 30 of 30, 18 of 20 | 30 of 30, 18 of 20 | sign-off `mutants` |

The stage-slack comparison (`make check-slack`) does not apply to an ECO layout: it compares
the slack of the flow's placement, clock-tree and global-route databases with sign-off, and an
ECO layout has none of its own. Every other own check runs on the ECO layouts, with the scan
shift through the finished netlist alone.

## Release 1.1

Release 1.1 is the pair: `kernite_rqt` as release 1.0 released it, and `kernite_rqt_8k`.
Both are signed off by one `make signoff RECORD=1` of commit 1399694 from a clean
checkout with an empty build folder (run signoff-5, runs/signoff_5.rst): the sign-off
command ends in SIGNOFF PASS for each configuration, and every own check passes on both
layouts. The release run of commit 683b250 (`make signoff RELEASE=1`, from a clean
checkout, with the release bars and the fault tests of both configurations) is recorded in
runs/release_1.1.rst. Release 1.2 leaves both layouts as they were: they rebuild to the same
DEFs, and their record rows are unchanged.

### kernite_rqt

Release 1.0's block is unchanged: its layout rebuilds to the same DEF as at release 1.0,
and its figures below are those of release 1.0's closing run signoff-4 (commit 8a8244a,
runs/signoff_4.rst), which release 1.1's sign-off of the same layout matched within its
record.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock | 1.0 GHz | setup slack +44.0 ps at SS, hold slack +9.6 ps at FF, both modes | sign-off `slack` |
| 64x64 4:4:4 CTU of 32x32 TUs | 6,400 cycles at two samples per cycle | 6,144 cycles | bench `workload` |
| 4x4 TU latency | 25 cycles | 23 cycles | bench `latency` |
| Die area | at most 24,966 um2 (223.344 x 111.780 um, fixed at RTL freeze) | 24,965 um2 | sign-off `goals`, `make check-floorplan` |
| Starting utilization | 53% | 52.9% at the floorplan, 55.8% after routing | `make check-floorplan`, sign-off `placement` |
| SLVT share | at most 25% | 0% | `make check-slvt` |
| Static IR drop | at most 2% per rail | VDD 1.42%, VSS 0.96% (estimates: typical-only SRAM views) | sign-off `ir` |
| Supply layers | M8 and M9 | M8 and M9, with via stacks to the macros | `make check-floorplan` |
| Layer R and C before routing, M2 to M7 | within 5% of extraction | within 3.8% | `make check-rc` |
| Global-route slack, 500 worst endpoints | within 25 ps of sign-off | largest -22.7 ps, mean -11.2 ps | `make check-slack` |
| Stage margins | cover each stage's optimism | placement 50 ps against 41.5 ps, clock tree 30 against 1.9, global route 15 against -3.8; hold 10 against 8.9 | `make check-slack` |
| Placed cells | about 50,000 | 62,785 (56,849 synthesized) | sign-off `placement`, `size` |
| Power on the workload | | 92.5 mW at TT (estimate) | sign-off `power` |

### kernite_rqt_8k

![Final layout of kernite_rqt_8k](runs/kernite_rqt_8k.png)

The derivative's figures come from its closing layout in the sign-off run of commit
1399694 (run signoff-5, runs/signoff_5.rst), with the own checks of the same run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock | 1.0 GHz | setup slack +67.0 ps at SS, hold slack +10.1 ps at FF, both modes | sign-off `slack` |
| 64x64 4:4:4 CTU of 32x32 TUs | 3,200 cycles | 3,100 cycles | bench `workload` |
| 4x4 TU latency | 25 cycles | 23 cycles | bench `latency` |
| Die area | at most 27,047 um2 (232.416 x 116.370 um, fixed at its first synthesis) | 27,046 um2 | sign-off `goals`, `make check-floorplan` |
| Starting utilization | 53% | 52.9% at the floorplan, 56.7% after routing | `make check-floorplan`, sign-off `placement` |
| SLVT share | at most 25% | 0% | `make check-slvt` |
| Static IR drop | at most 2% per rail | VDD 1.40%, VSS 1.35% (estimates: typical-only SRAM views) | sign-off `ir` |
| Supply layers | M8 and M9 | M8 and M9, with via stacks to the macros | `make check-floorplan` |
| Signal layers | M1 to M7 | M1 to M7 | `make check-floorplan`, sign-off `routing` |
| Layer R and C before routing, M2 to M7 | within 5% of extraction | within 4.4% (M6), with its own table | `make check-rc` |
| Global-route slack, 500 worst endpoints | within 25 ps of sign-off | largest -20.3 ps, mean -9.3 ps | `make check-slack` |
| Stage margins | cover each stage's optimism | placement 80 ps against 59.4, clock tree 30 against 23.4, global route 30 against -0.4; hold 15 against 10.7 | `make check-slack` |
| Placed cells | about 50,000 (67,000 planned for the derivative) | 70,975 (62,916 synthesized) | sign-off `placement`, `size` |
| Power on the workload | | 103.9 mW at TT (estimate) | sign-off `power` |
| Cell name in every hand-off view | `kernite_rqt_8k` | `kernite_rqt_8k` in the LEF, Liberty, netlist, GDS, DEF and SPEF | `make CONFIG=kernite_rqt_8k check-views` |

The plan's sizing rule had chosen two samples per cycle for release 1.0, because four
place more cells (runs/first_synthesis.rst). The derivative takes four for the
throughput: its first synthesis of the released RTL placed 66,941 cells, which set its
planned size of 67,000 (runs/first_synthesis_8k.rst), and its outline follows from it by
the plan's rule.

## Status

Closed for both configurations: the RTL is frozen (runs/rtl_freeze.rst; the only change
since is the line that lets a define set the number of samples per cycle), and the bench
passes its twelve runs in both simulators at two and at four samples per cycle, with 100%
line and 99.6% branch coverage. The mutation check catches 30 of 30 and 18 of 20 mutants
in each, and the same two survivors are left in both. Neither changes any port in any
cycle of the twelve runs at either count (runs/mutants_8k.rst). Each layout meets setup
and hold in both modes at every corner, with no routing, LVS or judged DRC
fault, and its stitched netlist is proved equal to the RTL of its configuration. The two
clock trees are balanced (runs/clock_balance.rst), power runs on M8 and M9 alone
(runs/supply_grid.rst), and each outline is fixed. The derivative has its own RC table
and stage margins (runs/rc_fit_8k.rst, runs/margins_8k.rst). signoff/pending is empty.
The hand-off views of both, each with its own cell name, and their check are described in
doc/integration.rst.

Closed for ECO 1 on both layouts: the patched RTL and bench pass all runs in both simulators
at two and four samples per cycle, and the sign-off command's gate-level runs on both ECO
netlists. Coverage of the patched RTL is 100% of lines and 99.6% of branches, the mutation
check catches 30 of 30 and 18 of 20 with the release's two survivors, and 43 of 43 mutants
written into the new logic are caught at each count. The two with bit 31 stuck at 0, in the
captured count and in the read mux, are caught only by the wrap run `ctu_wrap`, which sets
CTU_COUNT just below 2^31 and 2^32 by a deposit and reads ERROR_CTU and CTU_COUNT across the
wrap (`make bench-wrap`). Five faults of the capture rule and two of the wrap each fail the
bench (runs/eco1_bench.rst). Each ECO netlist is proved equal to the
patched RTL of its configuration, both by the sign-off command against the ECO's synthesis and
by the project's own proof against the RTL, and each ECO layout meets setup and hold in both
modes at every corner with no cell of its base moved. The ECO's placement, repair and routing
are in runs/eco1_layout.rst, and what changes for the chip is in doc/integration.rst (ECO 1).

Closed for the speed grade `kernite_rqt_8k_1200`, in run signoff-7: SIGNOFF PASS at 833 ps
with the derivative's footprint and pins, its finished netlist proved equal to the patched RTL
at four samples per cycle, and every own check passing except the placement and clock-tree
margins of `make check-slack`, which it prints OPEN as listed in signoff/pending (Release 1.3).
Its bench, coverage and mutants are those of `kernite_rqt_8k_eco1`, since it synthesizes the same
patched RTL at the same sample count, so CI runs them once, in the `kernite_rqt_8k_eco1` part.

Limits of what was checked:

- DRC runs on a sample of the die's windows, as the sign-off command draws them (56 of
  276 for `kernite_rqt` and its ECO layout, 58 of 288 for `kernite_rqt_8k` and its ECO
  layout). Markers in the rules that stock
  blocks break too (50,468 and 54,065) are not judged.
- The kit has no LVS deck and no antenna rules; the sign-off command traces the GDS's
  metal to the cells' pins.
- The sign-off command's RTL comparison of each final netlist rests partly on random cycles
  (2,646 of 29,467 compare points for `kernite_rqt`, 3,053 of 31,031 for `kernite_rqt_8k`,
  2,647 of 29,659 and 3,052 of 31,223 for their ECO layouts). The ECO netlists are also proved
  in full by `make check-equivalence`.
- The wrap of CTU_COUNT is simulated on the RTL only. The `ctu_wrap` run reaches it by a
  deposit into the counter's registers, which a gate-level netlist holds as separate flop
  cells that the bench cannot name, so the ECO netlists' wrap rests on their proof against
  the patched RTL.
- The two uncovered branches are the clamps of `right_amount` in the cross-component
  unit, at either count. They need a chroma bit depth more than four above or below the
  luma's, which the profiles do not allow.
- Timing, power and drop that involve the SRAMs rest on their typical-only views.
- The port-register arrival window is judged by the sign-off command's clocks check, so
  the project has no script of its own for it.
- The speed grade's timing is thin: setup +2.8 ps at SS (the `error_ctu` capture cone from
  `cfg_rst_n`, every cell on it SLVT already) and hold +6.9 ps at FF (`coef_kind[2]` into
  `u_input_stage`). The flow's own extraction reads the same layout 2.5 ps short of setup.
- The speed grade's placement and clock-tree margins do not cover their stages (open, above),
  so its placement and tree-stage slack overstate sign-off's by up to 130.9 and 76.0 ps at the
  500 worst endpoints; global routing is within 18.2 ps.
- The speed grade's clock-gate copies are folded back into their gates before the project's
  proof (scripts/merge_gate_copies.py), after an SMT proof that each copy's inputs compute the
  original's; the proof of the netlist with copies in place did not end.
- The derivative's RC table is within 4.4% on its closing layout's M6, near the 5% limit,
  and one of the six layouts routed with it missed by 0.3% (runs/rc_fit_8k.rst). Its
  global-route estimate is scaled by a factor measured on one layout (0.918), and its
  placement margin covers an optimism that comes mostly from skew between clock-gated
  branches (runs/margins_8k.rst).

## Using it

| Command | What it does |
|---|---|
| `make ci` (or `bash .ci/run`) | the test command: model self-tests (frozen and patched), the ECO 1 cases against their generator, `make bench-wrap`, then seven parts side by side: for each of the four released configurations the bench in the four-state simulator and sign-off of the bench, coverage and mutants, for both bases and the speed grade the flow through placement, reset and placed-design checks, equivalence (for the grade with its gate copies folded back), early sign-off, floorplan and SLVT checks (the grade's also its lock and design), and last the grade's pins against the derivative's with the pin check's fault cases (9.1 minutes, 543 s, on a clean clone of commit 7537de3 with an empty HOME, nothing else running) |
| `make final` | synthesis to GDS in build/flow/final/ (`CONFIG=kernite_rqt_8k`: the derivative, in build/flow_8k/; `CONFIG=kernite_rqt_eco1` or `kernite_rqt_8k_eco1`: the base's layout, then the ECO on it, in build/flow_eco1/ or build/flow_8k_eco1/; `CONFIG=kernite_rqt_8k_1200`: the speed grade from the patched sources, in build/flow_8k_1200/) |
| `make views` | hand-off views in build/flow/views/ (or build/flow_8k/views/), each named after its configuration's cell: GDS, LEF, DEF, Liberty and SPEF at SS, TT and FF, netlist, the constraints of each mode, the technology set-up |
| `make signoff` | for all five configurations: builds the bases and the speed grade to GDS, then signs off all five, at most three at a time (`SIGNOFF_JOBS`), each after building its layout and views, with the sign-off command whole and then the own checks (`RECORD=1` renews runs/signoff.csv, `RELEASE=1` adds the release bars); `make CONFIG=... signoff-config` does one |
| `bash tb/run_bench.sh`, `make bench-four-state` | the twelve bench runs in each of the two simulators (`DESIGN=designs/kernite_rqt_8k.json` for the derivative, `designs/kernite_rqt_eco1.json` or `designs/kernite_rqt_8k_eco1.json` for ECO 1 after `make CONFIG=kernite_rqt_eco1 eco-source`) |
| `make CONFIG=kernite_rqt_eco1 check-eco-cases` | writes the ECO 1 cases again from the patched model and fails on any difference from tests/cases |
| `tests/faults/error_ctu.sh designs/kernite_rqt_eco1.json` | runs the patched bench on five faults of ERROR_CTU's capture rule and fails unless each fails the named run |
| `make bench-wrap` | the CTU_COUNT wrap run `ctu_wrap` at two and four samples per cycle in both simulators, on its own patch of the ECO 1 bench and model in build/eco1/wrap (about 40 s) |
| `tests/faults/ctu_wrap.sh designs/kernite_rqt_eco1.json` | runs `ctu_wrap` on two faults of ERROR_CTU's bit 31 and fails unless each fails it |
| `make check-floorplan check-reset check-scan check-slvt check-rc check-slack check-views` | the project's own checks, of the configuration that `CONFIG` names (release 1.0 by default); an ECO configuration runs `check-equivalence` in place of `check-slack`, and the speed grade runs both and `check-pins` |
| `make CONFIG=kernite_rqt_8k_1200 check-pins`, `make ci-pins` | the grade's placed pins against the derivative's signed-off DEF (or, in CI, its placed DEF), each pin's layer, rectangle, place, order and FIXED status, with the pin check's fault cases |
| `make CONFIG=kernite_rqt_8k_1200 clock-skew SKEW_STAGE=cts` | insertion delay of each tree and gate branch, and launch against capture on the 100 worst setup paths (build/flow_8k_1200/reports/clock_skew_cts.txt) |
| `make rc-study RC_LAYOUTS="a.odb b.odb"` | RC fits of several routed layouts, apart and together |

The project needs the sign-off command `signoff` (its verdict SIGNOFF PASS is the only
sign-off), the synthesis, layout, simulation and equivalence tools listed with their
versions in tools/README.rst, OpenROAD, Yosys, Verilator, KLayout, the SMT solver z3 (the
speed grade's gate-copy proof), Python 3 with NumPy,
and the ASAP7 platform of OpenROAD-flow-scripts (`FLOW_HOME`). Make `build/` a link to a
folder with room for the layouts; every result is rebuilt from the committed files.

## Documents

- doc/plan.rst: the specification, floorplan, clocking and budgets
- doc/interface.rst: ports, beat formats, registers and behaviour at the ports
- doc/integration.rst: what the chip must provide
- doc/design_review.rst: the design review findings and the runs that cover them
- doc/flow_notes.rst: RC table and stage margins, for the next block through the flow, and
  what carried over to the derivative
- runs/: the table of runs and a record of each run that decided something
