Stage margins of the derivative
===============================

The derivative started from release 1.0's stage margins (setup 50 ps at placement, 30 ps at
the clock tree, 15 ps at global routing, hold 10 ps) and measured them as the flow notes ask,
with ``make CONFIG=kernite_rqt_8k check-slack`` against a timing-only sign-off
(``signoff run signoff/kernite_rqt_8k.toml --only slack``) of each layout. A stage's
optimism is the most by which its slack exceeds sign-off's over the 500 worst endpoints, and
the global-route correlation is the largest offset of its slack from sign-off's at those
endpoints (limit 25 ps).

Layouts
-------

.. list-table::
   :header-rows: 1
   :widths: 8 10 30 10 10 10 11 11

   * - Layout
     - Commit
     - Settings against release 1.0's
     - Placement
     - Clock tree
     - Global route, setup
     - Hold, clock tree / global route
     - Global-route correlation
   * - L1
     - 2f8bd28
     - none (release 1.0's RC table)
     - +61.4
     - +33.0
     - -3.1
     - +6.6 / +8.4
     - -24.9
   * - L5
     - 6795230
     - own RC table
     - +71.9
     - +24.2
     - -6.9
     - +5.3 / +8.9
     - -27.8 (4 beyond)
   * - L6
     - 8231a5f
     - placement 80 ps, global-route estimate scaled by 0.918
     - +149.4
     - +73.6
     - -1.2
     - +11.8 / +10.3
     - -36.1 (2 beyond)
   * - L7
     - 5b8b44c
     - as L6, global routing 30 ps
     - +84.6
     - +56.2
     - +0.3
     - +12.1 / +11.0
     - -21.7
   * - L7b
     - 5b8b44c, changed
     - placement 80 ps alone, estimate not scaled
     - +160.3
     - +35.3
     - -5.5
     - +10.1 / +10.3
     - -29.5 (10 beyond)
   * - L8
     - d22fa7f
     - as L7, repair after placement on the paths under the margin alone, hold 15 ps
     - +59.4
     - +23.4
     - -0.4
     - +10.7 / +9.7
     - -20.3
   * - L8b
     - d22fa7f, changed
     - as L8, placement 90 ps
     - +87.1
     - +33.3
     - +4.5
     - +4.8 / +5.1
     - -19.9

Causes
------

The global routes' estimate is pessimistic on this block. Its SPEF (``estimate_parasitics
-global_routing -spef_file``) holds 8.9% more capacitance than the sign-off extraction over
the 19,822 signal nets of at least 0.5 fF on L5 (median 10.8% a net), and 29% more on the
clock nets. On L5's worst endpoint (``u_column_engine.finished_odd[10][24]``) the data path
read 19.9 ps slower at global routing than on the extracted layout, for 10% more load on its
nets, and both clock branches about 14 ps later. Scaling the estimate's layer R and C by
1/1.089 brought the correlation within 25 ps on L7.

The placement's optimism is larger than release 1.0's (41.5 ps) for two reasons. The
engines' worst endpoints are captured behind one clock gate and launched behind another, and
after the tree the capture branch arrives about 44 ps before the launch branch, which the
placement's ideal clocks do not see. And the later stages' setup repair sizes the whole
netlist again for area: at global routing on L6 it sized 2,727 cells down and swapped 5,724
to a slower threshold, which took back the slack that placement had bought. Raising the
placement margin then raises the optimism with it (L5 to L7b: margin 50 to 80 ps, optimism
71.9 to 160.3 ps), so no placement margin covers it while the later stages recover area.
After placement the derivative's repair therefore mends only the paths under its margin, a
few cells at a time, and global routing keeps 30 ps, the slack that the estimate's
pessimism had held before it was scaled. Hold optimism reached 12.1 ps, so the derivative's
hold margin is 15 ps.

Result
------

On L8 every margin covers its stage and the correlation holds, with the derivative's margins
of 80 ps at placement, 30 ps at the clock tree, 30 ps at global routing and 15 ps of hold:

.. list-table::
   :header-rows: 1
   :widths: 34 16 22 28

   * - Stage and side
     - Margin
     - Optimism on L8
     - Smallest margin that covers it
   * - placement, setup
     - 80 ps
     - +59.4 ps
     - 60 ps
   * - clock tree, setup
     - 30 ps
     - +23.4 ps
     - 25 ps
   * - global routing, setup
     - 30 ps
     - -0.4 ps
     - 0 ps
   * - clock tree, hold
     - 15 ps
     - +10.7 ps
     - 15 ps
   * - global routing, hold
     - 15 ps
     - +9.7 ps
     - 10 ps

Global-route slack lies within 20.3 ps of sign-off at the 500 worst endpoints (mean
-9.3 ps), and hold within 9.7 ps. The sign-off timing of L8 gives +67.0 ps of setup at SS
and +10.1 ps of hold at FF in the functional mode. L8b, the same with a placement margin of
90 ps, shows again that the optimism follows the margin (+87.1 ps) and missed the clock
tree's margin, so the placement margin stays at 80 ps. L8 also passed ``make check-rc``
(within 4.4%, on M6), while L8b missed it (M6 -5.3%, clock wire R +5.1%), which is the
spread that runs/rc_fit_8k.rst describes. L8 is the derivative's closing layout.
