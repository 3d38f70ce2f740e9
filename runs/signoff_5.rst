Sign-off of release 1.1
=======================

The whole sign-off of commit 1399694, run by ``make signoff RECORD=1`` in a fresh clone
with an empty build folder, ends in SIGNOFF PASS for both configurations, and every own
check passes on both layouts. The two configurations ran side by side, each with 4 layout
threads and ``-j 4``, and the run took 83 minutes, on a machine that also ran continuous
integration for its first 18 minutes.

.. code-block:: text

   kernite_rqt
   PASS  faults       4 of 4 items passed, 103 s
   figures: bench_ctu_cycles=6144 bench_tu4_latency_cycles=23 synth_cells=56849 die_area_um2=24965
            core_area_um2=23536 cell_area_um2=9314 wire_length_um=3.52e+05 power_mw=92.486 period_ns=1
            setup_slack_ns=0.043953 hold_slack_ns=0.009619 timed_endpoints=40020 exceptions=2
   SIGNOFF PASS kernite_rqt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

   kernite_rqt_8k
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       5 of 5 items passed, 150 s
   figures: bench_ctu_cycles=3100 bench_tu4_latency_cycles=23 synth_cells=62916 die_area_um2=27046
            core_area_um2=25558 cell_area_um2=10652 wire_length_um=4.1073e+05 power_mw=103.89 period_ns=1
            setup_slack_ns=0.066988 hold_slack_ns=0.010117 timed_endpoints=42088 exceptions=2
   SIGNOFF PASS kernite_rqt_8k: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Release 1.0's layout is byte for byte the one of signoff-4 (its DEF has a SHA-256 beginning
ef383c3f19c1), and its figures equal those of runs/signoff.csv, which the run renewed
without a change to its rows. The derivative's layout is L8 of runs/margins_8k.rst (DEF
019b02468efe), and its rows were added to runs/signoff.csv.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - ``kernite_rqt``
     - ``kernite_rqt_8k``
   * - setup slack, SS
     - +44.0 ps
     - +67.0 ps
   * - hold slack, FF
     - +9.6 ps
     - +10.1 ps
   * - static drop, VDD / VSS
     - 1.42% / 0.96%
     - 1.40% / 1.35%
   * - power on the workload, TT
     - 92.5 mW
     - 103.9 mW
   * - of which SRAMs
     - 61.4 mW
     - 61.4 mW
   * - standard-cell area
     - 9,314 um2
     - 10,652 um2
   * - placed cells
     - 62,785
     - 70,975
   * - synthesized cells
     - 56,849
     - 62,916
   * - wire length
     - 351,996 um
     - 410,733 um
   * - port-register skew of ``clk`` at SS
     - 5.1 ps
     - 10.7 ps
   * - DRC windows, judged markers
     - 56 of 276, 0
     - 58 of 288, 0
   * - RTL compare points on random cycles
     - 2,646 of 29,467
     - 3,053 of 31,031
   * - mutants caught, all / control
     - 30 of 30 / 18 of 20
     - 30 of 30 / 18 of 20
   * - branches covered
     - 461 of 463
     - 461 of 463

The derivative's VDD drop stays at release 1.0's level, though its logic draws more (42.5
against 31.1 mW beside the same 61.4 mW of SRAMs). In both configurations the worst points
of both rails lie on the transpose register files (``u_bank2`` for VDD and ``u_bank0`` for
VSS), whose drop is set by their via stacks. The derivative's VSS drop rose from 0.96% to
1.35% at the same register file; its cause was not traced, and it stays within the limit
of 2%.

Own checks
----------

``make signoff`` runs them after the sign-off command, on the same build of each
configuration:

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Check
     - ``kernite_rqt``
     - ``kernite_rqt_8k``
   * - ``check-floorplan``
     - 14 of 14 pass at 223.344 x 111.780 um; the moved pin, the wider die and the
       derivative's outline fail it
     - 14 of 14 pass at 232.416 x 116.370 um; the moved pin, the wider die and release
       1.0's outline fail it
   * - ``check-reset``
     - RTL, synthesized and final netlist pass
     - RTL at four samples per cycle, synthesized and final netlist pass
   * - ``check-scan``
     - all 16 chains shift, placed and final
     - all 16 chains shift, placed and final
   * - ``check-slvt``
     - 0 SLVT cells, placed and final
     - 0 SLVT cells, placed and final
   * - ``check-rc``
     - within 3.8% (M6)
     - within 4.4% (M6), clock wire R +3.5%
   * - ``check-slack``
     - placement 50 ps against +41.5 ps, clock tree 30 against +1.9, global route 15
       against -3.8, hold 10 against +8.1 and +8.9; global route within 22.7 ps
     - placement 80 ps against +59.4 ps, clock tree 30 against +23.4, global route 30
       against -0.4, hold 15 against +10.7 and +9.7; global route within 20.3 ps
   * - ``check-views``
     - every item passes, cell name ``kernite_rqt`` in every view
     - every item passes, cell name ``kernite_rqt_8k`` in every view

Nothing was skipped. The limits of what was checked are listed in the README.
