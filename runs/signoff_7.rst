Sign-off of release 1.3
=======================

The whole sign-off of commit c444bcb, run by ``make signoff RECORD=1`` in a fresh clone with an
empty build folder, ends in SIGNOFF PASS for all five configurations, and every own check
passes on all five layouts but the speed grade's placement and clock-tree margins, which
``make check-slack`` prints OPEN as signoff/pending lists them. The bases' and the speed grade's
layouts were built first, side by side, and then at most three sign-off runs shared the
machine, each with 4 layout threads and ``-j 4``, while the ECO layouts were built. The run took
124 minutes (7,461 s) and exited 0.

The clone lay outside the project's parent folder, so the sign-off command found no lock to
compare and printed ``lock`` as not applicable. The lock was compared from the project's own
checkout of the same files (``signoff run signoff/NAME.toml --only lock``): PASS for all five
configurations (3, 3, 2, 2 and 3 items).

.. code-block:: text

   kernite_rqt
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       4 of 4 items passed, 103 s
   figures: bench_ctu_cycles=6144 bench_tu4_latency_cycles=23 synth_cells=56849 die_area_um2=24965
            core_area_um2=23536 cell_area_um2=9314 wire_length_um=3.52e+05 power_mw=92.486 period_ns=1
            setup_slack_ns=0.043953 hold_slack_ns=0.009619
   SIGNOFF PASS kernite_rqt: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

   kernite_rqt_8k
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       5 of 5 items passed, 123 s
   figures: bench_ctu_cycles=3100 bench_tu4_latency_cycles=23 synth_cells=62916 die_area_um2=27046
            core_area_um2=25558 cell_area_um2=10652 wire_length_um=4.1073e+05 power_mw=103.89 period_ns=1
            setup_slack_ns=0.066988 hold_slack_ns=0.010117
   SIGNOFF PASS kernite_rqt_8k: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

   kernite_rqt_eco1
   PASS  frozen       7 of 7 items passed, 518 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       4 of 4 items passed, 85 s
   figures: bench_ctu_cycles=6144 bench_tu4_latency_cycles=23 synth_cells=57819 die_area_um2=24965
            core_area_um2=23536 cell_area_um2=9353.6 wire_length_um=3.5432e+05 power_mw=92.564 period_ns=1
            setup_slack_ns=0.043953 hold_slack_ns=0.007662
   SIGNOFF PASS kernite_rqt_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, record

   kernite_rqt_8k_eco1
   PASS  frozen       7 of 7 items passed, 514 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       5 of 5 items passed, 116 s
   figures: bench_ctu_cycles=3100 bench_tu4_latency_cycles=23 synth_cells=63157 die_area_um2=27046
            core_area_um2=25558 cell_area_um2=10690 wire_length_um=4.1325e+05 power_mw=103.97 period_ns=1
            setup_slack_ns=0.058945 hold_slack_ns=0.010271
   SIGNOFF PASS kernite_rqt_8k_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, record

   kernite_rqt_8k_1200
   PASS  frozen       4 of 4 items passed, 413 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       6 of 6 items passed, 82 s
   figures: bench_ctu_cycles=3100 bench_tu4_latency_cycles=23 synth_cells=64017 die_area_um2=27046
            core_area_um2=25558 cell_area_um2=10818 wire_length_um=4.139e+05 power_mw=126.35 period_ns=0.833
            setup_slack_ns=0.002762 hold_slack_ns=0.006903
   SIGNOFF PASS kernite_rqt_8k_1200: 29 passed; not applicable: lock, antenna, rebuilt, levels, record

The four released layouts are byte for byte those of release 1.2 (DEF SHA-256 ef383c3f19c1,
019b02468efe, 685b7fedfdb7 and 9b5647e1263a), and the run renewed runs/signoff.csv without a
change to their rows. The speed grade's DEF begins 0c8664806173, the same as its layout L5 of
runs/grade_layout.rst, and its 14 rows were added to runs/signoff.csv. Its ``record`` check is
not applicable in this run only because the run writes its rows. Its ``frozen`` check holds the
ports, pins, pin order and outline of the derivative's signed-off DEF.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Figure
     - ``kernite_rqt``
     - ``kernite_rqt_eco1``
     - ``kernite_rqt_8k``
     - ``kernite_rqt_8k_eco1``
     - ``kernite_rqt_8k_1200``
   * - clock period
     - 1,000 ps
     - 1,000 ps
     - 1,000 ps
     - 1,000 ps
     - 833 ps
   * - setup slack, SS
     - +44.0 ps
     - +44.0 ps
     - +67.0 ps
     - +58.9 ps
     - +2.8 ps
   * - hold slack, FF
     - +9.6 ps
     - +7.7 ps
     - +10.1 ps
     - +10.3 ps
     - +6.9 ps
   * - static drop, VDD / VSS
     - 1.42% / 0.96%
     - 1.42% / 0.96%
     - 1.40% / 1.35%
     - 1.40% / 1.35%
     - 1.68% / 1.62%
   * - power on the workload, TT
     - 92.5 mW
     - 92.6 mW
     - 103.9 mW
     - 104.0 mW
     - 126.3 mW
   * - standard-cell area
     - 9,314 um2
     - 9,354 um2
     - 10,652 um2
     - 10,690 um2
     - 10,818 um2
   * - wire length
     - 351,996 um
     - 354,317 um
     - 410,733 um
     - 413,254 um
     - 413,900 um
   * - DRC windows, judged markers
     - 56 of 276, 0
     - 56 of 276, 0
     - 58 of 288, 0
     - 58 of 288, 0
     - 58 of 288, 0
   * - unjudged stock-rule markers
     - 50,468
     - 50,468
     - 54,065
     - 54,065
     - 53,643
   * - mutants caught, all / control
     - 30 of 30 / 18 of 20
     - 30 of 30 / 18 of 20
     - 30 of 30 / 18 of 20
     - 30 of 30 / 18 of 20
     - 30 of 30 / 18 of 20

The wire lengths of the four released layouts are those of release 1.2; the grade's is its
sign-off command's figure, 4.139e+05 um, to its four digits.

Own checks
----------

``make signoff`` runs them after the sign-off command, on the same build of each configuration.
For the four released configurations they pass as in signoff-6. For the speed grade:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Check
     - ``kernite_rqt_8k_1200``
   * - ``check-floorplan``
     - 14 of 14: the fixed outline, 53.29% at the floorplan, pin sides, macros, layers, 16
       chains (654 and 655 flops, 0.2% apart; chain 15 with the 246 ``cfg_clk`` flops); the
       moved pin, the wider die and the other outlines fail it
   * - ``check-reset``
     - patched RTL, synthesized and final netlist
   * - ``check-scan``
     - all 16 chains shift, placed and final
   * - ``check-slvt``
     - 16.00% of the placed cells and 18.92% of the finished ones against 25%
   * - ``check-rc``
     - every layer within 1.2% (M5), signal wires 0.6% and clock wires 1.7%
   * - ``check-slack``
     - global route within 18.2 ps (mean -3.3 ps) and hold within 9.4 ps; the global-route and
       both hold margins cover their stages; the placement margin (80 ps against 130.9 ps) and
       the clock-tree margin (30 ps against 76.0 ps) are OPEN, as listed in signoff/pending
   * - ``check-pins``
     - 330 pins of the placed DEF equal to the derivative's signed-off DEF and FIXED, the 328
       rows of the pin table equal to it; the five fault cases fail it
   * - ``check-equivalence``
     - the finished netlist equals the patched RTL at four samples per cycle, after 173 SMT
       miters prove the 72 clock-gate copies equal to their 16 gates; the three merge fault
       cases are refused
   * - ``check-views``
     - every item passes, ``kernite_rqt_8k_1200`` in every view, the abstract equal in size and
       all 330 pins to ``kernite_rqt_8k``'s

First attempt
-------------

The first run of this sign-off, of commit 4c06ecb, ran beside a CI run on a clean clone. With
the CI run's seven parts and three sign-off runs on the machine, the kernel stopped the
sign-off run of ``kernite_rqt_eco1`` (``Out of memory: Killed process ... python3``, anon-rss
8.9 GB) 18 minutes in. Both runs were stopped, and the run above started again from a fresh
clone with nothing beside it. The commits between 4c06ecb and c444bcb change documents, the wording of the pending list and a
reporting script (scripts/slack_by_unit.py) only.

Nothing was skipped. The limits of what was checked are listed in the README.
