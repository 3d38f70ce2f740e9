ECO 2 layout (eco2-1 to eco2-4)
===============================

ECO 2 adds ERROR bit 3 (Kernite-RQT interface, Registers) to the production base
``kernite_rqt_8k_spares`` on the metal masks alone, as ``kernite_rqt_8k_eco2``. The flow in
flow/eco2/ reads the base's finished, signed-off database, binds the change to the base's
spare cells and routes the changed nets. This record covers four choices of spares: two on
the base's first layout spares-1, the second of them signed off, and two on its final layout
spares-3 (runs/spares_layout.rst), all on the working tree of the commit that holds this
record, with 4 threads.

What changed
------------

The patched sources were synthesized as the base was, with the base's operator choices, and
that netlist is the reference. flow/eco2/patch.py simulates it and the base's finished netlist
on 16,384 shared random states, then confirms every function with the SMT solver::

    patch: 3 new registers, 33 changed, 0 of the base missing in the patched netlist
    patch: patch_3 net u_config_regs._0331_ for 32 registers: 5 inputs, 32 rows seen, ...
    patch: patch_4 net u_config_regs._0836_ for 1 registers: 4 inputs, 12 rows seen, ...

The three new registers (``error_set[3]`` in the walker, ``error[3]`` and ``read_error[3]`` in
the configuration registers) take spare flip-flops. The 32 ERROR_CTU registers change through
one base net, ``u_config_regs._0331_``, the AND of the inverted set bits that feeds the capture
enable, whose one load moves to a new function of five nets: the old net, the new
``error_set[3]`` and ``error[3]``, the ERROR write decode and ``w_data[3]``. No ``error_ctu``
cone is copied. ``s_axil_rdata[3]`` changes through ``u_config_regs._0836_``, its read
multiplexer, with ``read_error[3]`` and the read decode added. A first version of the script
that judged the functions on random states alone left the W1C clear out of ``error[3]``,
because the write decode is true in about one state in 16,000, so every function is now
proved by the solver before it is mapped.

Choices of spares
-----------------

Each gate is bound to a free spare of its master near the places of the nets it connects, and
each new register to a spare flip-flop of its clock.

.. list-table::
   :header-rows: 1
   :widths: 10 10 44 18 18

   * - Choice
     - Base
     - Mapping and binding
     - Setup (ps)
     - Hold (ps)
   * - eco2-1
     - spares-1
     - mapped for area (17 gates), each gate on the nearest spare
     - -51.8 before routing
     - +10.4 before routing
   * - eco2-2
     - spares-1
     - mapped by the base's routed timing (16 gates), each gate on the nearest spare
     - +16.2 before routing, +22.3 at sign-off
     - +10.4 before routing, +12.5 at sign-off
   * - eco2-3
     - spares-3
     - as eco2-2
     - -8.2 before, -2.0 after routing
     - +2.7 before, +4.5 after routing
   * - eco2-4
     - spares-3
     - as eco2-2, gates bound in order of the slack of the net they replace, the loads of that
       net counted three times, nets of more than 8 loads left out of the places, and two spare
       buffers before ``read_error[3]`` for hold
     - +8.5 before, +10.1 after routing
     - +11.4 before, +11.8 after routing

Before routing the figures use the placement's wire estimate, after routing the flow's own
extraction. The unchanged bases give +47.5 ps (spares-1) and +62.4 ps (spares-3) of setup on the
estimate. The worst path of eco2-1 ran from ``cfg_rst_n`` through the write decode into the
ERROR_CTU capture::

      41.04  828.98 ^ u_config_regs._1067_/Y (AND5x2_ASAP7_75t_L)
      39.52  868.50 ^ spare_01_and2x2_0/Y (AND2x2_ASAP7_75t_R)
      40.22  908.72 ^ spare_06_or2x2_0/Y (OR2x2_ASAP7_75t_R)
      24.48  933.20 v spare_06_invx1_1/Y (INVx1_ASAP7_75t_R)
      40.77  973.98 v spare_01_or2x2_0/Y (OR2x2_ASAP7_75t_R)
      ...
             -51.81   slack (VIOLATED)

flow/eco2/timing.tcl now writes the base's routed arrival time of each input net and the
required time of each replaced net as constraints for the mapping, which puts the late decode
one OAI22 from the enable (eco2-2). On spares-3 the same mapping missed by 2.0 ps (eco2-3): the
capture enable's OAI22 had gone to the spare 10 um north, because the OAI22 of ``error[3]``'s
own function had taken the nearest one first, and the reset tree's nets, whose drivers sit by
the ``rst_n`` pin, drew the new registers east. eco2-4 binds the gates of the tightest
replaced net first and places them by that net's loads, and the check of hold before routing
found ``read_error[3]`` 4.3 ps short at FF, a crossing from ``rst_n`` through one NOR2, so two
spare buffers went before its D. eco2-4 is the ECO's layout.

Edit of eco2-4
--------------

21 spares were used: 3 flip-flops, 8 INVx1, 3 AND2x2, 2 OAI22x1, 2 AO32x1, 2 BUFx2 and 1 NOR2x1,
all in the clusters over the configuration registers and the walker (x = 35 to 76 um, y = 8 to
38 um). build/flow_8k_eco2/reports/eco_edit.txt lists each with its place and the 41 nets
changed. The used flip-flops keep their places on the chains and their clock leaves
(``spare_04`` and ``spare_15`` on ``clk``, ``spare_03`` on ``cfg_clk``). Only the changed nets
were routed, on M1 to M7, with no router marker and no antenna violation, and no cell was
added, removed, moved or resized (72,522 placed cells before and after, taps and fill not
counted).

The first equivalence check of eco2-2 ended without an answer after 21 minutes, because the
checker pairs registers by name and the three used spares keep their spare names in the
layout. The check's copy of the netlist now names each used spare after the register it
holds (build/flow_8k_eco2/eco_registers.txt), and the checker proved eco2-2 and eco2-4 equal to
the ECO 2 RTL in about 30 s each.

Sign-off of eco2-2 (``make CONFIG=kernite_rqt_8k_eco2 signoff-config``) passed every check but
``record``, which had no rows yet, among them ``frozen`` (10 of 10: ports, pins, pin order,
outline, placement, base layers, clock tree, and the M8, V8 and M9 layers against the base's
signed-off DEF), ``equiv`` and the seven goals, with 0 cells added, removed, moved and resized
and 38 nets rerouted. Its own checks passed: floorplan (53.40% with the spares), reset, scan
shift through all 16 chains of the finished netlist, SLVT (0%), RC, views, pins and
equivalence. eco2-4 is signed off in the record run.

Masks
-----

``make CONFIG=kernite_rqt_8k_eco2 mask-layers`` compares the GDS files of spares-3 and eco2-4: no
standard cell or macro was added, moved or removed, and these layers differ:

.. code-block:: text

   layer      gds          base      eco    added  removed  mask
   M1         19/0       257443   257461       95       77  changed
   M2         20/0       923236   923337      432      331  changed
   V1         21/0       256603   256621       95       77  changed
   V2         25/0       342592   342646      143       89  changed
   M3         30/0       722174   722357      380      197  changed
   V3         35/0       124522   124589       96       29  changed
   M4         40/0       282874   283059      248       63  changed
   V4         45/0        66569    66619       59        9  changed
   M5         50/0       192710   192885      204       29  changed
   V5         55/0        45404    45443       45        6  changed
   M6         60/0       134817   134904       97       10  changed
   V6         65/0        42667    42685       18        0  changed
   M7         70/0        77635    77662       27        0  changed
   V7         75/0        24416    24416        0        0  same
   M8         80/0        75539    75539        0        0  same
   V8         85/0        26621    26621        0        0  same
   M9         90/0        26747    26747        0        0  same

Counts are the top cell's own shapes and the vias placed in it, per layer. The layers inside
the cells (active, gate, V0 and the cells' own M1) are unchanged, since every cell keeps its
master and place.
