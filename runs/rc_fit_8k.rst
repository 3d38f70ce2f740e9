RC table of the derivative
==========================

The derivative ``kernite_rqt_8k`` is the second block through the flow. It started from
release 1.0's RC table and followed the flow notes (Notes for the next block through the
flow, section "Deriving the next block's own"). Its first routed layout failed the check
on M6 and M7, so it has its own table, the mean of the fits of four of its own layouts,
in ``flow/layer_rc_fitted_8k.tcl``. Release 1.0 keeps its table unchanged.

Layouts
-------

Each layout was routed whole from synthesis with the table named, 4 threads, and read by
``make CONFIG=kernite_rqt_8k check-rc`` against its own extraction. The fits and the
mean come from ``make CONFIG=kernite_rqt_8k rc-study`` over L1 to L3.

.. list-table::
   :header-rows: 1
   :widths: 10 14 36 40

   * - Layout
     - Commit
     - Routed with
     - ``make check-rc``
   * - L1
     - 2f8bd28
     - release 1.0's table
     - FAIL: M6 -12.8%, M7 -7.7%, the other layers within 1.8%
   * - L2
     - 1c58346
     - the fit of L1
     - FAIL: M7 +5.7%, M2 +3.7%
   * - L3
     - 1c58346, table of L1 and L2
     - the mean of the fits of L1 and L2
     - PASS: within 4.0% (M6)
   * - L4
     - 1f4415c
     - the mean of the fits of L1 to L3
     - FAIL: M6 +5.4%
   * - L5
     - 6795230
     - the mean of the fits of L1 to L4, the committed table
     - PASS: within 2.4% (M2)
   * - L6, L7, L7b
     - 8231a5f, 5b8b44c
     - the same table, with the stage margins changed (runs/margins_8k.rst)
     - PASS: within 1.1%, 2.1% and 2.1%
   * - L8
     - d22fa7f
     - the same table; the closing layout
     - PASS: within 4.4% (M6 -4.4%), clock wire R +3.5%
   * - L8b
     - d22fa7f, changed
     - the same table, placement margin 90 ps
     - FAIL: M6 -5.3%, clock wire R +5.1%

``make check-rc`` on the first routed layout, with release 1.0's table, and on the closing
layout L8, with the derivative's own (the table's value over the layout's fit, less one;
limit 5%):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Layer or wire
     - L1, release 1.0's table
     - L8, the derivative's table
   * - M2 C
     - -1.3%
     - +0.2%
   * - M3 C
     - -1.4%
     - -0.3%
   * - M4 C
     - +0.4%
     - +0.0%
   * - M5 C
     - -1.8%
     - +1.0%
   * - M6 C
     - -12.8%, FAIL
     - -4.4%
   * - M7 C
     - -7.7%, FAIL
     - -0.8%
   * - signal wire R / C
     - +1.8% / -2.1%
     - -0.1% / -0.3%
   * - clock wire R / C
     - +3.8% / +0.7%
     - +3.5% / +1.3%

Resistance fits within 0.1% on every layer and every layout. Capacitance, in fF/um:

.. list-table::
   :header-rows: 1
   :widths: 10 12 12 12 12 12 15

   * - Layer
     - Release 1.0 table
     - L1
     - L2
     - L3
     - Mean, the table
     - Spread of L1 to L3
   * - M2
     - 0.1955
     - 0.1981
     - 0.1911
     - 0.1976
     - 0.1956
     - 3.6%
   * - M3
     - 0.1696
     - 0.1721
     - 0.1759
     - 0.1736
     - 0.1739
     - 2.2%
   * - M4
     - 0.1580
     - 0.1574
     - 0.1582
     - 0.1603
     - 0.1586
     - 1.8%
   * - M5
     - 0.1709
     - 0.1739
     - 0.1695
     - 0.1728
     - 0.1721
     - 2.6%
   * - M6
     - 0.1226
     - 0.1406
     - 0.1360
     - 0.1329
     - 0.1365
     - 5.6%
   * - M7
     - 0.1685
     - 0.1825
     - 0.1727
     - 0.1832
     - 0.1795
     - 5.8%

Findings
--------

The derivative's M6 capacitance is 11% above release 1.0's and its M7 6.5% above, on every
one of its layouts, and outside release 1.0's own spread of 5.4% and 5.2%. Its engines carry
twice the lanes over the same band structure, so more long buses cross the upper layers
and they lie closer together. The table therefore does not carry over between the two
configurations, even on one floorplan and one supply grid, and each has its own.

The spread of M6 and M7 over one configuration's layouts is the same as release 1.0's
(5.6% and 5.8% here, 5.4% and 5.2% there, about twice the standard error of one fit of
2.1% and 1.7%). A single fit again failed the next layout (L2 on M7), and the mean of two
fits passed the third, as the flow notes' procedure expects. One fit over the nets of the
three layouts together lands within 0.1% of the mean of their separate fits on every layer.

Each layout against the mean of the other two reads worst 4.4%, 5.9% and 4.0%, so a
layout can still miss a table of its own configuration by a little over 5% on M6 or M7.
That happened on L4, routed with the mean of three: M6 read 5.4% high. The fourth fit went
into the mean, whose M6 value of 0.1348 fF/um lies within the four fits' spread of 8.2%
(0.1295 to 0.1406), and every later layout was routed with it. Of the six layouts routed
with that table, five passed, and L8b missed by 0.3% on M6 and 0.1% on the clock wires'
resistance. The clock wires' resistance fits 0.0212 to 0.0215 kohm/um on L5 to L8b, below
the table's 0.0222, and stays within 5% on the closing layout L8 (+3.5%).

The M6 fits of L1 to L4 fell with each table (0.1406, 0.1360, 0.1329, 0.1295 fF/um), but
the later layouts fitted 0.1335 to 0.1422 with one table, so the fall was the layouts'
spread rather than a trend that a fixed table would chase.
