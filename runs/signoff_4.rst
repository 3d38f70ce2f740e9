Closing sign-off
================

The whole sign-off of commit 8a8244a, run by ``make signoff RECORD=1`` in a fresh clone
with an empty build folder, ends in SIGNOFF PASS, and every own check passes on the same
layout. It took 32 minutes on 4 layout threads and ``-j 4``.

.. code-block:: text

   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       4 of 4 items passed, 43 s
   figures: bench_ctu_cycles=6144 bench_tu4_latency_cycles=23 synth_cells=56849 die_area_um2=24965
            core_area_um2=23536 cell_area_um2=9314 wire_length_um=3.52e+05 power_mw=92.486 period_ns=1
            setup_slack_ns=0.043953 hold_slack_ns=0.009619 timed_endpoints=40020 exceptions=2
   SIGNOFF PASS kernite_rqt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Since signoff-2 the layout changed in four ways, each with its own record: the ``cfg_clk``
tree is balanced to ``clk`` by a delay chain at its root (clock_balance.rst), the supply
runs on M8 and M9 alone with the register files fed by via stacks (supply_grid.rst), the
outline is fixed in the floorplan settings, and the RC table was refitted for the new
grid (rc_fit.rst). The locked limits now hold 6,400 cycles per CTU at two samples per
cycle and the frozen outline's area, and signoff/pending is empty.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - signoff-2 (4ac0c8a)
     - signoff-4 (8a8244a)
   * - verdict
     - SIGNOFF OPEN, throughput goal open
     - SIGNOFF PASS
   * - setup slack, SS
     - +39.0 ps
     - +44.0 ps
   * - hold slack, FF
     - +5.5 ps
     - +9.6 ps
   * - static drop, VDD / VSS
     - 1.36% / 1.55%
     - 1.42% / 0.96%
   * - supply straps
     - M5, M6 (register files), M8, M9
     - M8, M9
   * - mean latency at SS, ``clk`` / ``cfg_clk``
     - 213 / 83 ps
     - 213 / 218 ps
   * - placement setup optimism (margin 50 ps)
     - 139.8 ps, FAIL
     - 41.5 ps, PASS
   * - worst RC error, M2 to M7 (limit 5%)
     - 2.6%
     - 3.8% (M6)
   * - standard-cell area
     - 9,351 um2
     - 9,314 um2
   * - wire length
     - 347,106 um
     - 351,996 um
   * - power on the workload, TT
     - 92.4 mW
     - 92.5 mW
   * - synthesized cells
     - 57,502
     - 56,849

The synthesized count moved because synthesis reads the refitted RC table.

Own checks
----------

``make signoff`` runs them after the sign-off command, on the same build:

.. code-block:: text

   PASSED: 0 check(s) failed, 0 open                       (check-floorplan, 14 items)
   PASS supply layers: rails and mesh on ['M1', 'M2', 'M8', 'M9']
   PASS rtl / synth_netlist / final_netlist: control outputs known after reset  (check-reset)
   PASS placed chain 0..15, final chain 0..15                                   (check-scan)
   PASS build/flow/final/kernite_rqt.def: 0 SLVT of 62785 standard cells, 0.00% against 25%
   PASS M6   9.0%  0.01188  0.01188    +0.0%   0.12264  0.12753    -3.8%       (check-rc, worst)
   PASS grt setup slack: 500 worst endpoints, 0 beyond 25 ps, largest -22.7 ps, mean -11.2 ps
   PASS place setup margin: 50 ps against an optimism of +41.5 ps over 500 endpoints (needs 45 ps)
   PASS cts hold margin: 10 ps against an optimism of +8.1 ps over 500 endpoints (needs 10 ps)
   PASS grt hold margin: 10 ps against an optimism of +8.9 ps over 500 endpoints (needs 10 ps)
   PASS views                                                                   (check-views, 59 items)

Runs before it
--------------

signoff-3 ran the same way on commit 72a4fba (balanced trees, the register files' M5 and
M6 grids) and failed one check only. Its new fault test of the views found no views in
the clean clone, because ``make signoff`` did not yet build them:

.. code-block:: text

   ERROR faults       3 of 4 items passed, 21 s
           error views_late_model: the command fails without the fault: make[1]: *** [Makefile:168: check-views] Error 1

``make signoff`` now builds the views first, and the fault lists the mode constraints
among its inputs. A first attempt at the closing run with both ``RECORD=1`` and
``RELEASE=1`` stopped at once (``SIGNOFF ERROR: CI and releases compare figures with the
record; write it in a run of your own``), so the record and the release are separate runs.
That attempt's own checks also showed the first layout of the new grid failing
``make check-rc`` (M6 +6.8%), which led to the refit.

Not checked or estimated
------------------------

- The DRC deck ran on 56 of the die's 276 windows, as the sign-off command samples them,
  and 50,468 markers in 17 rules that stock blocks break were not judged.
- The kit has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no
  device was extracted. The kit has no antenna rules.
- The RTL comparison is not a full proof: 2,646 of 29,467 compare points rest on 20,000
  random cycles in 64 runs.
- Paths, power and drop that involve the SRAMs rest on their typical-only views and are
  estimates.
- The two release-only fault tests (``rc_table_off``, ``slack_optimistic``) run only in a
  release run.
