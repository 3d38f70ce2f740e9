Sign-off of release 1.2
=======================

The whole sign-off of commit fc0fcb6, run by ``make signoff RECORD=1`` in a fresh clone
with an empty build folder, ends in SIGNOFF PASS for all four configurations, and every own
check passes on all four layouts. The bases' layouts were built first, side by side, and then
at most three sign-off runs shared the machine, each with 4 layout threads and ``-j 4``, while
the ECO layouts were built. The run took 72 minutes.

.. code-block:: text

   kernite_rqt
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       4 of 4 items passed, 48 s
   figures: bench_ctu_cycles=6144 bench_tu4_latency_cycles=23 synth_cells=56849 die_area_um2=24965
            core_area_um2=23536 cell_area_um2=9314 wire_length_um=3.52e+05 power_mw=92.486 period_ns=1
            setup_slack_ns=0.043953 hold_slack_ns=0.009619 timed_endpoints=40020 exceptions=2
   SIGNOFF PASS kernite_rqt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

   kernite_rqt_8k
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       5 of 5 items passed, 58 s
   figures: bench_ctu_cycles=3100 bench_tu4_latency_cycles=23 synth_cells=62916 die_area_um2=27046
            core_area_um2=25558 cell_area_um2=10652 wire_length_um=4.1073e+05 power_mw=103.89 period_ns=1
            setup_slack_ns=0.066988 hold_slack_ns=0.010117 timed_endpoints=42088 exceptions=2
   SIGNOFF PASS kernite_rqt_8k: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

   kernite_rqt_eco1
   PASS  frozen       7 of 7 items passed, 261 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       4 of 4 items passed, 50 s
   figures: bench_ctu_cycles=6144 bench_tu4_latency_cycles=23 synth_cells=57819 die_area_um2=24965
            core_area_um2=23536 cell_area_um2=9353.6 wire_length_um=3.5432e+05 power_mw=92.564 period_ns=1
            setup_slack_ns=0.043953 hold_slack_ns=0.007662 timed_endpoints=40276 exceptions=2
   SIGNOFF PASS kernite_rqt_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

   kernite_rqt_8k_eco1
   PASS  frozen       7 of 7 items passed, 215 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       5 of 5 items passed, 52 s
   figures: bench_ctu_cycles=3100 bench_tu4_latency_cycles=23 synth_cells=63157 die_area_um2=27046
            core_area_um2=25558 cell_area_um2=10690 wire_length_um=4.1325e+05 power_mw=103.97 period_ns=1
            setup_slack_ns=0.058945 hold_slack_ns=0.010271 timed_endpoints=42344 exceptions=2
   SIGNOFF PASS kernite_rqt_8k_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

The bases' layouts are byte for byte those of signoff-5 (DEF SHA-256 ef383c3f19c1 and
019b02468efe), and the run renewed runs/signoff.csv without a change to their rows. The ECO
layouts' DEFs begin 685b7fedfdb7 (``kernite_rqt_eco1``) and 9b5647e1263a
(``kernite_rqt_8k_eco1``), as in run eco1-c, and their rows were added to runs/signoff.csv.
The ECO configurations' ``record`` check is not applicable in this run only because the run
writes their rows. Each ECO configuration's ``goals`` holds its base's three and the ECO's own
target of no moved cell.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - ``kernite_rqt``
     - ``kernite_rqt_eco1``
     - ``kernite_rqt_8k``
     - ``kernite_rqt_8k_eco1``
   * - setup slack, SS
     - +44.0 ps
     - +44.0 ps
     - +67.0 ps
     - +58.9 ps
   * - hold slack, FF
     - +9.6 ps
     - +7.7 ps
     - +10.1 ps
     - +10.3 ps
   * - static drop, VDD / VSS
     - 1.42% / 0.96%
     - 1.42% / 0.96%
     - 1.40% / 1.35%
     - 1.40% / 1.35%
   * - power on the workload, TT
     - 92.5 mW
     - 92.6 mW
     - 103.9 mW
     - 104.0 mW
   * - standard-cell area
     - 9,314 um2
     - 9,354 um2
     - 10,652 um2
     - 10,690 um2
   * - wire length
     - 351,996 um
     - 354,317 um
     - 410,733 um
     - 413,254 um
   * - cells added, removed, resized, moved
     -
     - 370, 126, 0, 0
     -
     - 345, 124, 0, 0
   * - DRC windows, judged markers
     - 56 of 276, 0
     - 56 of 276, 0
     - 58 of 288, 0
     - 58 of 288, 0
   * - mutants caught, all / control
     - 30 of 30 / 18 of 20
     - 30 of 30 / 18 of 20
     - 30 of 30 / 18 of 20
     - 30 of 30 / 18 of 20

Own checks
----------

``make signoff`` runs them after the sign-off command, on the same build of each
configuration. All pass.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Check
     - bases
     - ECO layouts
   * - ``check-floorplan``
     - 14 of 14 at each outline; the moved pin, the wider die and the other outline fail it
     - the final DEF against the base's floorplan, with chain clocks and balance (5.2% and
       4.9%); the same bad inputs fail it
   * - ``check-reset``
     - RTL, synthesized and final netlist
     - patched RTL, ECO synthesis and final netlist
   * - ``check-scan``
     - all 16 chains shift, placed and final
     - all 16 chains shift through the final netlist (649 and 684 flops in the longest)
   * - ``check-slvt``
     - 0 SLVT cells, placed and final
     - 0 SLVT cells, final
   * - ``check-rc``
     - within 3.8% and 4.4% (M6)
     - within 3.6% and 4.1% (M6)
   * - ``check-slack``
     - global route within 22.7 and 20.3 ps, every stage margin holds, as in signoff-5
     - not applicable: an ECO layout has no stage databases of its own
   * - ``check-equivalence``
     - (the placed netlist is proved in CI)
     - the final netlist equals the patched RTL
   * - ``check-views``
     - every item passes, each configuration's cell name in every view
     - every item passes, with the base's cell name in every view

First attempt
-------------

The first run of this sign-off, of commit 2761ab2, started all four sign-off runs at once.
Each holds about 8 GB, and the machine has 47 GB, so the kernel stopped the runs of
``kernite_rqt_8k`` and ``kernite_rqt_8k_eco1`` (``Out of memory: Killed process ... python3``,
anon-rss 8.3 and 7.2 GB) 28 minutes in. The run was stopped, ``make signoff`` now runs at most
three sign-offs at a time (``SIGNOFF_JOBS``), and the run above started again from a fresh
clone.

Nothing was skipped. The limits of what was checked are listed in the README.
