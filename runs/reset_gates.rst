Reset gates of the request readys
=================================

A request presented in the cycle in which its port's reset falls was taken at the edge that
first samples the reset low, and that edge also cleared the registers that held it, so a
write, a read or a west beat was never answered or was lost. The ready registers are cleared
by a synchronous reset only at that edge. Each ready is now its register ANDed with its port's
reset (eco/reset_gates.patch), in every configuration.

Bench
-----

The reset entry trials (``+reset_entry`` behind the ``reset_core`` run, from
eco/reset_gates_bench.patch) fail on the sources without the gates and pass with them. Run on
commit cdca2f9 in Verilator (``tb/run_bench.sh``) and in the four-state simulator
(``make bench-four-state``):

.. code-block:: text

   without the gates, every source (design.json shown)
   test=reset_core,reset_entry   0.080 s  BENCH FAIL: 20 checks failed in test=reset_core | FAIL edge 17270:
       s_axil_awready is 1 at edge 17271, edge 1 of 2 that sample cfg_rst_n low, with its valid high, so the request was taken
   with +entry_port=west
       FAIL edge 17285: coef_ready is 1 at edge 17286, edge 1 of 2 that sample rst_n low, with its valid high, so the request was taken

   with the gates, each of the eight descriptions
   bench: reset entry, 36 of 36 trials passed, 0 of 36 planned not counted
   bench: reset entry, res_valid high at the first edge with rst_n low in 8 of 8 trials with CTU 0 leaving
   12 passed, 0 failed

None of the 48 requests taken after a release was taken at the first edge after it, so that
case is allowed by the trials but not reached. The response channels are idle when
``cfg_rst_n`` falls, so the rule for ``s_axil_bvalid`` and ``s_axil_rvalid`` is checked only on
an idle channel.

Layout
------

The gates go into each configuration's filled layout in a stage of its own
(flow/reset_gates/layout.tcl), which locks every existing cell, places 12 cells (the four
gates, a BUFx6f in front of each ready port, a tap on each reset and two BUFx12f repeaters on
the ``rst_n`` path), routes the 14 nets that it changed and fills again. Every filled DEF is
the signed-off DEF of release 1.5. The first version took its repeaters from the repair
(three BUFx2 RVT cells at about 60 ps each), which gave 315 ps from ``rst_n`` to ``coef_ready``
on ``kernite_rqt`` and -76 ps of slack with ``rst_n`` at 200 ps. A BUFx12f tap at the pin with
BUFx12f repeaters 80 um apart, an AND2x4 LVT gate and a BUFx6f gave 143 ps, and BUFx16f cells
gave nothing more. At 1.2 GHz the 500 ps of ``coef_ready``, 30 ps of uncertainty and 36 ps of
derates on the two clock arrivals leave room for a budget of 100 ps on ``rst_n``.

A BUFx12f tap on the ``cfg_rst_n`` port net took the speed grade's sign-off setup from +2.8 ps
to -3.9 ps, at ``cfg_rst_n`` to ``u_config_regs.error_ctu[28]`` (14 endpoints, 28.5 ps in all).
A BUFx2 behind the port buffer gives +2.2 ps (``--only slack,electrical,clocks``, commit
1c43f36 with the working tree of cdca2f9).

Slack of the reset paths by the flow's extraction after the stage, at SS for setup and FF for
hold, ``rst_n`` at 100 ps:

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 12 12 12 14

   * - Configuration
     - Filled DEF
     - Final DEF
     - ``rst_n`` path (ps)
     - ``rst_n`` to ``coef_ready`` setup, hold (ps)
     - ``cfg_rst_n`` to readys setup, hold (ps)
     - DRC markers
   * - ``kernite_rqt``
     - ef383c3f19c1
     - 1203f25f1820
     - 147.3
     - +191.5, +48.8
     - +530.9, +46.7
     - 0
   * - ``kernite_rqt_8k``
     - 019b02468efe
     - ab52b7ed0640
     - 146.5
     - +191.3, +47.3
     - +541.4, +44.2
     - 0
   * - ``kernite_rqt_eco1``
     - 685b7fedfdb7
     - 534234a94250
     - 143.6
     - +195.2, +46.1
     - +531.3, +46.5
     - 0
   * - ``kernite_rqt_8k_eco1``
     - 9b5647e1263a
     - 840e1755b9d3
     - 145.6
     - +192.2, +46.6
     - +538.4, +44.8
     - 0
   * - ``kernite_rqt_8k_1200``
     - 0c8664806173
     - 159814bbf8e4
     - 150.1
     - +17.1, +46.5
     - +221.7, +37.9
     - 0
   * - ``kernite_rqt_8k_spares``
     - 4c3305e3b961
     - fa751adb74a6
     - 144.2
     - +190.6, +44.8
     - +545.0, +44.0
     - 0
   * - ``kernite_rqt_8k_eco2``
     - 9a9fd612e843
     - 6e9095c147e1
     - 145.3
     - +189.5, +45.6
     - +542.0, +45.1
     - 0
   * - ``kernite_rqt_8k_lp``
     - b3358fe607a3
     - 4580ead0e4ee
     - 145.6
     - +185.5, +43.9
     - +543.2, +41.2
     - 0

The spare base and ECO 2 got their 12 cells at the same places, so ECO 2 against the spare
base's final DEF keeps every cell and the base layers (sign-off ``frozen`` 10 of 10, and the
goals of 0 cells added, removed, moved or resized met), and ECO 1 against its base's filled DEF passes ``frozen`` 7 of 7 with its listed
cells. Sign-off ``equiv`` and ``rtl`` pass on both ECO 1 and ECO 2 against the gated sources.

The set-up's lists
------------------

The technology set-up now writes the clock-tree buffers that the tree stage reads (BUFx12f,
BUFx16f at the roots and BUFx4 in the ``cfg_clk`` delay chain, all LVT) and a hold list of every
RVT and LVT buffer off the don't-use list. All eight configurations rebuilt from synthesis with
it, commit 1c43f36, give their signed-off DEFs.
