Release 1.0
===========

The release run is ``make signoff RELEASE=1`` on commit ed168ac, in a fresh clone with an
empty build folder. It rebuilds the layout and the hand-off views, times the layout once
for the release-only fault test, runs the sign-off command with its release bars, and then
the own checks. It took 39 minutes on 4 layout threads and ``-j 4``, and ended with exit
code 0. The layout is the one that signoff-4 judged (its DEF is byte for byte the same), so
the figures equal those of runs/signoff_4.rst and the record check compares them with
runs/signoff.csv.

.. code-block:: text

   PASS  faults       6 of 6 items passed, 44 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_ctu_cycles=6144 bench_tu4_latency_cycles=23 synth_cells=56849 die_area_um2=24965
            core_area_um2=23536 cell_area_um2=9314 wire_length_um=3.52e+05 power_mw=92.486 period_ns=1
            setup_slack_ns=0.043953 hold_slack_ns=0.009619 timed_endpoints=40020 exceptions=2
   SIGNOFF PASS kernite_rqt: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The six fault tests each failed their check on the planted fault, the two release-only
ones included:

.. code-block:: text

   slvt_share          'make check-slvt' exited with 2 and printed '30.00% against 25%'
   reset_bvalid        'make check-reset' exited with 2 and printed 'FAIL rtl'
   scan_inputs_swapped 'make check-scan' exited with 2 and printed 'FAIL placed chain 3'
   rc_table_off        'make check-rc' exited with 2 and printed 'FAIL M4'
   views_late_model    'make check-views' exited with 2 and printed 'FAIL fast late coef_ready'
   slack_optimistic    'make check-slack' exited with 2 and printed 'FAIL grt setup margin'

Own checks on the same build:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Check
     - Result
   * - ``check-floorplan``
     - 14 of 14 pass, the die at the fixed outline and supplies on M1, M2, M8 and M9 only;
       both bad inputs fail it
   * - ``check-reset``
     - control outputs known after reset on the RTL, the synthesized and the final netlist
   * - ``check-scan``
     - all 16 chains shift on the placed and the final netlist
   * - ``check-slvt``
     - 0 SLVT cells, placed and final
   * - ``check-rc``
     - every layer within 3.8% (M6), both wire kinds within 0.9%
   * - ``check-slack``
     - every stage margin covers its optimism, placement 50 ps against 41.5 ps; global-route
       slack within 25 ps of sign-off at all 500 worst endpoints
   * - ``check-views``
     - 59 of 59 items pass, the largest difference between a timing model and the block
       0.55 ps

Hand-off views
--------------

``make views`` built the hand-off folder ``build/flow/views/`` in the same run:

.. list-table::
   :header-rows: 1
   :widths: 44 20 36

   * - File
     - Size (bytes)
     - Content
   * - ``kernite_rqt.gds``
     - 119,821,740
     - layout, SRAM cells empty
   * - ``kernite_rqt.lef``
     - 56,372
     - abstract
   * - ``kernite_rqt.v``
     - 12,544,030
     - routed netlist, scan stitched
   * - ``kernite_rqt_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - 893,937, 903,194, 934,496
     - timing models at SS, TT and FF
   * - ``kernite_rqt_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - 66,840,606, 66,840,585, 66,840,649
     - parasitics
   * - ``kernite_rqt_func.sdc``, ``kernite_rqt_shift.sdc``
     - 149,464, 149,496
     - constraints of each mode, budgets as numbers
   * - ``tech/``
     - 
     - technology set-up: libraries, don't-use list, clock-tree and hold buffers, fillers,
       tap cell, RC table

None of the views is committed. The limits of what was checked are those listed in
runs/signoff_4.rst.
