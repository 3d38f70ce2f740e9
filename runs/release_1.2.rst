Release 1.2
===========

The release run is ``make signoff RELEASE=1`` on commit 05efe39, in a fresh clone with an
empty build folder. It builds the bases' layouts side by side, then the ECO layouts and every
configuration's hand-off views, and signs off the four configurations with at most three
sign-off runs at a time. Each of them is timed once for the release-only fault tests, then the
sign-off command runs with its release bars, and then the own checks. The run took
107 minutes on 4 layout threads and ``-j 4`` for each configuration, and ended with
exit code 0. All four layouts are those that signoff-6 judged (DEF SHA-256 ef383c3f19c1,
019b02468efe, 685b7fedfdb7 and 9b5647e1263a), so the figures equal those of
runs/signoff_6.rst, and the record check compares them with runs/signoff.csv.

.. code-block:: text

   kernite_rqt
   PASS  faults       6 of 6 items passed, 79 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS kernite_rqt: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   kernite_rqt_8k
   PASS  faults       7 of 7 items passed, 76 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS kernite_rqt_8k: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   kernite_rqt_eco1
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       5 of 5 items passed, 61 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS kernite_rqt_eco1: 31 passed; not applicable: antenna, rebuilt, levels

   kernite_rqt_8k_eco1
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       6 of 6 items passed, 60 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS kernite_rqt_8k_eco1: 31 passed; not applicable: antenna, rebuilt, levels

Each fault test failed its check on the planted fault, the release-only ones included. The
ECO configurations plant theirs in the ECO's own build and patched sources (the reset fault in
the patched copy of the RTL, the scan fault in the final netlist, whose chain 3 is swapped),
and they have no stage-slack fault, because that check does not apply to them:

.. code-block:: text

   slvt_share          'make check-slvt' exited with 2 and printed '30.00% against 25%'
   reset_bvalid        'make check-reset' exited with 2 and printed 'FAIL rtl'
   scan_inputs_swapped 'make check-scan' exited with 2 and printed 'FAIL placed chain 3'
                       (ECO configurations: 'FAIL final chain 3')
   slack_optimistic    'make check-slack' exited with 2 and printed 'FAIL grt setup margin'
                       (bases only)
   rc_table_off        'make check-rc' exited with 2 and printed 'FAIL M4'
   views_late_model    'make check-views' exited with 2 and printed 'FAIL fast late coef_ready'
   views_old_name      'make check-views' exited with 2 and printed
                       'FAIL LEF cell name kernite_rqt_8k: MACRO kernite_rqt, END kernite_rqt'
                       (kernite_rqt_8k and kernite_rqt_8k_eco1)

The own checks passed on all four builds with the results of runs/signoff_6.rst.

Hand-off views
--------------

``make views`` built the four hand-off folders in the same run. The bases' files have the
sizes of release 1.1. The ECO layouts' views keep their base's cell name, and their abstracts
are the bases' abstracts byte for byte.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - File (``NAME`` is the cell)
     - ``kernite_rqt`` (bytes)
     - ``kernite_rqt_eco1``
     - ``kernite_rqt_8k``
     - ``kernite_rqt_8k_eco1``
   * - ``NAME.gds``
     - 119,821,740
     - 120,305,816
     - 136,041,020
     - 136,566,384
   * - ``NAME.lef``
     - 56,372
     - 56,372
     - 56,722
     - 56,722
   * - ``NAME.def``
     - 112,693,674
     - 112,971,863
     - 127,584,681
     - 127,893,856
   * - ``NAME.v``
     - 12,544,030
     - 12,598,361
     - 14,245,133
     - 14,297,419
   * - ``NAME_slow.lib``
     - 894,162
     - 896,118
     - 907,162
     - 911,802
   * - ``NAME_slow.spef``
     - 66,840,606
     - 67,203,325
     - 80,344,718
     - 80,747,704
   * - ``NAME_func.sdc``
     - 149,464
     - 148,770
     - 149,780
     - 146,504

None of the views is committed. The limits of what was checked are listed in the README.
