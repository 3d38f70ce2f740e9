Stage slack over every endpoint
===============================

Run slack-readys: ``make check-slack`` of commit 188c440 on the five layouts that have stage
databases (the two bases, the speed grade, the spare base and the low-power derivative). Each
was built in one checkout by ``make CONFIG=NAME signoff-timing``, which rebuilt the final DEFs
of release 1.6 (1203f25f1820, ab52b7ed0640, 159814bbf8e4, fa751adb74a6, 4580ead0e4ee) and
timed them with the sign-off command's slack group alone, and the check then read that timing
(``SIGNOFF_TIMING=build/signoff_timing/NAME/timing/func``). The ECO layouts have no stage
databases, so the check does not apply to them.

What changed
------------

The check compared the stages with sign-off after removing the four request readys
(``coef_ready``, ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``) from sign-off's
endpoints, because their reset gates are placed by the stage after fill. It now compares every
endpoint that sign-off times on the finished layout. A miss that signoff/pending lists is
printed OPEN only while the figure that its row states (the optimism of a margin row, the
largest difference of a global-routing row) is the measured one to a tenth of a picosecond;
a row without a figure, with another figure, or of an item that is met fails.

The speed grade
---------------

On the same files, the check of release 1.6 and the check of 188c440 print for the grade's
setup side:

.. code-block:: text

   readys left out (21,240 setup endpoints)
   PASS grt setup slack: 500 worst endpoints, 0 beyond 25 ps, largest -19.7 ps at u_output_stage.res_data[38]$_DFFE_PP_/D, mean -4.5 ps
   PASS grt setup margin: 30 ps against an optimism of +8.0 ps over 500 endpoints (needs 10 ps), largest at u_output_stage.tail_busy$_SDFF_PP0_/D

   every endpoint (21,244 setup endpoints)
   OPEN grt setup slack: 500 worst endpoints, 1 beyond 25 ps, largest +34.0 ps at coef_ready, mean -4.4 ps (listed in signoff/pending as slack_grt_setup_kernite_rqt_8k_1200)
   OPEN place setup margin: 80 ps against an optimism of +129.7 ps over 500 endpoints (needs 130 ps), largest at u_tree_walker.depth_inter[0]$_DFFE_PP_/D (listed in signoff/pending as slack_margin_place_setup_kernite_rqt_8k_1200)
   OPEN cts setup margin: 30 ps against an optimism of +62.7 ps over 500 endpoints (needs 65 ps), largest at u_tree_walker.min_tb_log2[0]$_DFFE_PP_/D (listed in signoff/pending as slack_margin_cts_setup_kernite_rqt_8k_1200)
   OPEN grt setup margin: 30 ps against an optimism of +34.0 ps over 500 endpoints (needs 35 ps), largest at coef_ready (listed in signoff/pending as slack_margin_grt_setup_kernite_rqt_8k_1200)

The hold side is unchanged (global routing +9.4 ps largest difference, clock-tree and
global-routing hold optimism 13.0 and 9.4 ps against 15 ps). ``coef_ready`` is the 318th of
the 500 worst endpoints (the 500th has +48.3 ps). Global routing times
``u_input_stage.coef_ready`` straight to the port; sign-off times it through the AND2x4 gate
and the BUFx6f that the stage after fill adds, and from ``rst_n`` through the same gate. The
placement and clock-tree rows keep their figures over the same endpoints, since
``coef_ready``'s optimism there, 31.2 and 17.8 ps, is under both.

Setup optimism of the four readys, stage slack minus sign-off slack, with the sign-off slack
and rank among all setup endpoints:

.. list-table::
   :header-rows: 1
   :widths: 26 18 14 14 14 14

   * - Configuration, port
     - Sign-off slack (ps), rank
     - Placement
     - Clock tree
     - Global routing
     - In the 500 worst
   * - ``kernite_rqt_8k_1200`` ``coef_ready``
     - +43.8, 318
     - +31.2
     - +17.8
     - +34.0
     - yes
   * - ``kernite_rqt_8k_1200`` AXI readys
     - +248.7 to +250.0, 7,313 to 7,340
     - +378.2 to +422.4
     - +358.9 to +403.0
     - +359.6 to +403.1
     - no
   * - ``kernite_rqt`` ``coef_ready``
     - +160.6, 2,461
     - +38.5
     - +11.8
     - +13.6
     - no
   * - ``kernite_rqt_8k`` ``coef_ready``
     - +185.1, 2,701
     - +36.2
     - -5.1
     - +12.5
     - no
   * - ``kernite_rqt_8k_spares`` ``coef_ready``
     - +151.8, 2,049
     - +39.6
     - +2.8
     - +9.8
     - no
   * - ``kernite_rqt_8k_lp`` ``coef_ready``
     - +215.6, 3,599
     - +20.0
     - -19.9
     - -1.9
     - no

The AXI readys of the other four lie between +559.8 and +578.4 ps at sign-off, with optimism
of +366.6 to +447.5 ps at every stage. Their stage slack is that of the ready register to the
port in the 2 ns ``cfg_clk`` period; at sign-off the worst path comes from ``cfg_rst_n``
through the gate. No stage times these paths; if a constraint brought them among the 500
worst, the check would print their optimism against every stage's margin.

The other four configurations give the same verdicts as before, since no ready port is among
their 500 worst: every line PASS, except the low-power derivative's placement and clock-tree
margins, OPEN with their listed 138.4 and 62.7 ps.

Not closed
----------

The miss closes only if global routing times the gates, that is, if they enter each layout
before global routing, from synthesis. That redoes the eight layouts, ECO 1's placement on its
base and ECO 2's metal-only change on the spare base, and was not done; the two rows stay in
signoff/pending.

The check failing on bad inputs
-------------------------------

On the grade's timing of this run, each with signoff/pending restored after it:

.. code-block:: text

   sign-off setup slack lowered by 40 ps (tests/faults/slack_shift.py, fault slack_optimistic)
   FAIL grt setup slack: 500 worst endpoints, 496 beyond 25 ps, largest +74.0 ps at coef_ready, mean +35.6 ps; signoff/pending lists slack_grt_setup_kernite_rqt_8k_1200 with +34.0 ps, not the measured +74.0 ps
   FAIL grt setup margin: 30 ps against an optimism of +74.0 ps over 500 endpoints (needs 75 ps), largest at coef_ready; 130 endpoints meet it and fail sign-off, ...

   the global-routing row's figure raised by 1.0 ps (tests/faults/pending_figure.py, fault slack_listed_figure)
   FAIL grt setup slack: ... largest +34.0 ps at coef_ready, mean -4.4 ps; signoff/pending lists slack_grt_setup_kernite_rqt_8k_1200 with +35.0 ps, not the measured +34.0 ps

   the low-power derivative's clock-tree row raised by 1.0 ps
   FAIL cts setup margin: 60 ps against an optimism of +62.7 ps ...; signoff/pending lists slack_margin_cts_setup_kernite_rqt_8k_lp with +63.7 ps, not the measured +62.7 ps

   the figure removed from the global-routing row
   FAIL grt setup slack: ...; signoff/pending lists slack_grt_setup_kernite_rqt_8k_1200 without its figure

   a global-routing row for kernite_rqt_8k, whose comparison passes
   FAIL grt setup slack: 500 worst endpoints, 0 beyond 25 ps, largest -20.3 ps ...; met, but signoff/pending still lists slack_grt_setup_kernite_rqt_8k
