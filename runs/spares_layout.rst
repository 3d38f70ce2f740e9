Spare base layout (spares-1)
============================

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

The base keeps the derivative's margins (placement 80 ps, global routing 30 ps, hold 15 ps),
its RC table and its stage checks. The flow's own figures, setup at SS and hold at FF:

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Stage
     - WNS (ps)
     - Hold (ps)
     - Cells
     - Area (um2)
   * - place, scan stitched
     - +97.6
     - (ideal clocks)
     - 68,854
     - 10,493
   * - cts
     - +65.1
     - +15.0
     - 71,474
     - 10,753
   * - grt
     - +51.5
     - +15.0
     - 72,522
     - 10,845
   * - route, final
     - +57.2
     - +12.0
     - 72,522
     - 10,845

Global routing ends with 3 tracks of overflow, which detailed routing clears, and the router
reports no marker on the finished layout.
