Sign-off run signoff-10
=======================

One ``make signoff RECORD=1`` of commit c13c5e0 from a clean clone under /work, with an empty
build folder, built and signed off all eight configurations with the reset gates of the request
readys, at most three sign-off runs at a time, in 90 minutes, and ended with exit 0. Every
filled layout rebuilt to its DEF of release 1.5, and the reset gate stage then gave the final
DEFs below (run record Reset gates of the request readys). The record replaced the rows of all
eight configurations in runs/signoff.csv (commit ddda4bb).

.. code-block:: text

   SIGNOFF PASS kernite_rqt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS kernite_rqt_8k: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS kernite_rqt_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS kernite_rqt_8k_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS kernite_rqt_8k_1200: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS kernite_rqt_8k_spares: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS kernite_rqt_8k_eco2: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS kernite_rqt_8k_lp: 30 passed; not applicable: antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 10 12 14 22

   * - Configuration
     - Setup (ps)
     - Hold (ps)
     - Power (mW)
     - IR drop VDD, VSS
     - Final DEF SHA-256
     - Own checks
   * - ``kernite_rqt``
     - +44.0
     - +9.6
     - 92.49
     - 1.42%, 0.96%
     - 1203f25f1820
     - pass
   * - ``kernite_rqt_8k``
     - +67.0
     - +9.9
     - 103.90
     - 1.40%, 1.35%
     - ab52b7ed0640
     - pass
   * - ``kernite_rqt_eco1``
     - +43.0
     - +7.7
     - 92.57
     - 1.42%, 0.96%
     - 534234a94250
     - pass
   * - ``kernite_rqt_8k_eco1``
     - +58.5
     - +10.2
     - 103.98
     - 1.40%, 1.35%
     - 840e1755b9d3
     - pass
   * - ``kernite_rqt_8k_1200``
     - +2.2
     - +6.9
     - 126.36
     - 1.68%, 1.62%
     - 159814bbf8e4
     - pass, with its two listed margins OPEN
   * - ``kernite_rqt_8k_spares``
     - +76.4
     - +11.0
     - 104.22
     - 1.40%, 1.35%
     - fa751adb74a6
     - pass
   * - ``kernite_rqt_8k_eco2``
     - +10.4
     - +11.0
     - 104.22
     - 1.40%, 1.35%
     - 6e9095c147e1
     - pass
   * - ``kernite_rqt_8k_lp``
     - +67.6
     - +13.4
     - 89.79
     - 1.05%, 1.01%
     - 4580ead0e4ee
     - pass, with its two listed margins OPEN

Setup is at SS and hold at FF, both modes, with ``rst_n`` at 100 ps of the ``clk`` cycle, and
power is the workload's at TT on the SRAMs' typical views. Every configuration keeps 3,100
cycles per CTU (6,144 at two samples per cycle) and 23 cycles of 4x4 latency, and its die area.
Against signoff-9, setup fell on the four configurations whose worst path runs from
``cfg_rst_n`` into ``u_config_regs.error_ctu``, which the tap behind the ``cfg_rst_n`` port
buffer now also loads: ``kernite_rqt_eco1`` +44.0 to +43.0 ps, ``kernite_rqt_8k_eco1`` +58.9
to +58.5 ps, ``kernite_rqt_8k_eco2`` +11.1 to +10.4 ps and the speed grade +2.8 to +2.2 ps (at
``u_config_regs.error_ctu[28]``). Hold moved by at most 2.4 ps (``kernite_rqt_8k_eco2`` +8.6 to
+11.0 ps). Each configuration synthesizes 4 cells more (the gates), places 12 more, and its
cell area grows by 2 um2 and its power by 0.005 to 0.006 mW.

ECO 1 against its base's filled DEF passes ``frozen`` 7 of 7 with its listed cells, and ECO 2
against the spare base's final DEF passes 10 of 10 with 0 cells added, removed, moved or
resized (``goals`` 7 of 7). Every ``faults`` check passes (4 to 6 of 4 to 6), and ``rtl``
compares every configuration against its gated sources with 2,646 to 3,071 compare points on
20,000 random cycles, as before.

The own checks print the four listed margins OPEN, and nothing else fails:

.. code-block:: text

   OPEN place setup margin: 80 ps against an optimism of +129.7 ps over 500 endpoints (needs 130 ps), largest at u_tree_walker.depth_inter[0]$_DFFE_PP_/D (listed in signoff/pending as slack_margin_place_setup_kernite_rqt_8k_1200)
   OPEN cts setup margin: 30 ps against an optimism of +62.7 ps over 500 endpoints (needs 65 ps), largest at u_tree_walker.min_tb_log2[0]$_DFFE_PP_/D (listed in signoff/pending as slack_margin_cts_setup_kernite_rqt_8k_1200)
   OPEN place setup margin: 80 ps against an optimism of +138.4 ps over 500 endpoints (needs 140 ps), largest at u_output_stage.res_data[14]$_DFFE_PP_/D (listed in signoff/pending as slack_margin_place_setup_kernite_rqt_8k_lp)
   OPEN cts setup margin: 60 ps against an optimism of +62.7 ps over 500 endpoints (needs 65 ps), largest at u_row_engine.finished_zero[2][10]$_DFF_P_/D (listed in signoff/pending as slack_margin_cts_setup_kernite_rqt_8k_lp)

The speed grade's margins are now measured with the constraints of the finished layout, in which
``rst_n`` takes 100 ps, and leave out the four ready ports, whose paths from the resets only the
reset gate stage makes. Its placement optimism is 129.7 ps where signoff-9 gave 130.9 ps, and
its clock-tree optimism 62.7 ps where it gave 76.0 ps at ``u_config_regs.read_error_ctu[15]``
from ``rst_n``. The low-power derivative's figures are those of signoff-9.

``make check-views`` compares the timing models of each configuration with its block, now
including each reset's arc to its readys:

.. code-block:: text

   PASS slow through_late rst_n to coef_ready: model 123.3 ps, block 123.3 ps
   PASS slow through_late cfg_rst_n to s_axil_arready: model 146.7 ps, block 146.7 ps
   PASS slow through_late cfg_rst_n to s_axil_awready: model 147.5 ps, block 147.5 ps
   PASS slow through_late cfg_rst_n to s_axil_wready: model 147.8 ps, block 147.8 ps

(``kernite_rqt``.) The tables of the integration notes were written by this check from this run
(doc/ and doc/NAME/), and the low-power derivative's macro clock arrivals by ``make
macro-clocks`` in the same clone.

The sign-off command's mutants keep the survivors of signoff-9: on the low-power derivative they
are numbered 27 and 29 where they were 26 and 28, since the gated sources add mutant sites
before them, and the control survivors 92 and 101 or 102 (``u_input_stage.tu4_cover`` stuck at
0, ``u_coef_buffer.bank_read[0]`` stuck at 1) are those of the released configurations.
