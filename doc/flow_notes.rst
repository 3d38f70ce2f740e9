Notes for the next block through the flow
=========================================

Kernite-RQT was the first block through this flow on ASAP7, one flat block of about
63,000 placed cells at 1.0 GHz. These notes give the RC table and the stage margins as
they stand for the layout of commit daee456, and how the next block derives its own. Each
figure names the layout and the run that made it.

RC table
--------

The stages estimate wires with a per-layer table of unit resistance and capacitance,
``flow/layer_rc_fitted.tcl``, fitted by least squares to the extraction of routed layouts
(``make rc-table``). The platform's own table is far from this kit's extraction. Against
the layout of commit daee456 its resistance is 55.8% high on M2, 16.1% on M3 and 12.6% on
M4, its capacitance is 33.1% high on M6 and 21.2% on M4 and 11.3% low on M7, and its clock
wire resistance is 135% high.

The table in use is the mean of the separate fits of three layouts made during the
sign-off closure. Against the extraction of the two latest layouts it reads as follows.

.. list-table::
   :header-rows: 1
   :widths: 8 11 11 9 11 12 12 13 13

   * - Layer
     - Share of signal wire
     - R (kohm/um)
     - R error
     - C (fF/um)
     - C error, 92bce5e
     - C error, daee456
     - C spread, two layouts
     - C spread, five fits
   * - M2
     - 14.6%
     - 0.02967
     - 0.0%
     - 0.1968
     - +2.6%
     - +2.2%
     - 0.4%
     - 4.2%
   * - M3
     - 23.8%
     - 0.03128
     - 0.0%
     - 0.1661
     - -2.2%
     - -2.4%
     - 0.2%
     - 3.9%
   * - M4
     - 24.1%
     - 0.01803
     - 0.0%
     - 0.1573
     - -0.4%
     - +0.6%
     - 1.0%
     - 5.5%
   * - M5
     - 19.9%
     - 0.01899
     - 0.0%
     - 0.1630
     - +0.3%
     - -0.7%
     - 1.1%
     - 5.6%
   * - M6
     - 8.9%
     - 0.01188
     - 0.0%
     - 0.1311
     - -0.1%
     - -0.9%
     - 0.8%
     - 9.9%
   * - M7
     - 8.6%
     - 0.01251
     - 0.0%
     - 0.1699
     - +1.1%
     - +2.6%
     - 1.4%
     - 3.3%

The layout of commit 92bce5e is the closing layout of the sign-off closure, before the
clock tree balance, and that of commit daee456 the one after it. An error is the table's
value over the layout's own fit, less one, as ``make check-rc`` prints it, and the limit
is 5%. A spread is the largest fit less the smallest over their mean, from
``make rc-study`` on the two layouts together with the three fits of which the table is
the mean. The share and the resistance error are those of the layout of commit daee456,
and for the other layout they differ by 0.1% at most.

Resistance fits to within 0.05% on every layer in all five fits. Capacitance is where the
layers trade against each other. The standard error of a single fit is 1.0% to 2.3% by
layer (M6 and M7 have the least wire), and two fits differ by about 1.4 times that from
noise alone. The two latest layouts were routed anew (only 11,090 of 66,721 signal nets
kept their length on every layer), and their fits agree within 1.4%, which is no more
than that noise. The five fits spread by 3.3% to 9.9%. On M4, M5 and M6 this is about
twice the range that noise alone gives five fits, so part of the earlier movement came
with those layouts, and a table fitted on one layout can fail the 5% limit on the next.
The table is therefore a mean of separate fits.

One fit over the nets of both layouts together lands within 0.01% of the mean of their
separate fits on every layer, because both hold about 19,000 signal nets of like mix. It
settles the split no better, and unlike the mean it cannot take a fit whose extraction is
gone, so the mean is kept.

The split matters little to the estimate of a net. With any of the five fits, the total
capacitance of the signal nets of either layout is within 1.2% of extraction, and the
error of a single net has a median of 10.3% to 10.5%, which no per-layer value removes.

For the layout of commit daee456 the global router reports 465,024 um of wire against
347,223 um after detailed routing, 34% more, because its figure adds one gcell per wire.
Its timing estimate follows the routes and is not affected. On the closing layout the
clock nets were estimated about 14% high in capacitance, since the tree's wires extract
lower than the signal wires on which the layer table is fitted (Sign-off closure, section
"RC table and the global-route estimate").

Stage margins
-------------

Each stage repairs setup to a margin above zero slack, 50 ps at placement, 30 ps at the
clock tree and 15 ps at global routing, and hold to 10 ps. A margin must cover the
stage's optimism, the largest amount by which the stage's slack exceeds sign-off's over
the 500 worst endpoints of sign-off. ``make check-slack`` measures it, and also fails an
endpoint that meets a margin and fails sign-off. For the layout of commit daee456, against
its timing-only sign-off run (``signoff run --only slack,electrical,clocks``):

.. list-table::
   :header-rows: 1
   :widths: 34 16 22 28

   * - Stage and side
     - Margin
     - Optimism
     - Smallest margin that covers it
   * - placement, setup
     - 50 ps
     - +29.3 ps
     - 30 ps
   * - clock tree, setup
     - 30 ps
     - +2.4 ps
     - 5 ps
   * - global routing, setup
     - 15 ps
     - -2.3 ps
     - 0 ps
   * - clock tree, hold
     - 10 ps
     - +9.5 ps
     - 10 ps
   * - global routing, hold
     - 10 ps
     - +8.1 ps
     - 10 ps

Every margin covers its stage, and no endpoint that meets a margin fails sign-off. The
hold margin has the least room, 0.5 ps at the clock tree.

The placement margin is covered since the two clock trees are balanced (Clock tree
balance). Before that, ``cfg_clk`` reached its registers 130 ps ahead of ``clk``, hold
repair strung buffers onto the crossings, and three endpoints whose D input such a
crossing shares with ``rst_n`` lost 140 ps after placement. Clocks from one source that
are timed together must reach their registers together, or the placement's optimism
follows the hold repair rather than the wires.

Global-route slack follows sign-off at the 500 worst endpoints of the same run. No setup
slack is more than 25 ps away. The largest offset is -21.5 ps, at
``u_column_engine.out_data[13]$_SDFF_PP0_/D``, and the mean is -11.7 ps. Hold slack is at
most 8.1 ps away, with a mean of +1.4 ps. The worst setup slack is +25.4 ps at global
routing, +34.3 ps on the finished layout with the flow's own extraction, and +39.4 ps at
sign-off at the slow corner. About 5 ps of the pessimism at the worst path therefore lies
between the two extractions, and the rest in the estimate before routing.

Deriving the next block's own
-----------------------------

A new block starts from this table and these margins, and replaces them by its own
measurements as follows.

#. After the first route, run ``make check-rc``. If every layer and both wire kinds are
   within 5%, the table stays.
#. Otherwise route two more layouts of the same floorplan, run
   ``make rc-study RC_LAYOUTS="a.odb b.odb c.odb"``, and take the mean of the separate
   fits, which it writes to ``build/checks/rc/study/layer_rc_mean.tcl``, as the table. A
   layer whose spread stays well above the fits' standard error moves with the layouts,
   and no single value will follow it closer than that.
#. Run a timing-only sign-off on the routed layout and
   ``make check-slack SIGNOFF_TIMING=<run>/timing/func``. Each line gives the smallest
   margin that covers its stage. Set each margin at or above it, with a few picoseconds in
   hand for hold.
#. Raise a margin rather than lower one. Lower margins were tried on this block, and hold
   repair then padded other endpoints, which raised the placement's optimism to 197 ps
   (Sign-off closure, section "Slack correlation and stage margins"). The placement
   margin is also bounded by the SLVT limit of 25%, which a margin of 140 ps broke with
   32.8% of the placed cells.
#. Measure again after any change to the clock tree, the RC table or hold repair, since
   each moves the optimism. Balancing the trees took the placement's from 139.8 ps to
   29.3 ps.

Other findings
--------------

- A via stack's V5 is a single cut in this kit, whatever the grid's via options, so a
  narrow macro (``fakeregfile_64x64``, 8.36 um) fed through one stack a pin drops too
  much. The M9 pitch is set so that each net crosses every such pin at least twice, with
  the two nets' straps 1 um apart for M9.S.8 (runs/supply_grid.rst).
- Vias and fill left on a strap remnant beside a macro grid break M8.S.5, and the DRC deck
  runs on a sample of windows only, so such remnants are removed by script after the grid
  is built rather than found by the deck.
