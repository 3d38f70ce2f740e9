# Kernite-RQT

Kernite-RQT is the residual decoder of an HEVC range-extensions video decoder: it takes
the transform-tree syntax and scaled coefficients of Main 4:4:4 12 and narrower profiles
from the entropy decoder and returns residual samples to reconstruction. It is one flat
block, `kernite_rqt`, on ASAP7 at a 1.0 GHz core clock, with eight SRAMs, a
valid/ready stream on each of its west and east edges and an AXI4-Lite slave at 500 MHz.

![Final layout of kernite_rqt](runs/kernite_rqt.png)

## Release 1.0

Release 1.0 is signed off: the whole sign-off of commit 8a8244a, run from a clean checkout
with an empty build folder (`make signoff RECORD=1`, run `signoff-4`), ends in
SIGNOFF PASS, and every own check passes on the same layout (runs/signoff_4.rst). The
release run of commit ed168ac (`make signoff RELEASE=1`, from a clean checkout, with the
release bars and all six fault tests) rebuilt the same layout and the hand-off views and
also ends in SIGNOFF PASS (runs/release_1.0.rst). Later commits change only documents and
records. The figures below come from those runs unless the source says otherwise.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock | 1.0 GHz | setup slack +44.0 ps at SS, hold slack +9.6 ps at FF, both modes | sign-off `slack` |
| 64x64 4:4:4 CTU of 32x32 TUs | 6,400 cycles at two samples per cycle (3,200 at four) | 6,144 cycles | bench `workload` |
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

The throughput limit follows the number of samples per cycle. The requirements accept two
to four after trial synthesis, and the plan's sizing rule chose two (61,105 placed cells
against 67,498 at four, runs/first_synthesis.rst), so the bound is 6,400 cycles per CTU.

## Status

Closed: the RTL is frozen (runs/rtl_freeze.rst), and the bench passes its twelve runs in
both simulators, with 100% line and 99.6% branch coverage. The mutation check catches 30
of 30 and 18 of 20 mutants, and the two survivors change no port in any cycle. The layout
meets setup and hold in both modes at every corner, with no routing, LVS or judged DRC
fault, and the stitched netlist is proved equal to the RTL. The two clock trees are
balanced (runs/clock_balance.rst), power runs on M8 and M9 alone (runs/supply_grid.rst),
and the outline is fixed. signoff/pending is empty. The hand-off views and their check are
described in doc/integration.rst.

Limits of what was checked:

- DRC runs on 56 of the die's 276 windows, as the sign-off command samples them.
- The kit has no LVS deck and no antenna rules; the sign-off command traces the GDS's
  metal to the cells' pins.
- The RTL comparison of the final netlist rests on random cycles for 2,646 of 29,467
  compare points.
- Timing, power and drop that involve the SRAMs rest on their typical-only views.
- The port-register arrival window is judged by the sign-off command's clocks check
  (port skew 7.2 ps at FF), so the project has no script of its own for it.

## Using it

| Command | What it does |
|---|---|
| `make ci` (or `bash .ci/run`) | the test command: model self-test, sign-off of the bench, coverage and mutants, reset check, flow through placement with its checks, equivalence, early sign-off, floorplan and SLVT checks |
| `make final` | synthesis to GDS in build/flow/final/ |
| `make views` | hand-off views in build/flow/views/: GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist, the constraints of each mode, the technology set-up |
| `make signoff` | rebuilds to GDS and the views, runs the sign-off command whole and then the own checks (`RECORD=1` renews runs/signoff.csv, `RELEASE=1` adds the release bars) |
| `bash tb/run_bench.sh`, `make bench-four-state` | the twelve bench runs in each of the two simulators |
| `make check-floorplan check-reset check-scan check-slvt check-rc check-slack check-views` | the project's own checks |
| `make rc-study RC_LAYOUTS="a.odb b.odb"` | RC fits of several routed layouts, apart and together |

The project needs the sign-off command `signoff` (its verdict SIGNOFF PASS is the only
sign-off), the synthesis, layout, simulation and equivalence tools listed with their
versions in tools/README.rst, OpenROAD, Yosys, Verilator, KLayout, Python 3 with NumPy,
and the ASAP7 platform of OpenROAD-flow-scripts (`FLOW_HOME`). Make `build/` a link to a
folder with room for the layouts; every result is rebuilt from the committed files.

## Documents

- doc/plan.rst: the specification, floorplan, clocking and budgets
- doc/interface.rst: ports, beat formats, registers and behaviour at the ports
- doc/integration.rst: what the chip must provide
- doc/design_review.rst: the design review findings and the runs that cover them
- doc/flow_notes.rst: RC table and stage margins, for the next block through the flow
- runs/: the table of runs and a record of each run that decided something
