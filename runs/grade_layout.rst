Layout of the speed grade at 1.2 GHz
====================================

``kernite_rqt_8k_1200`` is laid out from the netlist synthesized at 1,000 ps
(runs/grade_synthesis.rst) with every layout stage and sign-off at 833 ps. This record holds
each layout that decided something, in order, with the stage figures from the flow's own
reports (setup WNS and TNS at SS, hold at FF; the clock tree and later stages with propagated
clocks) and, where one was run, the sign-off command's figures. All runs are at 4 threads.

Layouts
-------

P2, C2 and C3 ran on the working tree of commit e39df11 before the flow changes that they led
to were committed in 6427849; their stage reports are not kept, and the figures below are the
ones read from them at the time. Every later layout is rebuilt by ``make
CONFIG=kernite_rqt_8k_1200 final`` at the commit named (B and L1 to L3 again in this record's
session, each to the same figures).

.. list-table::
   :header-rows: 1
   :widths: 7 11 32 10 10 10 10 10

   * - Run
     - Commit
     - Change
     - Tree WNS / TNS (ps)
     - GRT WNS (ps)
     - Routed WNS / hold (ps)
     - SLVT
     - Result
   * - P2
     - e39df11, working tree
     - SLVT by a counted swap at placement only, clock gates as synthesized (20)
     - -61.8
     - -
     - -
     - -
     - stopped after the tree: the enables of the clock gates miss
   * - C2
     - e39df11, working tree
     - each clock gate moved to the centre of its registers
     - -31.8
     - -
     - -
     - -
     - stopped after the tree
   * - C3
     - e39df11, working tree
     - each clock gate split into copies of at most 64 registers at their centre (92)
     - -32.0
     - -
     - -
     - -
     - stopped after the tree: 107 endpoints fail, 60 of them ``u_column_engine.out_data``,
       32 ``u_config_regs.error_ctu``, 6 in the row engine and 9 clock-gate enables
   * - L1
     - 6427849
     - SLVT budgets by stage (16%, 20%, 22%); the 32 ``error_ctu`` registers clocked two
       BUFx4 late; pins from the bands
     - -9.5 / -89.0
     - +15.7 / 0
     - +12.3 / +12.9
     - 21.4%
     - met; not pin-compatible (295 of 328 signal pins elsewhere, runs/grade_pins.rst)
   * - L2
     - cab9142
     - every pin from the derivative's signed-off DEF, by table, fixed
     - -21.6 / -193.4
     - -5.3 / -7.8
     - -5.5 / +6.2
     - 21.5%
     - missed by 5.5 ps after routing; the supply pins differ from the derivative's
   * - L3
     - bd2e24b
     - the derivative's band edges, so the macros and supply straps stay where the
       derivative has them
     - -9.6 / -18.9
     - +11.0 / 0
     - +8.0 / +13.3
     - 21.8%
     - met; sign-off below; ``make check-rc`` fails on the clock wires' resistance
   * - B
     - bd2e24b, variant
     - L3 without the gate split and the late registers (``flow(gate_registers)`` 0,
       ``flow(late_registers)`` empty), for the skew before and after
     - -35.8 / -316.0
     - -
     - -20.0 / +14.4
     - -
     - the gates' enables and the ``error_ctu`` cone miss
   * - L4
     - 92292b7, working tree
     - the grade's own RC table, the mean of the fits of B, L2 and L3; synthesis again
       (it reads the table): 63,792 cells, 53.27% at the floorplan
     - +5.6 / 0
     - +13.4 / 0
     - +10.3 / +13.4
     - 18.8%
     - met; ``make check-rc`` fails on M6 (-5.7%), and the late clocks still break sign-off's
       port skew, as on L3
   * - L5
     - 5cc6baf
     - the mean of the fits of B, L2, L3 and L4; no late ``error_ctu`` clocks; synthesis
       64,025 cells, 53.29% at the floorplan
     - -16.0 / -135.5
     - -1.1 / -3.6
     - -2.5 / -13.5 (sign-off +2.8 / +6.9)
     - 18.9%
     - closing layout: sign-off timing passes (slack, electrical, clocks), and every own
       check but the placement and tree margins of ``make check-slack`` (below)
   * - L6
     - 5cc6baf, working tree
     - L5 with the margins that L5's optimism asks for: 140 ps at placement, 85 ps at the tree
     - -16.5 / -692.7
     - +1.7 / 0
     - -5.2 / +13.2 (sign-off -3.5 / +12.4)
     - 17.1% at global routing
     - fails sign-off setup at ``error_ctu`` from ``cfg_rst_n``; 2,607 more cells than L5;
       dropped
   * - L7
     - 1f1bbfb with runs/patches/grade_L7.patch
     - L5 with each clock gate's clock pin timed 80 ps ahead at placement
       (``flow(gate_clock_lead)``), and hold repaired ahead of setup at the tree and global
       routing (``flow(hold_first)``)
     - -12.7 / -311.1
     - -9.5 / -129.0
     - -
     - 17.4% at global routing
     - not routed: global routing 8.4 ps worse than L5; placement and tree margins still
       missed (below)
   * - L8
     - 1f1bbfb with runs/patches/grade_L8.patch
     - L5 with the same gate lead, and hold repaired at placement under ideal clocks ahead of
       its setup repair (``flow(place_hold)``)
     - -19.0 / -529.0
     - -13.0 / -255.4
     - -
     - 18.4% at global routing
     - not routed: global routing 11.9 ps worse than L5; placement and tree margins still
       missed (below)

What each change fixed
----------------------

Clock gates (P2 to C3). The placer sees no clock net, so it put each of the engines' 20 clock
gates beside its enable logic, often a band away from its registers, and the tree below a gate
of up to 829 registers was deep. After the tree, the gates' clock pins saw the clock at 56 to
164 ps while their registers saw it at about 218 ps, and the enable paths from ``rst_n``, which
end at the gates, lost the difference: P2's worst path, -61.8 ps, ended at a gate's enable.
Moving each gate to its registers' centre (C2) halved that. Splitting each gate into copies
of at most 64 registers, each at its group's centre, put the gates' clocks at 132 to 145 ps
(C3). The copies take the original's clock, enable and test enable nets, so the function is
unchanged; the project's proof folds them back before it compares (scripts/merge_gate_copies.py,
which checks that each copy's inputs trace to the original's nets, with two fault cases).

SLVT (L1). The repair's own SLVT step had no count. The flow now bars SLVT from the repair and
takes it only in a counted swap on the cells of the paths under the stage's margin, the worst
paths' cells first, up to 16% of the cells at placement, 20% at the tree and 22% at global
routing (flow/common.tcl, ``swap_slvt_on_cones``). The swap ends the stage's setup repair,
because a repair after it, barred from SLVT, sized about half of the swapped cells back.

The ``error_ctu`` capture cone (L1, L5). The 32 capture registers of ECO 1 take ``cfg_rst_n``,
a ``cfg_clk`` input, through 12 levels of the netlist synthesized at 1,000 ps, and keep
333 ps inside the block. In C3, 32 of the 107 failing endpoints were these registers. From L1
to L4 their leaf nets got two BUFx4 each after the tree (three leaves), so their clock arrived
67 ps later at SS. The full sign-off of L3 then failed its ``clocks`` check: these registers
take a port, so their clock must arrive within 41.65 ps (5% of the period) of the clock's mean,
and ``u_config_regs.error_ctu[1]`` arrived 67.2 ps after it at SS (51.8 ps at TT, 42.6 ps at
FF, 32 of 1,888 port registers over). The late clock had also cost hold: the hold repair put
three buffers (57 ps at SS) on the same D inputs, so it bought about 10 ps. L5 drops the late
buffers. Repair and the SLVT swap then close the cone to +2.8 ps at sign-off, with every cell
on it already SLVT; the swap at global routing found nothing more to swap (four rounds, the
last with no cell). The capture clock of these registers still arrives 36 ps before the
``cfg_clk`` mean that the port budget counts from (183.1 against about 219 ps at SS), which
the tree's estimate did not show (224.1 ps after the tree, by ``make clock-skew``).

Pins (L2, L3). runs/grade_pins.rst. With the pins fixed and the bands still sized from the
grade's own areas, the transpose band and its macros moved 0.4 um east, which shortened one
M9 strap of each net by 31 nm, so VDD and VSS differed from the derivative's and ``make
check-pins`` failed on them. L3 keeps the derivative's band edges (``flow(band_edges)``); the
macros are then at the derivative's places, and all 330 pins, supplies included, match. L2's
miss of 5.5 ps after routing and L3's +8.0 ps come from the same flow on floorplans 0.4 um
apart; the difference was not traced further than that.

RC table (L4, L5). ``make check-rc`` on L3 passes every layer with the derivative's table
(worst M6, +4.7%), but reads the clock wires' resistance 5.4% above the extraction, against
5%. The grade's table is the mean of the separate fits of its own layouts with the
derivative's pins, as the flow notes' procedure asks. The mean of B, L2 and L3 (L4) read L4's
M6 capacitance 5.7% low, so the table in use is the mean of B, L2, L3 and L4, and L5 is within
1.2% on every layer and 1.7% on the clock wires. L1 was fitted too and left out, because its
pins follow the band rule that the grade no longer uses; its M6 capacitance, 0.1427 fF/um, is
the highest of the five (``make CONFIG=kernite_rqt_8k_1200 rc-study``):

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12 12

   * - C (fF/um)
     - L1
     - B
     - L2
     - L3
     - L4
     - mean of B to L4
     - spread
   * - M2
     - 0.1920
     - 0.1910
     - 0.1969
     - 0.1921
     - 0.1923
     - 0.1931
     - 3.1%
   * - M3
     - 0.1745
     - 0.1791
     - 0.1738
     - 0.1772
     - 0.1784
     - 0.1771
     - 3.0%
   * - M4
     - 0.1626
     - 0.1540
     - 0.1562
     - 0.1521
     - 0.1543
     - 0.1541
     - 2.6%
   * - M5
     - 0.1696
     - 0.1714
     - 0.1736
     - 0.1705
     - 0.1736
     - 0.1723
     - 1.8%
   * - M6
     - 0.1427
     - 0.1340
     - 0.1288
     - 0.1287
     - 0.1383
     - 0.1324
     - 7.3%
   * - M7
     - 0.1802
     - 0.1760
     - 0.1766
     - 0.1791
     - 0.1741
     - 0.1764
     - 2.8%

The resistance of each layer is the same in every fit to 0.01%. The spread is over B to L4.

Clock skew before and after
---------------------------

``make CONFIG=kernite_rqt_8k_1200 clock-skew SKEW_STAGE=cts`` on B (before), L3 and the closing
layout L5 (after), after the tree with propagated clocks at SS, from reports/clock_skew_cts.txt:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - B, gates as synthesized
     - L3, gates split, late ``error_ctu``
     - L5, gates split
   * - ``clk`` insertion at the registers, min / mean / max (ps)
     - 215.7 / 223.2 / 245.7
     - 206.7 / 218.6 / 290.0 (the max is a late ``error_ctu`` register)
     - 216.6 / 222.4 / 241.9
   * - ``cfg_clk`` insertion, min / mean / max (ps)
     - 217.8 / 218.3 / 218.8
     - 217.9 / 218.5 / 219.1
     - 221.3 / 222.0 / 223.2
   * - gated registers' mean arrival minus the ungated ones' (ps)
     - +1.3
     - +1.3
     - +2.2
   * - clock gates' own clock pins (ps)
     - 67.5 to 166.3 (20 gates)
     - 123.6 to 145.0 (92 gates)
     - 107.7 to 163.3 (92 gates)
   * - worst 100 setup paths: launch minus capture, mean (ps)
     - 15.0
     - 10.0
     - 24.8
   * - of them, paths from a register: count, mean of magnitudes, largest (ps)
     - 47, 4.5, 9.8
     - 83, 3.3, 6.6
     - 0
   * - of them, paths from a port: count, mean of magnitudes, largest (ps)
     - 53, 30.4, 155.7
     - 17, 78.3, 95.4
     - 100, 26.7, 114.7

The tree builder balances the registers under gates against the ungated ones in every layout
(1.3 to 2.2 ps apart on average), with or without the split. What the gated branches lost was
at the gates themselves: a gate's enable is checked against the gate's own clock pin, which
comes before its branch. In B the gates' clocks arrive 60 to 159 ps before their registers'
mean, and the worst path after the tree ends at a gate's enable from ``rst_n`` (-35.8 ps,
122.9 ps of skew). With the split the gates sit in their groups and their clocks arrive 60 to
114 ps before their registers' (L5), the gate and the one or two buffers below it. In L5 the 100 worst
paths after the tree all start at a port (``rst_n``, ``cfg_rst_n``), where the port budget
counts from the clock's mean arrival; the paths between registers have 20 ps or more of slack
and are not among them. Both trees' insertion delays are within 0.4 ps of each other (222.4
against 222.0 ps at SS by the tree's estimate). After routing the sign-off command reads the
``clk`` registers that take a port at a mean of about 197 ps and ``cfg_clk``'s at about 219 ps
(the clocks check, L3), so the estimate is about 25 ps slow on ``clk``'s deeper tree and right
on ``cfg_clk``'s.

SLVT by unit
------------

The swap's last step, at global routing of L5 (reports/slvt_grt.txt): setup WNS -1.1 ps before
and after the swap, SLVT from 13,505 to 13,783 of 72,180 cells (19.10%), under the budget of 22%
because no cell of the failing cones was left to swap. ``make check-slvt``: 16.00% of the
placed cells and 18.92% of the finished layout's (13,782 of 72,856).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Unit
     - Cells
     - SLVT
     - Share
   * - ``u_column_engine``
     - 18,824
     - 4,714
     - 25.04%
   * - ``u_row_engine``
     - 19,233
     - 4,579
     - 23.81%
   * - top level (port buffers, repair and tree cells)
     - 13,735
     - 2,207
     - 16.07%
   * - ``u_coef_buffer``
     - 4,050
     - 648
     - 16.00%
   * - ``u_transpose_buffer``
     - 5,534
     - 729
     - 13.17%
   * - ``u_post_process``
     - 3,790
     - 422
     - 11.13%
   * - ``u_tree_walker``
     - 1,597
     - 143
     - 8.95%
   * - ``u_output_stage``
     - 1,869
     - 140
     - 7.49%
   * - ``u_cross_component``
     - 1,963
     - 135
     - 6.88%
   * - ``u_config_regs``
     - 988
     - 66
     - 6.68%
   * - ``u_input_stage``
     - 597
     - 0
     - 0.00%

Timing at sign-off
------------------

L3's whole sign-off (``signoff run signoff/kernite_rqt_8k_1200.toml -j 4``, before its record
rows existed) passed 28 checks and failed three: ``clocks`` (the late ``error_ctu`` clocks,
above), ``faults`` (the SLVT fault planted 30% on top of the grade's own 16% and read 41.2%;
the fault builder now plants up to 30% in all) and ``record`` (no rows yet). Its setup slack
was +13.1 ps and hold +13.1 ps, IR drop and DRC passed, and power read 125.7 mW at TT.

L5's timing-only sign-off (``--only slack,electrical,clocks``) and its whole sign-off in
signoff-7 (runs/signoff_7.rst), the same layout: setup +2.8 ps at SS and hold +6.9 ps at FF in
both modes, and the clocks check passes 16 of 16 (port skew 8.9 ps on ``clk`` and 1.2 ps on
``cfg_clk`` at SS, against 41.65 and 83.3 ps). The worst hold path runs from ``coef_kind[2]`` into
``u_input_stage.capture_kind[2]``. The worst setup slack of each unit and kind of path, as
``scripts/slack_by_unit.py`` prints it from signoff-7's functional timing at SS (paths from the
resets apart):

.. code-block:: text

   worst setup slack by unit, 21244 endpoints of build/signoff/kernite_rqt_8k_1200/timing/func/SS/sta.tsv
   unit                 paths              worst (ps)  under 50 ps  worst path
   u_config_regs        from cfg_rst_n            2.8           32  cfg_rst_n -> u_config_regs.error_ctu[28]$_SDFFE_PP0P_/D
   u_config_regs        from rst_n                5.5           52  rst_n -> u_config_regs.read_error[0]$_SDFF_PP0_/D
   u_tree_walker        from cfg_rst_n           11.4           11  cfg_rst_n -> u_tree_walker.depth_inter[0]$_DFFE_PP_/D
   u_column_engine      from rst_n               11.6           57  rst_n -> u_column_engine.u_odd_gate.u_cell_5/ENA
   u_row_engine         from rst_n               16.1           68  rst_n -> u_row_engine.u_finished_gate.u_cell_14/ENA
   u_row_engine         other paths              23.5          201  u_row_engine.even_weight[0][3][3]$_DFF_P_/QN -> u_row_engine.finished_zero[3][17]$_DFF_P_/D
   u_output_stage       other paths              24.8           29  res_ready -> u_output_stage.res_data[35]$_DFFE_PP_/D
   u_column_engine      other paths              29.5          268  u_column_engine.odd_weight[1][11][2]$_DFF_P_/QN -> u_column_engine.odd_bank[11][23]$_DFF_P_/D
   u_coef_buffer        from rst_n               46.2            5  rst_n -> u_coef_buffer.fifo[1][72]$_DFFE_PP_/D
   u_transpose_buffer   from rst_n               52.8            0  rst_n -> u_transpose_buffer.fifo[2][45]$_DFFE_PP_/D
   u_post_process       other paths              54.0            0  u_post_process.row_carry[1]$_DFFE_PP_/QN -> u_post_process.post_data[62]$_DFFE_PP_/D
   u_tree_walker        other paths              73.3            0  u_tree_walker.node_depth[1]$_DFFE_PP_/QN -> u_tree_walker.leaf_chroma_y_lower[11]$_DFFE_PP_/D
   u_cross_component    other paths              76.7            0  u_post_process.scaled_desc[6]$_DFFE_PP_/QN -> u_cross_component.cross_carry[3]$_SDFF_PP0_/D
   u_input_stage        from rst_n               77.0            0  rst_n -> u_input_stage.capture_valid$_SDFF_PP0_/D
   u_transpose_buffer   other paths              78.5            0  u_transpose_buffer.pass_quad[0]$_SDFFE_PP0P_/QN -> u_transpose_buffer.write_log2_size[1]$_DFF_P_/D
   top                  other paths              79.3            0  u_input_stage.coef_ready$_SDFF_PP0_/QN -> coef_ready
   u_output_stage       from rst_n               83.0            0  rst_n -> u_output_stage.tu_done$_SDFF_PP0_/D
   u_coef_buffer        other paths              90.6            0  u_coef_buffer.current_bank$_SDFFE_PP0P_/QN -> u_coef_buffer.read_stage1[17]$_DFFE_PP_/D
   u_tree_walker        from rst_n               93.0            0  rst_n -> u_tree_walker.state[2]$_SDFFE_PP0P_/D
   u_input_stage        other paths             107.7            0  u_input_stage.capture_kind[2]$_DFFE_PP_/QN -> u_input_stage.tu_desc[22]$_DFFE_PP_/D
   u_config_regs        other paths             109.5            0  scan_in[1] -> u_config_regs.phase_seen$_DFF_P_/SI
   u_post_process       from rst_n              111.0            0  rst_n -> u_post_process.post_valid$_SDFF_PP0_/D
   u_cross_component    from rst_n              116.9            0  rst_n -> u_cross_component.luma_bank$_SDFF_PP1_/D

The grade's cones to close were the engines', the clock gates' enables and the ``error_ctu``
capture cone. All meet: the engines' paths between registers by 23.5 ps (row) and 29.5 ps
(column), the gates' enables from ``rst_n`` by 11.6 ps, and the capture cone by 2.8 ps, the
block's worst path.

Margins and correlation
-----------------------

``make check-slack`` on L5 against its sign-off timing (the 500 worst endpoints of sign-off in
the functional mode):

.. list-table::
   :header-rows: 1
   :widths: 26 14 18 42

   * - Stage and side
     - Margin
     - Optimism on L5
     - Largest at
   * - placement, setup
     - 80 ps
     - +130.9 ps, open
     - ``u_column_engine.u_odd_gate.u_cell_5/ENA`` (142.6 ps at placement, 11.6 ps at sign-off)
   * - clock tree, setup
     - 30 ps
     - +76.0 ps, open
     - ``u_config_regs.read_error_ctu[15]`` from ``rst_n`` (90.4 ps after the tree, 14.5 ps at
       sign-off)
   * - global routing, setup
     - 30 ps
     - +8.3 ps
     -
   * - clock tree, hold
     - 15 ps
     - +13.0 ps
     -
   * - global routing, hold
     - 15 ps
     - +9.4 ps
     -

Global-route slack lies within 18.2 ps of sign-off at the 500 worst endpoints (mean -3.3 ps,
largest at ``u_output_stage.res_data[38]``), and hold within 9.4 ps (mean +1.4 ps). Of the 500
worst endpoints whose placement slack is more than 30 ps above sign-off's, 33 are clock-gate
enables of the engines, 48 are in ``u_config_regs``, 11 in ``u_tree_walker`` and 10 in
``u_output_stage``. The clock gates' enables lose the time between the gate's clock pin and its
registers, 62 to 114 ps, which placement's ideal clocks do not see. The configuration
registers' read paths from ``rst_n`` still have 90 ps after the tree and lose most of it by
sign-off. After routing the ``clk`` registers read about 25 ps earlier than the tree's estimate
put them, and ``cfg_clk``'s do not, which takes time from ``clk`` to ``cfg_clk`` hold and gives
the global-route stage's hold repair more to do on these crossings; that was read from the
trees' figures and the stage reports, not traced endpoint by endpoint.

L6 took the margins that L5 asked for (140 and 85 ps). Placement then missed by 73.9 ps before
its SLVT swap, the tree stage ended at -16.5 ps with 692.7 ps of TNS and hold at 11.2 ps, the
repair sized 2,607 more cells, and sign-off setup fell to -3.5 ps at ``error_ctu`` from
``cfg_rst_n``. It was dropped, and the placement and tree margins stay open
(signoff/pending). The two ways then left, to give placement the gates' clock latency and to
look again at the tree's estimate, were taken up in L7 and L8 (below); tracing L5's paths there
showed that the tree's optimism comes from global routing's hold buffers, not from the tree's
estimate of its deep ``clk`` branches.

Later attempts at the placement and tree margins (L7, L8)
---------------------------------------------------------

L7 and L8 were each run from L5's synthesis and floorplan (``make CONFIG=kernite_rqt_8k_1200
grt`` with the patch applied to commit 1f1bbfb) and judged at global routing; neither was
routed, because each ended global routing further from closure than L5. Their optimism is
read against global routing, not sign-off: ``flow/stage_slack.tcl`` wrote each stage's endpoint
slack, and ``scripts/stage_optimism.py`` compares the placement and tree stages with the 500
worst endpoints of global routing. On L5 that reading gives 132.7 ps at placement and 79.0 ps
at the tree, against 130.9 and 76.0 ps by ``make check-slack`` against sign-off.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Figure
     - L5
     - L7
     - L8
   * - placement optimism, largest (ps)
     - 132.7, ``u_tree_walker.depth_inter[0]`` from ``cfg_rst_n``
     - 137.1, ``u_config_regs.read_error_ctu[7]`` from ``rst_n``
     - 158.6, ``u_config_regs.read_ctu_count[31]`` from ``rst_n``
   * - endpoints over the 80 ps placement margin
     - 75: ``u_config_regs`` 45, clock-gate enables 18, ``u_tree_walker`` 8,
       ``u_output_stage`` 4
     - 54: ``u_config_regs`` 51, one each in three other units, no clock-gate enable
     - 56: ``u_config_regs`` 43, ``u_tree_walker`` 8, ``u_output_stage`` 5
   * - clock-gate enables among the 500: placement optimism (ps)
     - 23, 63.5 to 129.8
     - 63, 15.5 to 63.9
     - 34, 2.4 to 41.6
   * - tree optimism, largest (ps)
     - 79.0, ``u_config_regs.read_error_ctu[3]``
     - 91.9, ``u_config_regs.read_error_ctu[13]``
     - 59.0, ``u_tree_walker.bit_depth_chroma[3]``
   * - endpoints over the 30 ps tree margin
     - 60
     - 85
     - 30
   * - hold buffers of the main hold repair, tree / global routing
     - 1,865 / 676
     - 1,792 / 500 and 30
     - 1,806 / 606 (and 143 at placement)

The gate lead does what it was for: with the gates' clock pins timed 80 ps ahead, no clock-gate
enable is left over the placement margin (largest 63.9 ps in L7, 41.6 ps in L8, against 129.8 ps
in L5). The rest of the placement optimism is at the port paths into ``cfg_clk`` registers
(``rst_n`` to ``u_config_regs.read_*``) and from ``cfg_rst_n`` into ``clk`` registers
(``u_tree_walker``), and it is hold buffers. On L5, ``rst_n`` to
``u_config_regs.read_error_ctu[15]`` has 142.3 ps at placement, 90.4 ps after the tree, where
one hold buffer (34.2 ps at SS) already sits between its last gate and D and the port budget's
reference register is clocked 30.6 ps after the capture register, and 11.5 ps after global
routing, whose hold repair added a buffer on the ``rst_n`` trunk (50.7 ps), a second one before
D (30.2 ps) and sized the first up (45.4 ps): hold from ``error_ctu`` (``clk``) into
``read_error_ctu`` (``cfg_clk``, 28 ps of crossing hold uncertainty) and from ``rst_n`` itself,
whose hold budget is 0. On L8, ``read_ctu_count[31]`` from ``rst_n`` carries five hold buffers
after global routing (183 ps at SS), against none at placement. ``cfg_rst_n`` to
``u_tree_walker.depth_inter[0]`` on L5: 140.7 ps at placement, 50.8 ps after the tree with two
hold buffers (73 ps), 7.9 ps after global routing with two more.

Hold ahead of setup (L7) gave the tree's and global routing's setup repair the hold buffers to
see, but the few-cell repair and the SLVT budget could not win the time back on these paths:
the tree ended at -12.7 ps with 311.1 ps of TNS and global routing at -9.5 ps (L5: -1.1 ps),
while global routing's hold repair still added 530 buffers, so the tree's optimism grew to
91.9 ps. Hold at placement under ideal clocks (L8) put 143 buffers in at placement, but the
tree's skew, which decides most of the hold that these paths need, is not there yet: the tree
stage still added 1,806, placement's optimism on ``u_config_regs`` rose to 158.6 ps, and global
routing ended at -13.0 ps. Neither way was kept. What is left is to time placement with the
skew that the port and crossing paths will see (the port budgets' reference against each
capture register), and to put hold delay on the branch that only the hold path uses (in
``read_error_ctu``, the ``error_ctu`` input of the gate before D) rather than on the D input
that the ``rst_n`` setup path shares; both need a new layout and a new record run.

