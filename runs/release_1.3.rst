Release 1.3
===========

The release run is ``make signoff RELEASE=1`` on commit 1f1bbfb, in a fresh clone under the
work folder with an empty build folder. Commit 1f1bbfb holds signoff-7's record rows; it differs
from signoff-7's commit c444bcb only in documents, record rows, the layout picture and tool
notes. The run builds the bases' layouts and the speed grade's side by side, then the ECO
layouts and every configuration's hand-off views, and signs off the five configurations with at
most three sign-off runs at a time. Each of them is timed once for the release-only fault tests, then the
sign-off command runs with its release bars, and then the own checks. The run took 104 minutes
(01:13 to 02:58 UTC) on 4 layout threads and ``-j 4`` for each configuration, and ended with
exit code 0. All five layouts are those that signoff-7 judged (DEF SHA-256 ef383c3f19c1,
019b02468efe, 685b7fedfdb7, 9b5647e1263a and, for the grade, 0c8664806173), so the figures
equal those of runs/signoff_7.rst, and the record check compares them with runs/signoff.csv.
The clone sits under the work folder, so the lock check ran and passed for all five (in
signoff-7's clone it did not apply).

.. code-block:: text

   kernite_rqt
   PASS  lock         3 of 3 items passed, 0 s
   PASS  faults       6 of 6 items passed, 56 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS kernite_rqt: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   kernite_rqt_8k
   PASS  lock         3 of 3 items passed, 0 s
   PASS  faults       7 of 7 items passed, 65 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS kernite_rqt_8k: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   kernite_rqt_eco1
   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       5 of 5 items passed, 51 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS kernite_rqt_eco1: 31 passed; not applicable: antenna, rebuilt, levels

   kernite_rqt_8k_eco1
   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       6 of 6 items passed, 63 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS kernite_rqt_8k_eco1: 31 passed; not applicable: antenna, rebuilt, levels

   kernite_rqt_8k_1200
   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 303 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       8 of 8 items passed, 92 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS kernite_rqt_8k_1200: 31 passed; not applicable: antenna, rebuilt, levels

Each configuration's timing-only run ahead of its release sign-off ends in SIGNOFF PARTIAL (three
checks run, the rest not run), as it must; it only provides the timing for the stage-slack fault.

Each fault test failed its check on the planted fault, the release-only ones included. The ECO
configurations plant theirs in the ECO's own build and patched sources and have no stage-slack
fault. The speed grade plants the reset fault in the patched copy of the RTL that it
synthesizes, and adds the moved-pin fault of its abstract:

.. code-block:: text

   slvt_share          'make check-slvt' exited with 2 and printed '30.00% against 25%'
   reset_bvalid        'make check-reset' exited with 2 and printed 'FAIL rtl'
   scan_inputs_swapped 'make check-scan' exited with 2 and printed 'FAIL placed chain 3'
                       (ECO configurations: 'FAIL final chain 3')
   slack_optimistic    'make check-slack' exited with 2 and printed 'FAIL grt setup margin'
                       (bases and the grade)
   rc_table_off        'make check-rc' exited with 2 and printed 'FAIL M4'
   views_late_model    'make check-views' exited with 2 and printed 'FAIL fast late coef_ready'
   views_old_name      'make check-views' exited with 2 and printed
                       'FAIL LEF cell name kernite_rqt_8k: MACRO kernite_rqt, END kernite_rqt'
                       (kernite_rqt_8k and kernite_rqt_8k_eco1; the grade: 'FAIL LEF cell name
                       kernite_rqt_8k_1200: MACRO kernite_rqt_8k, END kernite_rqt_8k')
   views_moved_pin     'make check-views' exited with 2 and printed
                       'FAIL pin coef_valid: differs from kernite_rqt_8k.lef' (the grade)

The own checks passed on all five builds with the results of runs/signoff_7.rst. On the grade,
``make check-slack`` printed the placement and clock-tree margins OPEN, as signoff/pending lists
them (80 ps against an optimism of 130.9 ps, 30 ps against 76.0 ps); its global-route slack
is within 18.2 ps of sign-off, and the other margins pass. ``make check-pins``,
``make check-equivalence`` (with the gate copies folded back and the fold's three fault cases
failing as they must) and ``make check-views`` (330 pins equal to the derivative's abstract)
passed.

Hand-off views
--------------

``make views`` built the five hand-off folders in the same run. The files of the four released
configurations have the sizes of release 1.2. The grade's abstract differs from the
derivative's only in its name (``make check-views``).

.. list-table::
   :header-rows: 1
   :widths: 28 15 15 15 15 15

   * - File (``NAME`` is the cell)
     - ``kernite_rqt`` (bytes)
     - ``kernite_rqt_eco1``
     - ``kernite_rqt_8k``
     - ``kernite_rqt_8k_eco1``
     - ``kernite_rqt_8k_1200``
   * - ``NAME.gds``
     - 119,821,740
     - 120,305,816
     - 136,041,020
     - 136,566,384
     - 137,075,860
   * - ``NAME.lef``
     - 56,372
     - 56,372
     - 56,722
     - 56,722
     - 56,832
   * - ``NAME.def``
     - 112,693,674
     - 112,971,863
     - 127,584,681
     - 127,893,856
     - 127,983,841
   * - ``NAME.v``
     - 12,544,030
     - 12,598,361
     - 14,245,133
     - 14,297,419
     - 14,344,730
   * - ``NAME_slow.lib``
     - 894,162
     - 896,118
     - 907,162
     - 911,802
     - 894,134
   * - ``NAME_slow.spef``
     - 66,840,606
     - 67,203,325
     - 80,344,718
     - 80,747,704
     - 81,473,947
   * - ``NAME_func.sdc``
     - 149,464
     - 148,770
     - 149,780
     - 146,504
     - 147,399

Each corner's Liberty view is written in a session of its own; in the grade's views the
clock-to-output of ``res_valid`` at the smallest load and slew is 186.68 ps in the fast view and
323.01 ps in the slow one. None of the views is committed. The limits of what was checked are
listed in the README.
