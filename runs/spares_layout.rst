Spare base layout (spares-1 to spares-3)
========================================

``kernite_rqt_8k_spares`` is the derivative's production base: the patched sources of ECO 1 at
four samples per cycle, synthesized at 1,000 ps and laid out from the floorplan with spare
cells, so that a later change can be made on the metal masks alone. The outline, the band edges
and every pin are the derivative's, the pins read from its signed-off DEF through the speed
grade's pin table. This record covers layout spares-1, made by ``make
CONFIG=kernite_rqt_8k_spares final`` with 4 threads.

Spare mix
---------

Each cluster holds one scan flip-flop, one tie cell and eight gates. The gates are taken from
the masters that ECO 1's edit added on the derivative (its edit report, 345 cells), where the
edit of a control register used them most.

.. list-table::
   :header-rows: 1
   :widths: 28 8 10 54

   * - Master
     - Count
     - Area (um2)
     - Reason
   * - SDFHx1_ASAP7_75t_R
     - 1
     - 0.365
     - the register of every control change; the scan twin, so a used spare keeps its chain
   * - TIELOx1_ASAP7_75t_R
     - 1
     - 0.044
     - holds the gates' inputs and the flip-flop's D
   * - INVx1_ASAP7_75t_R
     - 2
     - 0.087
     - the most used master of ECO 1 (77 cells), also the polarity fix for the flip-flop's QN
   * - BUFx2_ASAP7_75t_R
     - 1
     - 0.073
     - used 15 times in ECO 1; a spare buffer is the only timing fix a metal-only change has
   * - NOR2x1_ASAP7_75t_R
     - 1
     - 0.087
     - used 33 times in ECO 1; with the inverters, any function
   * - AND2x2_ASAP7_75t_R
     - 1
     - 0.087
     - enables and decodes
   * - OR2x2_ASAP7_75t_R
     - 1
     - 0.087
     - the OR of set bits and clears
   * - OAI22x1_ASAP7_75t_R
     - 1
     - 0.146
     - used 26 times in ECO 1, the hold multiplexer of a register with enable
   * - AO32x1_ASAP7_75t_R
     - 1
     - 0.117
     - used 39 times in ECO 1, a multiplexer leg with a three-input condition

A cluster takes 1.094 um2.

Count and area
--------------

The count is set from this configuration's own synthesis. The floorplan check's bound is 53.5%
of the core (25,558 um2), which leaves 9,928.3 um2 for standard cells beside the macros'
3,745 um2. The synthesized netlist takes 9,834.6 um2 at scan-twin size, so 93.7 um2 is free.
Placement keeps 10 um2 of it for the repair, which leaves room for at most 76 clusters. The
grid gives 62, which take 67.8 um2::

    spares: cells 9834.6 um2, bound 9928.3 um2, 83.7 um2 free after a margin of 10.0, 1.094 um2 a cluster, at most 76 clusters
    spares: 62 clusters (8 cfg_clk), 67.8 um2, 17 of 62 grid points in control areas

The floorplan check now reads the spare cells from the placed design and counts them as if
they had been there from the floorplan::

    PASS utilization at floorplan: 53.40% (9835 um2 cells, 67.8 um2 of 620 spare cells, 3745 um2 macros, core 25558 um2) against at most 53% plus 0.5

Its bad case places every spare gate six times more, and the check fails::

    floorplan_bad: the spares over the bound fails the check, as it must: FAIL utilization at floorplan: 54.46% (9835 um2 cells, 339.0 um2 of 3968 spare cells, 3745 um2 macros, core 25558 um2) against at most 53% plus 0.5

Places
------

Clusters are placed after global placement (flow/spares.tcl). A grid of 20 um pitch covers the
standard-cell area, with no point within 3 um of a macro or the core edge. A second grid at
half the pitch adds a point wherever the walker, the configuration registers and the input and
output stages hold more than 35% of the cells around it, so control logic has spares at about
10 um. The 17 control points lie over the configuration registers (y = 8 um, x = 36 to 76 um),
over the walker (x = 46 to 66 um, y = 18 to 28 um), beside the input stage on the west edge and
beside the output stage on the east edge. The engines' bands have only the 20 um grid. Detailed
placement then legalizes each cluster in the rows at its point. build/flow_8k_spares/spares.txt
lists every cluster with its point, clock and cells.

Clocks, scan and ties
---------------------

The flip-flop's D and every gate input take the cluster's tie cell, and the gates' outputs are
open. The flip-flops of the 8 clusters within 20 um of the configuration registers' centre
clock from ``cfg_clk``, the other 54 from ``clk``. Each joins its clock's net before the tree
is built, so the tree makes it a sink of a leaf without a gate above it. A query of the
finished layout walks each spare flip-flop's clock from its leaf to the port: every one of the
62 reaches ``clk`` or ``cfg_clk`` through buffers alone, on 41 different leaves of 4 to 60
sinks.

The spare flip-flops take ``scan_en`` and are stitched into the chains by clock, the
``cfg_clk`` ones on chain 15::

    scan_stitch: 9873 clk flops, 254 cfg_clk flops
    scan_stitch: chain lengths 658 658 658 658 659 658 658 658 658 659 658 658 658 658 659 254

Every spare is dont_touch. The database also bars connecting a pin of a dont_touch cell, so
the scan stitch and the clock tree lift it on the spare flip-flops while they connect them and
set it again before their repairs. The repair leaves the 62 tie nets alone, as its warning
says (RSZ-9918).

Timing
------

The base keeps the derivative's margins (placement 80 ps, clock tree and global routing 30 ps,
hold 15 ps), its RC table and its stage checks. Sign-off timing of spares-1 passed with +75.3 ps
of setup, but ``make check-slack`` failed three items against that timing:

.. code-block:: text

   FAIL grt setup slack: 500 worst endpoints, 3 beyond 25 ps, largest -27.2 ps at u_row_engine.u_two_gate.u_cell/ENA, mean -8.2 ps
   FAIL place setup margin: 80 ps against an optimism of +245.8 ps over 500 endpoints (needs 250 ps), largest at u_row_engine.u_odd_gate.u_cell/ENA
   FAIL cts setup margin: 30 ps against an optimism of +56.4 ps over 500 endpoints (needs 60 ps), largest at u_post_process.post_data[15]$_DFFE_PP_/D

The first two came from the row engine's three large clock gates. Placement times their enables
under ideal clocks, and after the tree each gate's clock pin saw the clock up to 250 ps ahead
of its registers. spares-2 splits every clock gate into copies of at most 64 registers beside
them, as the speed grade does (20 gates became copies), which passed both. The third came from
the global-route stage's slew repair, which put one BUFx2 on a net of 66 loads in the
post-process unit. The buffer cost 60 to 80 ps on paths that still had more slack than the
setup repair's margin, so the repair let them be, while the tree stage had timed them without
it. spares-3 lets that repair take only buffers of four or more drive. The stage checks on the
sign-off timing of each layout:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Check
     - spares-1
     - spares-2
     - spares-3
   * - global route against sign-off (within 25 ps)
     - -27.2 ps, 3 beyond
     - -22.5 ps
     - -23.3 ps
   * - placement optimism (margin 80 ps)
     - +245.8 ps
     - +54.3 ps
     - +33.4 ps
   * - tree optimism (margin 30 ps)
     - +56.4 ps
     - +38.5 ps
     - +12.7 ps
   * - global-route optimism (margin 30 ps)
     - +5.5 ps
     - +9.6 ps
     - +9.9 ps
   * - sign-off setup at SS, hold at FF
     - +75.3, +12.5 ps
     - not kept
     - +76.4, +11.0 ps

Figures of spares-3 by the flow's own timing, setup at SS and hold at FF:

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Stage
     - WNS (ps)
     - Hold (ps)
     - Cells
     - Area (um2)
   * - place, scan stitched
     - +98.2
     - (ideal clocks)
     - 69,219
     - 10,524
   * - cts
     - +65.8
     - +15.0
     - 71,235
     - 10,734
   * - grt
     - +65.8
     - +15.0
     - 71,699
     - 10,777
   * - route, final
     - +67.2
     - +11.8
     - 71,699
     - 10,777

Global routing ends with 6 tracks of overflow, which detailed routing clears, and the router
reports no marker on the finished layout. The spare clusters, the chains and the floorplan
figures above are the same in all three layouts.

Control cones
-------------

A metal-only change has the slack of the paths it joins. The sign-off slack at SS of spares-3
(``make signoff-timing``) on the control cones that such a change reaches:

.. list-table::
   :header-rows: 1
   :widths: 44 18 38

   * - Cone (endpoints)
     - Setup (ps)
     - Worst start
   * - ERROR_CTU capture enable (``error_ctu``)
     - +82.1
     - ``cfg_rst_n``, through the write decode
   * - walker's error flags (``error_set``)
     - +194.5
     - ``rst_n``
   * - ERROR flags (``error``), with the W1C clear
     - +200.5
     - ``cfg_rst_n``, through the write decode
   * - ERROR's read copy (``read_error``)
     - +236.7
     - ``rst_n``
   * - ERROR_CTU's read copy (``read_error_ctu``)
     - +228.9
     - ``rst_n``
   * - writable registers (``tools``, ``sequence_fields_q``)
     - +1,098.6
     - ``cfg_rst_n``, through the write decode

Sign-off
--------

``make CONFIG=kernite_rqt_8k_spares signoff-config`` on spares-1 passed every check of the
sign-off command but ``record``, which had no rows for the configuration yet, among them
``frozen`` against the derivative's signed-off DEF (ports, pins, pin order, outline) and
``equiv``. spares-3 was judged by ``signoff-timing`` and the stage checks above; its whole
sign-off is in the record run.

RC table
--------

In the record run signoff-8, ``make check-rc`` failed on spares-3: the derivative's table reads
the clock wires' resistance 7.1% above the extraction (0.02223 against 0.02075 kohm/um), while
every layer passes. The split clock gates changed the clock wires. The mean of the fits of
spares-1 to spares-3 (``make rc-study``) reads spares-3 within 1.6% on every layer. Layout
spares-4 with that table passes ``check-rc`` (clock wires -0.5%), but the table also changes
synthesis (64 spare clusters, 9,825 um2 of cells), and its stage checks fail: the global routes
lie up to 27.8 ps from sign-off at 17 endpoints, and hold optimism is 17.5 ps at the tree and
16.2 ps at global routing against 15 ps. spares-3 stays the base and the item was left open in
signoff/pending.

The second attempt, spares-5 (commit 4ce46aa), changes only what failed. Every layer and the
signal wires pass with the derivative's table, so the base keeps it and takes only the clock
wires' resistance from spares-3's own extraction: ``make rc-clock-table`` writes
``flow/layer_rc_fitted_8k_spares.tcl``, the derivative's values with the clock wires at 0.02075
kohm/um in place of 0.02223. Synthesis runs with ideal clocks, and the clock wires' estimate is
read only between the tree and global routing, where it changed no choice of the repair: the
layout rebuilds to the same DEF (SHA-256 beginning 4c3305e3b961) and its record rows stand. On
that layout:

.. code-block:: text

   PASS wire signal: R 0.02174 against 0.02179 (-0.2%), C 0.16934 against 0.16979 (-0.3%)
   PASS wire clock: R 0.02075 against 0.02075 (-0.0%), C 0.14594 against 0.14358 (+1.6%)

Layers M2 to M7 read as with the derivative's table (M2 capacitance -4.5% the largest). The
resistance is fitted on the same layout that the check then reads, so the clock wires' 0.0% says
only that the value is in use; the next base with another tree should take it from the mean of
several layouts, as the flow notes say for the layers. Both RC rows have left signoff/pending;
the release run's own checks read the table on both new layouts.

Fault case of the gate-copy merge
---------------------------------

In signoff-8 the fault case of ``make check-equivalence`` that gives a gate copy the other
polarity stopped before it ran: it takes a copy whose enable an inverter drives, and no copy of
spares-3 has one. The case now adds an inverter between a copy's enable net and its ENA pin when
the netlist has none, so that it can be built from any netlist with copies; on the speed grade
it still takes the inverter in place. ``make CONFIG=kernite_rqt_8k_spares check-equivalence`` on
spares-3, rebuilt to the same DEF (SHA-256 beginning 4c3305e3b961), proves the netlist
EQUIVALENT and then sees all three cases refused by the merge:

.. code-block:: text

   merge_gates_bad: the enable from another gate's net fails the merge, as it must: FAIL merge: \u_column_engine.g_stage_four.u_stage_gate.u_cell_1/ENA (\u_column_engine._20911_) against \u_column_engine.g_stage_four.u_stage_gate.u_cell/ENA (net4794): the two differ for some value of the 97 start nets
   merge_gates_bad: the enable through an added inverter fails the merge, as it must: FAIL merge: \u_row_engine.u_zero_low_gate.u_cell_1/ENA (merge_gates_bad_inverted) against \u_row_engine.u_zero_low_gate.u_cell/ENA (\u_row_engine.u_zero_low_gate._01_): the two differ for some value of the 10 start nets
   merge_gates_bad: the missing solver fails the merge, as it must: FAIL merge: the solver no-such-solver did not run to its end: [Errno 2] No such file or directory: 'no-such-solver'
