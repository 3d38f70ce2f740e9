Clock tree balance
==================

``clk`` and ``cfg_clk`` come from one source and are timed together, but the tree builder
balances each clock on its own. ``clk`` drives 9,271 register clock pins through six
levels, ``cfg_clk`` 214 through two, so at the slow corner ``cfg_clk`` reached its
registers 130 ps before ``clk`` reached its own. The crossings from ``cfg_clk`` into
``clk`` then failed hold by up to 70 ps before repair, and hold repair strung buffers onto
their D inputs. At ``u_config_regs.error[0]`` to ``error[2]`` the D input is shared with
the ``rst_n`` path, which lost about 140 ps of setup slack after the tree. The placement
stage could not foresee that, and the slack correlation failed:

.. code-block:: text

   FAIL place setup margin: 50 ps against an optimism of +139.8 ps over 500 endpoints (needs 140 ps)

Fix
---

The clock tree stage now measures the latency at the registers of both clocks once the
trees stand, and inserts a chain of buffers (BUFx4 in LVT, the tree's own family, so that
it follows the tree over corners) between the ``cfg_clk`` port and its tree, one at a
time, until the mean late latency of ``cfg_clk`` at the slow corner is within half a
buffer's delay of that of ``clk``. Five buffers of about 27 ps each were needed. The stage
writes the figures to reports/cts_latency.txt:

.. code-block:: text

   latency at the registers after the trees, ps
     clock      SS min     mean      max     FF min     mean      max   registers
     clk         207.1    213.1    232.1      100.4    107.3    118.7   9271
     cfg_clk      82.2     82.8     83.2       41.4     41.9     42.3   214
     cfg_clk to clk: 30 hold misses before repair, worst -70.0 ps
     clk to cfg_clk: 0 hold misses before repair, worst 0.0 ps
   cfg_clk delay chain: 5 buffers of BUFx4_ASAP7_75t_L
   latency at the registers after the delay chain, ps
     clock      SS min     mean      max     FF min     mean      max   registers
     clk         207.1    213.1    232.1      100.4    107.3    118.7   9271
     cfg_clk     217.2    217.7    218.2      110.7    111.1    111.6   214
     cfg_clk to clk: 1 hold misses before repair, worst -0.8 ps
     clk to cfg_clk: 0 hold misses before repair, worst 0.0 ps

SS is late latency at the slow corner and FF early latency at the fast corner, both from
the placement estimate after the tree. The means differ by 4.6 ps at SS and 3.8 ps at FF.

Results
-------

Both layouts are of the same netlist and floorplan; "before" is the layout of commit
92bce5e and "after" that of the commit that adds the chain. Hold buffers on crossings
count the distinct repair buffers on the worst hold path to each crossing endpoint of the
final layout. Slack figures are from ``signoff run --only slack,electrical,clocks``.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Before
     - After
   * - mean latency at SS, ``clk`` / ``cfg_clk``
     - 213.1 / 82.8 ps
     - 213.1 / 217.7 ps
   * - hold misses on ``cfg_clk`` to ``clk`` before repair
     - 30, worst -70.0 ps
     - 1, worst -0.8 ps
   * - hold buffers on ``cfg_clk`` to ``clk`` crossings (30 endpoints)
     - 208
     - 32
   * - hold buffers on ``clk`` to ``cfg_clk`` crossings (68 endpoints)
     - 0
     - 65
   * - hold buffers in the whole layout
     - 2,507
     - 2,472
   * - placement setup optimism, 500 worst endpoints
     - 139.8 ps (margin 50 ps, FAIL)
     - 29.3 ps (PASS)
   * - clock tree stage setup optimism
     - 18.1 ps
     - 2.4 ps
   * - sign-off setup slack at SS / hold slack at FF
     - +39.0 / +5.5 ps
     - +39.4 / +5.5 ps
   * - SLVT share, placed and final
     - 0.00%
     - 0.00%

The ``clk`` to ``cfg_clk`` crossings now need hold buffers where they needed none, since
their capture edge no longer comes early. Each crossing carries 28 ps of hold
uncertainty (8 ps and the 20 ps allowed between the clock pins), so its shortest paths
need some delay in either direction once the trees are balanced. The error flags'
shared D input no longer gets a chain, so the RTL is left as it is.
