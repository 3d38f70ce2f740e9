Runs
====

One row per run that decided something. WNS and TNS are setup at SS, hold is the worst
hold slack at FF (ideal clocks before the clock tree), overflow is global-route overflow,
DRC counts router markers (and the deck's markers for sign-off runs), and area is the
standard-cell area without taps or macros.

.. list-table::
   :header-rows: 1
   :widths: 14 9 7 14 9 6 8 7 10 9 30

   * - Run
     - Commit
     - Lanes
     - Stage reached
     - WNS (ps)
     - TNS
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - place-1
     - 43814b1
     - 4
     - scan stitched
     - +77.0
     - 0
     - 0.0
     -
     -
     - 10,252
     - first whole netlist placed, 67,600 cells (engine before its reduction)
   * - size-4
     - 002519e
     - 4
     - scan stitched
     - +86.1
     - 0
     - 0.0
     -
     -
     - 10,299
     - first_synthesis.rst
   * - size-2
     - 002519e
     - 2
     - scan stitched
     - +60.8
     - 0
     - +0.1
     -
     -
     - 9,144
     - first_synthesis.rst: 2 chosen
   * - signoff-1
     - 002519e
     - 4
     - sign-off
     - +32.9
     - 0
     - +7.9
     - 0
     - 0 / 3,960
     - 10,558
     - signoff_1.rst: IR, M7 width, clock slew, unread inputs
   * - route-2
     - 3f2392e
     - 2
     - final
     - +31.6
     - 0
     - +10.6
     - 0
     - 0
     - 9,431
     - stage figures below; IR 2.11% on VDD and one M8.S.5 marker in a partial sign-off
   * - signoff-2
     - 4ac0c8a
     - 2
     - sign-off
     - +39.0
     - 0
     - +5.5
     - 0
     - 0 / 0
     - 9,351
     - closure.rst: SIGNOFF OPEN, only the throughput goal open; IR 1.36% and 1.55%
   * - balance-1
     - daee456
     - 2
     - timing sign-off
     - +39.4
     - 0
     - +5.5
     - 0
     - 0
     - 9,347
     - clock_balance.rst: ``cfg_clk`` tree balanced to ``clk``, placement optimism 140 to 29 ps
   * - grid-1
     - 4fe4fee
     - 2
     - partial sign-off
     - +39.3
     - 0
     - +4.7
     - 0
     - 0 / 0
     -
     - supply_grid.rst: M9 at 2.7 um, IR 0.99%, set aside for M9.S.8 spacing
   * - signoff-3
     - 72a4fba
     - 2
     - sign-off
     - +39.4
     - 0
     - +5.5
     - 0
     - 0 / 0
     - 9,347
     - signoff_4.rst: SIGNOFF FAIL, the views fault found no views
   * - refit L1 to L4
     - ceb000a to 8a8244a
     - 2
     - final
     - +28.2 to +37.8
     - 0
     - +5.3 to +9.7
     - 0
     - 0
     -
     - rc_fit.rst: M6 +6.8% on L1, table refitted over three layouts (flow's own timing)
   * - signoff-4
     - 8a8244a
     - 2
     - sign-off
     - +44.0
     - 0
     - +9.6
     - 0
     - 0 / 0
     - 9,314
     - signoff_4.rst: SIGNOFF PASS, every own check passes
   * - release-1.0
     - ed168ac
     - 2
     - release sign-off
     - +44.0
     - 0
     - +9.6
     - 0
     - 0 / 0
     - 9,314
     - release_1.0.rst: SIGNOFF PASS with the release bars, six fault tests, views built

Stages of route-2 (commit 3f2392e), setup at SS and hold at FF with the tree built:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Stage
     - WNS (ps)
     - Hold (ps)
     - Cells
     - Area (um2)
   * - place
     - +61.1
     - +0.1
     - 61,105
     - 9,145
   * - cts
     - +30.5
     - +10.0
     - 62,751
     - 9,331
   * - grt
     - +25.5
     - +10.1
     -
     -
   * - route, final
     - +31.6
     - +10.6
     - 64,029
     - 9,431

Not every layout appears here: the flow reaches GDS in about 2.5 minutes, and the layouts
of the grid and RC experiments in closure.rst are summarized there.
