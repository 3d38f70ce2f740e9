Release 1.1
===========

The release run is ``make signoff RELEASE=1`` on commit 683b250, in a fresh clone with an
empty build folder. For each configuration, side by side, it rebuilds the layout and the
hand-off views, times the layout once for the release-only fault tests, runs the sign-off
command with its release bars, and then the own checks. It took 108 minutes on 4 layout
threads and ``-j 4`` for each configuration, and ended with exit code 0. Both layouts are
the ones that signoff-5 judged (their DEFs have SHA-256 values beginning ef383c3f19c1 and
019b02468efe), so the figures equal those of runs/signoff_5.rst, and the record check
compares them with runs/signoff.csv.

.. code-block:: text

   kernite_rqt
   PASS  faults       6 of 6 items passed, 117 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_ctu_cycles=6144 bench_tu4_latency_cycles=23 synth_cells=56849 die_area_um2=24965
            core_area_um2=23536 cell_area_um2=9314 wire_length_um=3.52e+05 power_mw=92.486 period_ns=1
            setup_slack_ns=0.043953 hold_slack_ns=0.009619 timed_endpoints=40020 exceptions=2
   SIGNOFF PASS kernite_rqt: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   kernite_rqt_8k
   PASS  faults       7 of 7 items passed, 130 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_ctu_cycles=3100 bench_tu4_latency_cycles=23 synth_cells=62916 die_area_um2=27046
            core_area_um2=25558 cell_area_um2=10652 wire_length_um=4.1073e+05 power_mw=103.89 period_ns=1
            setup_slack_ns=0.066988 hold_slack_ns=0.010117 timed_endpoints=42088 exceptions=2
   SIGNOFF PASS kernite_rqt_8k: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Each fault test failed its check on the planted fault, the release-only ones included. The
derivative's seventh is its views fault, an abstract that still names the cell
``kernite_rqt``:

.. code-block:: text

   slvt_share          'make check-slvt' exited with 2 and printed '30.00% against 25%'
   reset_bvalid        'make check-reset' exited with 2 and printed 'FAIL rtl'
   scan_inputs_swapped 'make check-scan' exited with 2 and printed 'FAIL placed chain 3'
   slack_optimistic    'make check-slack' exited with 2 and printed 'FAIL grt setup margin'
   rc_table_off        'make check-rc' exited with 2 and printed 'FAIL M4'
   views_late_model    'make check-views' exited with 2 and printed 'FAIL fast late coef_ready'
   views_old_name      'make check-views' exited with 2 and printed
                       'FAIL LEF cell name kernite_rqt_8k: MACRO kernite_rqt, END kernite_rqt'
                       (kernite_rqt_8k only)

The own checks passed on both builds with the results of runs/signoff_5.rst: the floorplan
check with its three bad inputs failing, the reset and scan checks, no SLVT cell, the RC
table within 3.8% and 4.4%, every stage margin covering its stage, and every item of the
views check (72 on each configuration).

Hand-off views
--------------

``make views`` built both hand-off folders in the same run, ``build/flow/views/`` with the
cell ``kernite_rqt`` and ``build/flow_8k/views/`` with the cell ``kernite_rqt_8k``:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - File (``NAME`` is the cell)
     - ``kernite_rqt`` (bytes)
     - ``kernite_rqt_8k`` (bytes)
   * - ``NAME.gds``
     - 119,821,740
     - 136,041,020
   * - ``NAME.lef``
     - 56,372
     - 56,722
   * - ``NAME.def``
     - 112,693,674
     - 127,584,681
   * - ``NAME.v``
     - 12,544,030
     - 14,245,133
   * - ``NAME_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - 894,162, 903,061, 934,503
     - 907,162, 926,592, 923,979
   * - ``NAME_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - 66,840,606, 66,840,585, 66,840,649
     - 80,344,718, 80,344,729, 80,344,730
   * - ``NAME_func.sdc``, ``NAME_shift.sdc``
     - 149,464, 149,496
     - 149,780, 149,812

None of the views is committed. The limits of what was checked are listed in the README.
