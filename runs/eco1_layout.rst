ECO 1 layouts (eco1-a to eco1-c)
================================

ECO 1 adds ERROR_CTU at 0x1C (Kernite-RQT interface, Registers) to both released layouts. The
ECO stages read each base's saved routed database, copy the cones of the new and changed
registers from a synthesis of the patched RTL, remove what fed only the old read data and
response logic, place the new cells beside the existing ``config_regs`` cells with every base
cell locked, repair the new cells alone, and route the touched nets. Three builds decided the
flow as it stands. The figures below are those of eco1-c, the layouts of commit cfaf160, with
sign-off run whole on each (the ``record`` check aside, whose rows are written by the closing
sign-off) and the own checks of commit a0ba8dd.

Equivalence of the first ECO netlists (eco1-a)
----------------------------------------------

The first build synthesized the patched RTL on its own. The ECO netlist keeps the base's gates
everywhere outside the copied cones, while the synthesis it was compared with had chosen other
structures for the same operators, so the sign-off ``equiv`` check of ``kernite_rqt_eco1``
ended in an error with 214 registers undecided, and the project's own proof against the
patched RTL ran out of its 30 minutes with 7 points open. Synthesis now writes the choice it
made for each operator, and an ECO's synthesis builds its operators as its base's run did (146
of 146 for release 1.0's ECO, 134 of 136 for the derivative's). The bases' netlists and DEFs
are unchanged by this (DEF SHA-256 ef383c3f19c1 and 019b02468efe, as in signoff-5).

With that synthesis (eco1-b) ``equiv`` passed in 65 s and 161 s. The own proof still ran out of
its budget, now with 362 points open, because it was given the base's synthesis stages beside
the ECO's own as hints, and the checker takes only one set of intermediate netlists, so it used
neither. With the ECO's own stages alone, ``make check-equivalence`` proves each finished ECO
netlist equal to the patched RTL at its configuration's samples per cycle in about a minute.

Setup of the capture cone (eco1-b)
----------------------------------

The base's choices built the capture enable of ``error_ctu`` as a chain of seven gates from the
W1C write decode. On release 1.0's layout the path from ``cfg_rst_n`` through that decode to
``u_config_regs.error_ctu[9]`` missed setup by 77.2 ps at SS after the edit. The repair of the
new cells sized 47 of them and reached +36.0 ps, but the repair was taken back whole, because
it cost hold slack, and the new read flops were already 4.4 ps under hold at FF. The routed
layout then missed by 85.0 ps::

    edit: setup -77.2 ps, hold -4.5 ps before repair (base 37.0 ps, 10.4 ps)
    setup         WNS -85.0 ps, TNS -1305.9 ps (slow)

The edit stage now repairs hold first, then setup, then hold again (eco1-c). The same edit then
ends at +37.0 ps setup and +8.1 ps hold on the placement's estimate, and the layout is routed
with no marker. The derivative's cone missed by 58.4 ps before repair and was closed in both
builds.

Results (eco1-c)
----------------

.. list-table::
   :header-rows: 1
   :widths: 34 17 17 16 16

   * - Figure
     - ``kernite_rqt``
     - ``kernite_rqt_eco1``
     - ``kernite_rqt_8k``
     - ``kernite_rqt_8k_eco1``
   * - Setup at SS, sign-off
     - +44.0 ps
     - +44.0 ps
     - +67.0 ps
     - +58.9 ps
   * - Hold at FF, sign-off
     - +9.6 ps
     - +7.7 ps
     - +10.1 ps
     - +10.3 ps
   * - Setup, hold after the edit (estimate)
     - +37.0, +10.4 ps
     - +37.0, +8.1 ps
     - +56.9, +13.4 ps
     - +56.9, +12.4 ps
   * - Cells added (flops, cone gates, hold buffers, fan-out buffers)
     -
     - 370 (64, 268, 34, 4)
     -
     - 345 (64, 264, 13, 4)
   * - Cells removed, resized, moved
     -
     - 126, 0, 0
     -
     - 124, 0, 0
   * - Nets touched by the edit, rerouted by sign-off's count
     -
     - 641, 807
     -
     - 608, 764
   * - Wire length, sign-off
     - 351,996 um
     - 354,317 um
     - 410,733 um
     - 413,254 um
   * - Placed cells, cell area
     - 62,785, 9,314 um2
     - 63,029, 9,354 um2
     - 70,975, 10,652 um2
     - 71,196, 10,690 um2
   * - Power on the workload at TT
     - 92.5 mW
     - 92.6 mW
     - 103.9 mW
     - 104.0 mW
   * - Static drop, VDD and VSS
     - 1.42%, 0.96%
     - 1.42%, 0.96%
     - 1.40%, 1.35%
     - 1.40%, 1.35%
   * - Scan chains 0 to 14, chain 15
     - 617 to 618, 214
     - 617 to 649 (chain 2), 246
     - 652 to 653, 214
     - 652 to 684 (chain 3), 246

The base columns are those of signoff-5. Every sign-off check of both ECO configurations passes,
``frozen`` and ``goals`` among them, and so does every own check that applies (floorplan with
chain clocks and balance, reset, scan through the finished netlist, SLVT, RC, equivalence and
views). The stage-slack comparison does not apply, because an ECO layout has no placement,
clock tree or global-route database of its own to compare.

Lines of the frozen check of ``kernite_rqt_eco1`` (the derivative's read the same with 124)::

    PASS  frozen       7 of 7 items passed, 263 s
            note: placement: frozen.except allows 126 changes
            note: clock_tree: frozen.except allows 64 changes
    ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes,
    placement 0 changes, clock_tree 0 changes, listed: 0 frozen.except names that match no change
    cells_added 370, cells_removed 126, cells_resized 0, cells_moved 0, nets_rerouted 807

The new flops sit on the leaves that clocked ``error`` and ``read_ctu_count`` before, with no
clock cell added or moved (fan-out before and after):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Leaf
     - ``kernite_rqt_eco1``
     - ``kernite_rqt_8k_eco1``
   * - ``clk`` leaf of ``error``
     - 45 to 77 (``clknet_leaf_38_clk``)
     - 51 to 83 (``clknet_leaf_30_clk``)
   * - ``cfg_clk`` leaves of ``read_ctu_count``
     - 42 to 53, 41 to 53, 43 to 52
     - 34 to 51, 47 to 51, 44 to 50, 45 to 50

Notes
-----

The legalizer moved new cells by up to 9.1 um (8.4 um on the derivative) from their first
places, because the sites beside ``config_regs`` are taken. On release 1.0's layout hold at FF
fell from +9.6 to +7.7 ps. The worst hold path is now the crossing from
``u_config_regs.tu_count[27]`` to ``read_tu_count[27]``, whose capture flop hangs on
``clknet_leaf_1_cfg_clk``, one of the leaves that took new read flops (43 to 52 sinks), so its
clock arrives later. The derivative's worst setup path is
now the new capture cone from ``cfg_rst_n`` (+58.9 ps at SS). The DRC deck ran on the sign-off
command's sample of windows (56 of 276 and 58 of 288), as for the bases.
