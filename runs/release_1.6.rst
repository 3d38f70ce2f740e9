Release 1.6
===========

The release run is ``make signoff RELEASE=1`` on commit ddda4bb, in a fresh clone under the
work folder with an empty build folder, started at 12:21 UTC on 4 layout threads and ``-j 4``
for each configuration, with at most three sign-off runs at a time. It ended with exit 0 after
126 minutes. Commit ddda4bb is signoff-10's commit c13c5e0 with that run's record rows in
runs/signoff.csv. All eight layouts rebuilt to the final DEFs that signoff-10 judged
(1203f25f1820, ab52b7ed0640, 534234a94250, 840e1755b9d3, 159814bbf8e4, fa751adb74a6,
6e9095c147e1 and 4580ead0e4ee), so the record check compares the figures with signoff-10's rows,
and the sign-off figures are signoff-10's to the last digit shown there.

Each configuration's sign-off is preceded by a timing-only run of the sign-off command
(``--only slack,electrical,clocks``) on the same layout, which reports SIGNOFF PARTIAL, as a
run of some checks does; its timing is kept in the configuration's check folder.

.. code-block:: text

   kernite_rqt
   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       6 of 6 items passed, 51 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS kernite_rqt: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   kernite_rqt_8k
   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       7 of 7 items passed, 52 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS kernite_rqt_8k: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   kernite_rqt_eco1
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 197 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       5 of 5 items passed, 41 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS kernite_rqt_eco1: 31 passed; not applicable: antenna, rebuilt, levels

   kernite_rqt_8k_eco1
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 190 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       6 of 6 items passed, 54 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS kernite_rqt_8k_eco1: 31 passed; not applicable: antenna, rebuilt, levels

   kernite_rqt_8k_1200
   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 205 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       8 of 8 items passed, 76 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS kernite_rqt_8k_1200: 31 passed; not applicable: antenna, rebuilt, levels

   kernite_rqt_8k_spares
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 161 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       8 of 8 items passed, 80 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS kernite_rqt_8k_spares: 31 passed; not applicable: antenna, rebuilt, levels

   kernite_rqt_8k_eco2
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       10 of 10 items passed, 240 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       7 of 7 items passed, 52 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS kernite_rqt_8k_eco2: 31 passed; not applicable: antenna, rebuilt, levels

   kernite_rqt_8k_lp
   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 157 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       8 of 8 items passed, 77 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS kernite_rqt_8k_lp: 31 passed; not applicable: antenna, rebuilt, levels

The own checks passed on all eight builds (``PASSED: 0 check(s) failed, 0 open`` for the
floorplan, and every other check with exit 0), and ``make check-slack`` printed the four listed
margins OPEN with signoff-10's figures (speed grade 129.7 and 62.7 ps, low-power derivative
138.4 and 62.7 ps). Every fault test was caught: 6, 7, 5, 6, 8, 8, 7 and 8 faults, in the order
above. The hand-off views of every
configuration were built.
