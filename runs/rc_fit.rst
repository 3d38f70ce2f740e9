RC fit over several layouts
===========================

The per-layer RC table is the mean of the separate fits of three layouts, because the
split of capacitance between layers moved by 5% to 10% from one layout to the next (Sign-off
closure, section "RC table and the global-route estimate"). This run asks whether one
least-squares fit over the nets of several layouts together settles that split better,
and how large the spread is.

``make rc-study`` extracts each routed layout in ``RC_LAYOUTS`` into its own folder under
``build/checks/rc/`` and fits each one on its own and all of them together. It was run on
the routed layouts of commit 92bce5e (before the clock tree balance) and commit daee456
(after it), with the three fits of which the table is the mean given in ``RC_EARLIER``.
Their extraction is gone, so they enter the spread and the comparison but not the joint
fit. Both layouts have the same netlist and floorplan and about 19,000 signal nets of at
least 0.5 fF, with 283,400 um of wire on M2 to M7. The committed table was not changed.

Fits
----

Resistance fits to within 0.05% on every layer in all five fits, and every candidate
table is within 0.05% of every fit. Capacitance, in fF/um:

.. list-table::
   :header-rows: 1
   :widths: 8 10 10 10 10 10 11 11 12

   * - Layer
     - 92bce5e
     - daee456
     - Earlier 1
     - Earlier 2
     - Earlier 3
     - Spread, two layouts
     - Spread, five fits
     - Standard error of a fit
   * - M2
     - 0.1918
     - 0.1925
     - 0.1960
     - 0.1999
     - 0.1945
     - 0.4%
     - 4.2%
     - 1.3%
   * - M3
     - 0.1698
     - 0.1702
     - 0.1678
     - 0.1637
     - 0.1668
     - 0.2%
     - 3.9%
     - 1.0%
   * - M4
     - 0.1580
     - 0.1564
     - 0.1540
     - 0.1627
     - 0.1553
     - 1.0%
     - 5.5%
     - 1.1%
   * - M5
     - 0.1624
     - 0.1642
     - 0.1678
     - 0.1586
     - 0.1625
     - 1.1%
     - 5.6%
     - 1.1%
   * - M6
     - 0.1313
     - 0.1323
     - 0.1317
     - 0.1373
     - 0.1243
     - 0.8%
     - 9.9%
     - 2.3%
   * - M7
     - 0.1680
     - 0.1657
     - 0.1713
     - 0.1688
     - 0.1697
     - 1.4%
     - 3.3%
     - 2.0%

The spread is the largest fit less the smallest over their mean. The standard error is
the larger of the two layouts' own, computed from each fit's residuals net by net. A
bootstrap of 40 resamples of the nets of the layout of commit daee456 gave 0.9% to 1.9%,
in line with it.

The candidate tables and their worst error against the layouts' own fits, first over the
two layouts and then over all five fits:

.. list-table::
   :header-rows: 1
   :widths: 8 13 13 22 22 22

   * - Layer
     - Committed
     - Mean and joint
     - Committed, worst error
     - Mean, worst error
     - Joint, worst error
   * - M2
     - 0.1968
     - 0.1922
     - +2.6% / +2.6%
     - +0.2% / -3.9%
     - +0.2% / -3.9%
   * - M3
     - 0.1661
     - 0.1700
     - -2.4% / -2.4%
     - +0.1% / +3.9%
     - +0.1% / +3.9%
   * - M4
     - 0.1573
     - 0.1572
     - +0.6% / -3.3%
     - +0.5% / -3.4%
     - +0.5% / -3.4%
   * - M5
     - 0.1630
     - 0.1633
     - -0.7% / -2.9%
     - +0.5% / +3.0%
     - +0.5% / +3.0%
   * - M6
     - 0.1311
     - 0.1318
     - -0.9% / +5.5%
     - +0.4% / +6.0%
     - +0.4% / +6.0%
   * - M7
     - 0.1699
     - 0.1669
     - +2.6% / +2.6%
     - +0.7% / -2.6%
     - +0.7% / -2.6%

From the report (``build/checks/rc/study/report.txt``):

.. code-block:: text

   layer  route_92bce5e route_daee456 layer_rc_fit1 layer_rc_fit2 layer_rc_fit3  spread  all fits      mean     joint  joint/mean  std.err
   M6            0.1313        0.1323        0.1317        0.1373        0.1243    0.8%      9.9%    0.1318    0.1318       -0.0%    2.29%
    committed on route_daee456: worst +2.6%, 0 of 12 beyond; nets R +0.4% total, 0.4% median; C +0.7% total, 10.3% median
         joint on route_daee456: worst +0.7%, 0 of 12 beyond; nets R +0.0% total, 0.0% median; C +0.7% total, 10.4% median
    layer_rc_fit3: route_92bce5e -0.1%, 10.4%; route_daee456 -0.2%, 10.3%

Judgement
---------

The joint fit does not settle the split better than the mean of separate fits. Over the
two layouts it lands within 0.01% of their mean on every layer, since both layouts hold
about as many nets of like mix and a joint fit then weighs them equally. It would differ
only for layouts of very different size or layer use, and it cannot take a fit whose
extraction is gone, which the mean can.

The two layouts were routed anew (11,090 of 66,721 signal nets kept their length on every
layer) and still agree within 1.4%, no more than the fits' own noise. The earlier three
spread about twice as far on M4, M5 and M6 as that noise would give, so their movement
came in part with those layouts. What changed between them is not recorded with their
tables.

The committed table is within 2.6% of both layouts on every layer, and ``make check-rc``
passes on each. The mean of the two would be within 0.7%, but every one of the five fits
predicts the total signal-net capacitance of both layouts within 1.2%, with a median error
of 10.3% to 10.5% a net. The choice between these tables is therefore below what a net's
estimate can resolve, and the committed table can stay until the closing layout is added
to the study.

Checks of the study
-------------------

The study has no verdict on the figures. It fails on bad inputs, which was seen once each
by hand. ``make rc-study`` with no layout, with a missing database or with two databases of
one name stops with ``FAIL inputs``. ``scripts/rc_study.py`` on copies of the extraction
of the layout of commit daee456 failed on a SPEF cut off inside a net, on a SPEF with a
resistor line of three words, on a DEF with an unknown word in a route, and on a DEF whose
M7 wires were moved to M8 (``no routed length to fit on M7``). ``make check-rc`` gives the
same lines as before the readers gained their strict mode, and with the M4 capacitance of
the table raised by 10%, as its fault test does, it prints ``FAIL M4`` at +10.7%.

``make check-rc`` and ``make rc-table`` now read strictly too, and fail on a line they
cannot parse. No leave-one-out figure is printed for two layouts, since each would
only be the other layout's own fit.

Refit for the supply grid at 3.64 um
------------------------------------

The supply grid then moved to M8 and M9 alone, with M9 straps at a 3.64 um pitch
(runs/supply_grid.rst). Its rails' stacks changed the neighbourhood of the M5 to M7
wires, and ``make check-rc`` failed on its first layout (L1, commit ceb000a, with the
table above):

.. code-block:: text

   FAIL M6   8.5%  0.01188  0.01188    -0.0%   0.13115  0.12282    +6.8%

The table was refitted by the documented procedure, one layout at a time: L2 was routed
with the fit of L1, L3 with the mean of the fits of L1 and L2, and L4 with the mean of the
fits of L1 to L3, which is the table of commit 8a8244a. The tables of L2 and L3 were not
committed. Each of L2 to L4 passed ``make check-rc`` against the table it was routed
with, with a worst error of 2.7%, 4.9% (M7) and 3.8% (M6) in turn. The fits, from ``make
rc-study`` over the four layouts:

.. code-block:: text

   layer      L1       L2       L3       L4  spread      mean     joint  joint/mean  std.err
   M2     0.1982   0.1947   0.1938   0.1972    2.3%    0.1959    0.1959       -0.0%    1.33%
   M3     0.1701   0.1697   0.1691   0.1708    1.0%    0.1699    0.1700       +0.0%    1.20%
   M4     0.1586   0.1564   0.1590   0.1548    2.6%    0.1572    0.1572       -0.0%    1.07%
   M5     0.1690   0.1738   0.1698   0.1698    2.8%    0.1706    0.1705       -0.0%    1.13%
   M6     0.1228   0.1208   0.1243   0.1275    5.4%    0.1239    0.1240       +0.1%    2.77%
   M7     0.1706   0.1718   0.1632   0.1630    5.2%    0.1672    0.1671       -0.0%    2.18%

Resistance stayed within 0.2% on every layer. Over four layouts of one grid, capacitance
moves by up to 5.4% on M6 and 5.2% on M7, the two layers with the smallest share of the
wire (9%), and by under 3% elsewhere. The joint fit again lands within 0.1% of the mean of
separate fits, so the joint fit settles the split no better than the mean does, and the
mean of three layouts keeps each layer of the next within the 5% of the check. The
closing run is judged on L4.
