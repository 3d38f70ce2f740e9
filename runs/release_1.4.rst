Release 1.4
===========

The release run is ``make signoff RELEASE=1`` on commit 4ce46aa, in a fresh clone under the
work folder with an empty build folder, started at 14:37 UTC on 4 layout threads and ``-j 4``
for each configuration, with at most three sign-off runs at a time. Commit 4ce46aa differs from
signoff-8's commit de51131 in the gate-copy merge's fault case, the spare base's RC table (the
clock wires' resistance only, make rc-clock-table), documents and the runs' records. All seven
layouts rebuilt to the DEFs that signoff-8 judged (SHA-256 ef383c3f19c1, 019b02468efe,
685b7fedfdb7, 9b5647e1263a, 0c8664806173, 4c3305e3b961 for ``kernite_rqt_8k_spares`` and
9a9fd612e843 for ``kernite_rqt_8k_eco2``), so the record check compares the figures with
signoff-8's rows in runs/signoff.csv.

.. code-block:: text

   kernite_rqt
   PASS  lock         3 of 3 items passed, 0 s
   PASS  faults       6 of 6 items passed, 62 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS kernite_rqt: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   kernite_rqt_8k
   PASS  lock         3 of 3 items passed, 0 s
   PASS  faults       7 of 7 items passed, 74 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS kernite_rqt_8k: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   kernite_rqt_eco1
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 235 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       5 of 5 items passed, 55 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS kernite_rqt_eco1: 31 passed; not applicable: antenna, rebuilt, levels

   kernite_rqt_8k_eco1
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 329 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       6 of 6 items passed, 82 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS kernite_rqt_8k_eco1: 31 passed; not applicable: antenna, rebuilt, levels

   kernite_rqt_8k_1200
   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 355 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       8 of 8 items passed, 117 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS kernite_rqt_8k_1200: 31 passed; not applicable: antenna, rebuilt, levels

   kernite_rqt_8k_eco2
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       10 of 10 items passed, 281 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       7 of 7 items passed, 82 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS kernite_rqt_8k_eco2: 31 passed; not applicable: antenna, rebuilt, levels

The own checks passed on these six builds and the seventh below (``PASSED: 0 check(s) failed, 0 open`` for the
floorplan, and every other check with exit 0). ``make check-rc`` on ECO 2 now passes with the
spare base's table:

.. code-block:: text

   PASS wire clock: R 0.02075 against 0.02075 (-0.0%), C 0.14594 against 0.14362 (+1.6%)

On the speed grade ``make check-slack`` printed the placement and clock-tree margins OPEN, as
signoff/pending lists them (80 ps against 130.9 ps, 30 ps against 76.0 ps). ECO 2's static drop
is 1.40% on VDD (9.79 mV at ``u_transpose_buffer.u_bank2``) and 1.35% on VSS (9.45 mV at
``u_transpose_buffer.u_bank0``).

.. code-block:: text

   kernite_rqt_8k_spares
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 274 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       8 of 8 items passed, 116 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS kernite_rqt_8k_spares: 31 passed; not applicable: antenna, rebuilt, levels

The spare base's own checks all passed: ``check-rc`` with the clock wires at -0.0%, every
stage margin of ``check-slack`` (placement 80 ps against an optimism of 33.4 ps, tree 30 against
12.7, global routing 30 against 9.9, hold 15 against 8.8 and 6.1), and ``check-equivalence``
with all three fault cases of the gate-copy merge failing as they must, the added-inverter case
among them. Its static drop is 1.40% on VDD and 1.35% on VSS, as ECO 2's. The whole run ended
with exit code 0 after 10,119 s (169 minutes); the hand-off views of every configuration were
built. None of the views is committed.
