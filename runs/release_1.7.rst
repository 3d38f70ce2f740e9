Release 1.7
===========

The release run is ``make signoff RELEASE=1`` on commit 188c440, in a fresh clone under the
work folder with an empty build folder, started at 18:29 UTC on 4 layout threads and ``-j 4``
for each configuration, with at most three sign-off runs at a time. It ended with exit 0 after
304 minutes, where the same command took 126 minutes for release 1.6 on this machine; each
check ran slower in about the same proportion (``frozen`` 504 to 655 s against 157 to 240 s,
``faults`` 98 to 209 s against 41 to 80 s), with nothing beside it but five runs of the stage-slack check in
its first ten minutes. Commit 188c440 holds the stage-slack check over every endpoint and the speed grade's
two new rows of signoff/pending, and no change to RTL, constraints or flow since release 1.6.
All eight layouts rebuilt to the final DEFs of release 1.6 (1203f25f1820, ab52b7ed0640,
534234a94250, 840e1755b9d3, 159814bbf8e4, fa751adb74a6, 6e9095c147e1 and 4580ead0e4ee), so the
record check compares the figures with signoff-10's rows, and the sign-off figures are
signoff-10's to the last digit shown there.

Each configuration's sign-off is preceded by a timing-only run of the sign-off command
(``--only slack,electrical,clocks``) on the same layout, which reports SIGNOFF PARTIAL, as a
run of some checks does; its timing is kept in the configuration's check folder.

.. code-block:: text

   kernite_rqt
   PASS  lock         3 of 3 items passed, 1 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       6 of 6 items passed, 114 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS kernite_rqt: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   kernite_rqt_8k
   PASS  lock         3 of 3 items passed, 1 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       7 of 7 items passed, 165 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS kernite_rqt_8k: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   kernite_rqt_eco1
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 538 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       5 of 5 items passed, 98 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS kernite_rqt_eco1: 31 passed; not applicable: antenna, rebuilt, levels

   kernite_rqt_8k_eco1
   PASS  lock         2 of 2 items passed, 1 s
   PASS  frozen       7 of 7 items passed, 518 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       6 of 6 items passed, 176 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS kernite_rqt_8k_eco1: 31 passed; not applicable: antenna, rebuilt, levels

   kernite_rqt_8k_1200
   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 626 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       9 of 9 items passed, 209 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS kernite_rqt_8k_1200: 31 passed; not applicable: antenna, rebuilt, levels

   kernite_rqt_8k_spares
   PASS  lock         2 of 2 items passed, 1 s
   PASS  frozen       4 of 4 items passed, 655 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       8 of 8 items passed, 206 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS kernite_rqt_8k_spares: 31 passed; not applicable: antenna, rebuilt, levels

   kernite_rqt_8k_eco2
   PASS  lock         2 of 2 items passed, 1 s
   PASS  frozen       10 of 10 items passed, 504 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       7 of 7 items passed, 162 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS kernite_rqt_8k_eco2: 31 passed; not applicable: antenna, rebuilt, levels

   kernite_rqt_8k_lp
   PASS  lock         3 of 3 items passed, 1 s
   PASS  frozen       4 of 4 items passed, 562 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       8 of 8 items passed, 189 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS kernite_rqt_8k_lp: 31 passed; not applicable: antenna, rebuilt, levels

The speed grade has nine faults, one more than in release 1.6: ``slack_listed_figure`` raises
the figure of its global-routing row in signoff/pending by 1.0 ps, and ``make check-slack`` then
exits 2 and prints ``FAIL grt setup slack``, as the sign-off command requires. Its
``slack_optimistic``, which lowers sign-off's setup slack by 40 ps, still prints ``FAIL grt
setup margin`` with the margin row listed, since 74.0 ps is not the listed 34.0 ps.

The own checks passed on all eight builds (``PASSED: 0 check(s) failed, 0 open`` for the
floorplan, and every other check with exit 0). ``make check-slack``, over every endpoint that
sign-off times, printed these six lines OPEN and no line FAIL:

.. code-block:: text

   OPEN grt setup slack: 500 worst endpoints, 1 beyond 25 ps, largest +34.0 ps at coef_ready, mean -4.4 ps (listed in signoff/pending as slack_grt_setup_kernite_rqt_8k_1200)
   OPEN place setup margin: 80 ps against an optimism of +129.7 ps over 500 endpoints (needs 130 ps), largest at u_tree_walker.depth_inter[0]$_DFFE_PP_/D (listed in signoff/pending as slack_margin_place_setup_kernite_rqt_8k_1200)
   OPEN cts setup margin: 30 ps against an optimism of +62.7 ps over 500 endpoints (needs 65 ps), largest at u_tree_walker.min_tb_log2[0]$_DFFE_PP_/D (listed in signoff/pending as slack_margin_cts_setup_kernite_rqt_8k_1200)
   OPEN grt setup margin: 30 ps against an optimism of +34.0 ps over 500 endpoints (needs 35 ps), largest at coef_ready (listed in signoff/pending as slack_margin_grt_setup_kernite_rqt_8k_1200)
   OPEN place setup margin: 80 ps against an optimism of +138.4 ps over 500 endpoints (needs 140 ps), largest at u_output_stage.res_data[14]$_DFFE_PP_/D (listed in signoff/pending as slack_margin_place_setup_kernite_rqt_8k_lp)
   OPEN cts setup margin: 60 ps against an optimism of +62.7 ps over 500 endpoints (needs 65 ps), largest at u_row_engine.finished_zero[2][10]$_DFF_P_/D (listed in signoff/pending as slack_margin_cts_setup_kernite_rqt_8k_lp)

The first four are the speed grade's, the last two the low-power derivative's. The hand-off
views of every configuration were built.
