Notes for the next block through the flow
=========================================

Kernite-RQT was the first block through this flow on ASAP7, one flat block of about
63,000 placed cells at 1.0 GHz. These notes give the RC table and the stage margins as
they stand for the closing run signoff-4, a whole ``make signoff`` of commit 8a8244a, and
how the next block derives its own. The derivative ``kernite_rqt_8k``, the same RTL at four
samples per cycle with about 71,000 placed cells, was the second block through the flow,
and section "The derivative" gives what carried over to it and what did not; section "The
speed grade" does the same for ``kernite_rqt_8k_1200``. Each figure
names the layout and the run that made it.

RC table
--------

The stages estimate wires with a per-layer table of unit resistance and capacitance,
``flow/layer_rc_fitted.tcl``, fitted by least squares to the extraction of routed layouts
(``make rc-table``). The platform's own table is far from this kit's extraction. Read by
the ``make check-rc`` script against the extraction of the signoff-4 layout, its
resistance is 55.8% high on M2, 16.1% on M3 and 12.6% on M4, its capacitance is 38.1% high
on M6 and 22.3% on M4 and about 10% low on M3 and M7, and its clock wire resistance is
129% high.

The table in use is the mean of the separate fits of three layouts routed on the supply
grid at 3.64 um, L1 to L3 in RC fit over several layouts (section "Refit for the supply
grid at 3.64 um"). The layout of signoff-4 is the fourth of that grid (L4), the first
routed with this table. Against its extraction the table reads as follows.

.. list-table::
   :header-rows: 1
   :widths: 8 12 12 9 12 11 14 14

   * - Layer
     - Share of signal wire
     - R (kohm/um)
     - R error
     - C (fF/um)
     - C error
     - C spread, four layouts
     - Standard error of one fit
   * - M2
     - 14.9%
     - 0.02967
     - 0.0%
     - 0.1955
     - -0.8%
     - 2.3%
     - 1.3%
   * - M3
     - 22.9%
     - 0.03128
     - 0.0%
     - 0.1696
     - -0.7%
     - 1.0%
     - 1.2%
   * - M4
     - 25.2%
     - 0.01803
     - 0.0%
     - 0.1580
     - +2.0%
     - 2.6%
     - 1.1%
   * - M5
     - 18.7%
     - 0.01899
     - 0.0%
     - 0.1709
     - +0.7%
     - 2.8%
     - 1.1%
   * - M6
     - 9.0%
     - 0.01188
     - 0.0%
     - 0.1226
     - -3.8%
     - 5.4%
     - 2.8%
   * - M7
     - 9.4%
     - 0.01251
     - 0.0%
     - 0.1685
     - +3.4%
     - 5.2%
     - 2.2%

The share and the errors are the ``make check-rc`` lines of signoff-4. An error is the
table's value over the layout's own fit, less one, and the limit is 5%. The spread is the
largest fit less the smallest over their mean, and it and the standard error come from
``make rc-study`` over L1 to L4. The table's wire values are within 0.9% of the fit as
well, for signal and clock wires alike.

Resistance stays within 0.2% over the four layouts on every layer. Capacitance is where
the layers trade against each other, and a change of the supply grid moves it. On L1, the
first layout of the grid at 3.64 um, the table fitted for the earlier grid read M6 6.8%
high and failed the check. Over the four layouts of the new grid, M6 and M7 spread by
5.4% and 5.2%, about twice the standard error of one fit, which is the range that noise
alone gives four fits. These two layers hold the least wire, so a table fitted on one
layout can miss the next by more than 5% on them, while the mean of three fits keeps
every layer of L4 within 3.8%. The table is therefore a mean of separate fits.

One fit over the nets of all four layouts together lands within 0.1% of the mean of their
separate fits on every layer. It settles the split no better, and unlike the mean it
cannot take a fit whose extraction is gone, so the mean is kept.

The split matters little to the estimate of a net. With the table, the total capacitance
of the signal nets of the signoff-4 layout is 0.7% above extraction and its resistance
0.4%, and the capacitance error of a single net has a median of 10.1%, as it has with the
layout's own fit. No per-layer value removes that.

For the signoff-4 layout the global router reports 474,202 um of wire against 351,996 um
after detailed routing, 35% more, because its figure adds one gcell per wire. Its timing
estimate follows the routes and is not affected. On the closing layout of the sign-off
closure (commit 92bce5e) the clock nets were estimated about 14% high in capacitance,
since the tree's wires extract lower than the signal wires on which the layer table is
fitted (Sign-off closure, section "RC table and the global-route estimate"). That figure
was not measured again.

Stage margins
-------------

Each stage repairs setup to a margin above zero slack, 50 ps at placement, 30 ps at the
clock tree and 15 ps at global routing, and hold to 10 ps. A margin must cover the
stage's optimism, the largest amount by which the stage's slack exceeds sign-off's over
the 500 worst endpoints of sign-off. ``make check-slack`` measures it over every endpoint
that sign-off times on the finished layout, and also fails an endpoint that meets a margin and
fails sign-off. A miss listed in signoff/pending is printed OPEN only while the figure that
its row states is the one measured. For signoff-4, against its own sign-off timing:

.. list-table::
   :header-rows: 1
   :widths: 34 16 22 28

   * - Stage and side
     - Margin
     - Optimism
     - Smallest margin that covers it
   * - placement, setup
     - 50 ps
     - +41.5 ps
     - 45 ps
   * - clock tree, setup
     - 30 ps
     - +1.9 ps
     - 5 ps
   * - global routing, setup
     - 15 ps
     - -3.8 ps
     - 0 ps
   * - clock tree, hold
     - 10 ps
     - +8.1 ps
     - 10 ps
   * - global routing, hold
     - 10 ps
     - +8.9 ps
     - 10 ps

Every margin covers its stage, and no endpoint that meets a margin fails sign-off. The
hold margin has the least room, 1.1 ps at global routing. The placement margin has 8.5 ps
in hand, against 20.7 ps on the layout of commit daee456 before the new supply grid and
the refit, where the placement's optimism was 29.3 ps.

The placement margin is covered since the two clock trees are balanced (Clock tree
balance). Before that, ``cfg_clk`` reached its registers 130 ps ahead of ``clk``, hold
repair strung buffers onto the crossings, and three endpoints whose D input such a
crossing shares with ``rst_n`` lost 140 ps after placement. Clocks from one source that
are timed together must reach their registers together, or the placement's optimism
follows the hold repair rather than the wires.

Global-route slack follows sign-off at the 500 worst endpoints of signoff-4. No setup
slack is more than 25 ps away. The largest offset is -22.7 ps, at
``u_row_engine.zero_low[0][23]$_DFF_P_/D``, and the mean is -11.2 ps. Hold slack is at
most 8.9 ps away, with a mean of +1.2 ps. The worst setup slack of signoff-4 is +32.6 ps
at global routing, +37.8 ps on the finished layout with the flow's own extraction, and
+44.0 ps at sign-off at the slow corner. Of the 11.4 ps of pessimism at the worst path,
6.2 ps therefore lies between the two extractions, and 5.2 ps in the estimate before
routing.

Deriving the next block's own
-----------------------------

A new block starts from this table and these margins, and replaces them by its own
measurements as follows.

#. After the first route, and after any change to the supply grid, run ``make check-rc``.
   If every layer and both wire kinds are within 5%, the table stays. A new grid alone
   moved M6 by 6.8% on this block, and another netlist on the same floorplan and grid
   moved it by 12.8% (the derivative), so a table does not carry from one block to
   another without this check. Each configuration names its table in its settings
   (``RC_TABLE`` in flow/config/NAME.mk).
#. Otherwise refit one layout at a time. Route the next layout with the fit of the first,
   and the one after it with the mean of the fits of the two. Then run
   ``make rc-study RC_LAYOUTS="a.odb b.odb c.odb"`` and take the mean of the three
   separate fits, which it writes to ``build/checks/rc/study/layer_rc_mean.tcl``, as the
   table. Each layout must pass ``make check-rc`` against the table it was routed with. A
   single fit is not enough even on layouts of one grid, because the layers with the
   least wire (M6 and M7 here) spread by more than 5% over four such layouts, about twice
   the standard error of one fit. A layer whose spread stays well above twice the fits'
   standard error moves with the layouts, and no single value will follow it closer than
   that. Three fits were not always enough: the derivative's fourth layout, routed with
   the mean of three, read M6 5.4% high. Where the layout routed with the mean fails, add
   its fit to the mean and route again, and count the layouts that pass with one table;
   the derivative's mean of four passed five of the six layouts routed with it.
#. Run a timing-only sign-off on the routed layout and
   ``make check-slack SIGNOFF_TIMING=<run>/timing/func``. Each line gives the smallest
   margin that covers its stage. Set each margin at or above it, with a few picoseconds in
   hand for hold (``MARGINS`` in flow/config/NAME.mk, such as ``place=80 grt=30 hold=15``).
#. If global-route slack lies more than 25 ps from sign-off, compare the estimate's
   capacitance with the extraction net by net (``estimate_parasitics -global_routing
   -spef_file``). Where it is high by a steady share, scale the estimate by its inverse
   (``flow(grt_wire_scale)``), and keep as global routing's margin the slack that the
   pessimism held before, or its repair spends that slack.
#. Raise a margin rather than lower one. Lower margins were tried on this block, and hold
   repair then padded other endpoints, which raised the placement's optimism to 197 ps
   (Sign-off closure, section "Slack correlation and stage margins"). The placement
   margin is also bounded by the SLVT limit of 25%, which a margin of 140 ps broke with
   32.8% of the placed cells. A raised margin helps only while the later stages keep
   what it bought. Their setup repair sizes the whole netlist again for area by default,
   and on the derivative a placement margin raised from 50 to 80 ps raised the
   placement's optimism from 71.9 to 160.3 ps. Where the placement's optimism exceeds its
   margin, first list the later stages in ``flow(repair_few_cells)``, so that their repair
   mends only the paths under their margin, and then measure again.
#. Put every cell of the netlist into the layout before global routing. A cell that a later
   stage adds lies on paths that no stage before it timed, and the whole delay of the cell
   counts as those stages' optimism: the reset gate and buffer of ``coef_ready``, added after
   fill, give the speed grade's global routing an optimism of 34.0 ps there, beyond its
   30 ps margin and the 25 ps correlation limit (run record Stage slack over every endpoint).
#. Measure again after any change to the clock tree, the supply grid, the RC table or
   hold repair, since each moves the optimism. Balancing the trees took the placement's
   from 139.8 ps to 29.3 ps, and on the layout of signoff-4, after the new grid and the
   refit, it is 41.5 ps.

The derivative
--------------

The derivative ``kernite_rqt_8k`` started from release 1.0's table and margins and followed
the steps above (runs/rc_fit_8k.rst and runs/margins_8k.rst). Release 1.0's own table,
margins and flow settings are unchanged, and its layout rebuilds to the same DEF.

The table did not carry over. On the derivative's first routed layout it read M6 12.8%
and M7 7.7% low, against 1.0's own layouts' spread of 5.4% and 5.2%, because the wider
engines put more and denser buses on the upper layers. The derivative therefore has its
own table, the mean of the fits of its layouts L1 to L4, and its closing layout L8 is
within 4.4% of it on every layer (M6). The clock wires' resistance was 3.5% high there.

The margins did not carry over either. The placement's optimism was 61.4 ps on L1 and
71.9 ps on L5 against 50 ps, because the engines' worst paths cross between clock-gated
branches that arrive about 44 ps apart after the tree, and because the later stages sized
the netlist again for area. The global routes' estimate held 8.9% more capacitance than
the sign-off extraction, and four endpoints of L5 lay 25 to 27.8 ps below sign-off. On the
closing layout L8, with the estimate scaled by 0.918, repair after placement on failing
paths alone and margins of 80, 30 and 30 ps and 15 ps of hold, every margin covers its
stage:

.. list-table::
   :header-rows: 1
   :widths: 34 16 22 28

   * - Stage and side
     - Margin
     - Optimism on L8
     - Release 1.0, signoff-4
   * - placement, setup
     - 80 ps
     - +59.4 ps
     - 50 ps against +41.5 ps
   * - clock tree, setup
     - 30 ps
     - +23.4 ps
     - 30 ps against +1.9 ps
   * - global routing, setup
     - 30 ps
     - -0.4 ps
     - 15 ps against -3.8 ps
   * - clock tree, hold
     - 15 ps
     - +10.7 ps
     - 10 ps against +8.1 ps
   * - global routing, hold
     - 15 ps
     - +9.7 ps
     - 10 ps against +8.9 ps

Global-route slack lies within 20.3 ps of sign-off at the derivative's 500 worst
endpoints, against 22.7 ps on release 1.0. The three figures that release 1.0 left thin
are therefore measured again and covered on the derivative: its hold margin is 15 ps
against an optimism of 10.7 ps, its worst RC layer is 4.4% off, and its global-route
correlation 20.3 ps.

The speed grade
---------------

The speed grade ``kernite_rqt_8k_1200`` is the third block through the flow: the derivative
with ECO 1, laid out again at 833 ps inside the derivative's outline and pins. It started from
the derivative's table, margins, global-route scale and settings (runs/grade_layout.rst, its
closing layout L5).

Carried over unchanged: the outline, the five bands with the derivative's edges, the macros and
the supply grid, the ``cfg_clk`` delay chain rule (five BUFx4 again), the scale of 0.918 on the
global routes' estimate, the few-cell repair after placement, and the global-route margin of
30 ps and the hold margin of 15 ps. On L5 the global routes lie within 18.2 ps of sign-off at
the 500 worst endpoints (mean -3.3 ps), and the global-route margin and both hold margins cover
their stages (8.3 ps, 13.0 ps and 9.4 ps of optimism).

Changed, each with its cause:

- The RC table. The derivative's read the grade's clock wires' resistance 5.4% high on L3 (its
  layers passed, worst M6 +4.7%). The grade has its own table, the mean of the fits of four of
  its layouts (B, L2, L3, L4), because the mean of three read the fourth's M6 capacitance 5.7%
  low: M6 spreads 7.3% over the four, the most of any layer, as it did on the derivative. L5 is
  within 1.2% of the table on every layer and 1.7% on the clock wires.
- SLVT. The repair no longer picks SLVT; a counted swap on the failing cones does, with budgets
  by stage (16%, 20%, 22%). On L5 the swap stops at 19.1% with nothing left to swap on the
  failing cones.
- Clock gates. Each gate is split into copies of at most 64 registers after global placement.
  A netlist with copies needs the copies folded back before a register-by-register proof
  (scripts/merge_gate_copies.py), and repair after placement may rebuild the copies' enable
  logic, so the fold proves each copy's inputs equal by an SMT miter rather than by tracing
  buffers.
- Port registers keep their clock near the mean: sign-off holds every register that takes a
  port to 5% of the period around its clock's mean arrival, so a late clock for useful skew on
  such registers fails it (L3: 67 ps against 41.65).
- Synthesis runs at 1,000 ps, since the netlist synthesized at 833 ps does not fit the outline
  (runs/grade_synthesis.rst).

Not covered on the grade: the placement and clock-tree margins. On L5 the placement's
optimism is 130.9 ps against 80 ps and the clock tree's 76.0 ps against 30 ps. Two causes were
traced on L5's paths (runs/grade_layout.rst, Later attempts at the placement and tree margins):

- Placement times the clock gates' enables with ideal clocks, while after the tree each gate's
  clock pin comes 62 to 114 ps before its registers'. Timing the gates' clock pins 80 ps ahead
  at placement (``flow(gate_clock_lead)``, L7 and L8) took every gate enable under the margin.
- The port paths into the other clock's registers (``rst_n`` into ``u_config_regs.read_*``,
  ``cfg_rst_n`` into ``u_tree_walker``) need hold buffers, from the crossings' 28 ps of hold
  uncertainty, the ports' hold budgets of 0 and the tree's skew, and the hold repair puts them
  on the D input or the port's trunk, which the setup path shares. The tree stage adds some and
  global routing more (up to 183 ps on one path), so placement and the tree overstate these
  paths. Repairing hold ahead of setup (L7) or at placement under ideal clocks (L8) did not
  remove this: each ended global routing 8 to 12 ps further from closure than L5.

Margins of 140 and 85 ps (L6) made the repair size 2,607 more cells and lost sign-off setup by
3.5 ps. With L6 to L8 missed, the two items are open in signoff/pending. A next block with such
crossings should give placement the skew that its port and crossing paths will see, and put
hold delay on the branch that only the hold path uses, before it relies on a margin.

Spare cells and a metal-only change
-----------------------------------

The spare base ``kernite_rqt_8k_spares`` is the fourth block through the flow and the first with
spare cells, and ECO 2 the first change made on its metal masks alone (runs/spares_layout.rst,
runs/eco2_layout.rst). A next block takes both as follows.

Spares. Set ``flow(spare_mix)``, ``flow(spare_pitch)``, ``flow(spare_dense_units)`` and
``flow(spare_dense_share)`` in its configuration. Take the mix from the masters that its own
last functional ECO used, with a scan flip-flop, a tie cell, a buffer and inverters. Size the
count from its own synthesis: flow/spares.tcl prints the area left under the floorplan check's
bound after ``flow(spare_margin)`` and drops the grid points with the fewest control cells past
it. The floorplan check counts the spares, so the bound holds them. Spare cells are dont_touch,
which also bars connecting their pins, so any stage that connects them (the scan stitch, the
tree) lifts the flag on them while it does, as ``hold_spare_flops`` does.

Stage checks. The base's first layout passed sign-off with 75 ps of setup and still failed the
placement and tree margins and the global-route correlation, at slack that no path needed. Two
settings from it carry over to any block with large clock gates or high-fanout nets:
``flow(gate_registers)`` 64, so no gate's clock runs far ahead of its registers under placement's
ideal clocks, and ``flow(grt_repair_dont_use)``, so the design repair on the global routes does
not hang a weak buffer on a net after the setup repair that would have seen it.

RC table. Splitting the clock gates shortened the clock wires' mix of layers, and the
derivative's table then read the clock wires' resistance 7.1% above the extraction while every
layer passed. A whole new table fitted to the base's layouts changed synthesis and the layout,
and failed the stage checks (spares-4). Taking only the failing value from the base's own
extraction (``make rc-clock-table``) left the layout as it was and passed (spares-5). Change no
more of a table that works than what the check finds off, and take that value from the mean of
several layouts once there are several of the same tree.

Metal-only change. Keep the base's database, GDS and netlist. Write the change as a patch on a
copy of the sources, synthesize it as the base was (its operator choices), and run the ECO
configuration with ``ECO_FLOW := eco2``; nothing in flow/eco2 names ECO 2's logic. Read the
patch log: each new register takes a spare flip-flop of its clock, and each group of changed
registers one base net, whose function the solver confirms, so a change whose enable reaches
many registers changes only that enable. Spare choice decides timing: map by the base's routed
timing, bind the gates of the tightest net first and near its loads, and keep a reset tree's
nets out of the places, as ``eco(...)`` in flow/eco2/settings.tcl sets them. A new register on
a crossing from a port or the other clock may need spare buffers for hold before routing. The
equivalence checker pairs registers by name, so its copy of the netlist names each used spare
after the register it holds. ``make mask-layers`` lists the masks to order. The base's record
should give the slack of the control cones, since a spare gate costs 25 to 50 ps there: ECO 2
left 11.1 ps of the capture enable's 82.1 ps (signoff-8).

Gated macro clocks
------------------

The low-power derivative ``kernite_rqt_8k_lp`` is the first block whose macro clock pins are
gated (runs/lp_layout.rst). A next block gates its macro clocks as follows.

Gate in the wrapper. Put one ``clock_gate`` on each macro clock pin inside the SRAM wrapper,
enabled by that port's own access (chip enable, read enable or write enable) with ``scan_en``
as the test enable, and drive a two-port macro's read and write clocks from separate gates. The
read data register behind the macro takes a gate on ``read_pending``. A macro holds no reset
state, so its gates are not forced on in reset.

Place by the pin. The placement stage moves a gate whose only sink is a macro clock pin to that
pin's position and swaps it to ``flow(macro_gate_cell)`` (ICGx3), since an ICGx1 driving the
macro's clock pin reached 0.385 ns of slew against 0.32 at SS. Detailed placement legalizes it
beside the macro.

Feed from the leaf. The clock tree stage takes the gate's clock input, not the macro pin, off
the net while the register tree is built, and then feeds the gate from the input of the leaf
buffer nearest the pin among the leaves of the gate's own clock. The gate then stands in for
the separate macro buffer that an ungated macro gets, and the macro keeps the latency of the
registers around it.

Enables at placement. Time every gate's enable with ``flow(gate_clock_lead)`` (80 ps) so that
placement sees the gate's clock ahead of its registers. A macro's access enable that passes
through another unit's ready or a stall needs a superset from registers, never a later access,
since the 4x4 latency has two cycles of room. On this block every macro access enable met
timing as it was, and the supersets were needed only for register groups whose load waits on a
downstream ready.

What the models charge. The macros' Liberty charges each clock edge about 2.69 mW per pin at
1.0 GHz whether or not the macro is enabled, so the saving is the idle share of each pin times
that figure. A compiled SRAM that draws less when disabled gives a smaller saving. Count each
pin's edges on the workload (``make power-report``) before crediting a gate.

A logic change after fill
-------------------------

The reset gates of the request readys went into eight signed-off layouts as a stage after
fill, so that synthesis and every earlier stage rebuild those layouts unchanged. The stage
removes the fill, places each new cell at the place it aims for with every old cell locked,
routes only the nets that it changed and fills again. Four things carry over to the next
change of this kind.

- A port-to-port path pays the derates on the clock's arrival at both ends without common-path
  credit, because each budget counts from the mean arrival at a different reference register.
  At SS ``rst_n`` to ``coef_ready`` lost 31 to 36 ps so, on top of the 30 ps of uncertainty.
- Stronger and fewer stages won little. Six stages of about 25 ps each (a tap, two repeaters
  80 um apart, the gate and a port buffer) took the 174 um path from 170 ps with BUFx2
  repeaters from the repair to 143 ps, and BUFx16f cells gave nothing more.
- A tap on a port net slows every path from that port. On the speed grade a BUFx12f beside the
  ``cfg_rst_n`` port buffer took 6.7 ps from the ``error_ctu`` capture cone, enough to fail
  sign-off, and a BUFx2 behind the port buffer took 0.6 ps (sign-off setup +2.2 ps against
  +2.8 ps before the gates).
- The spare base and ECO 2 share their base layers, and the stage reads placement alone, so both
  got their gates at the same places and ECO 2 stayed a metal-only change of the spare base.

Other findings
--------------

- A via stack's V5 is a single cut in this kit, whatever the grid's via options, so a
  narrow macro (``fakeregfile_64x64``, 8.36 um) fed through one stack a pin drops too
  much. The M9 pitch is set so that each net crosses every such pin at least twice, with
  the two nets' straps 1 um apart for M9.S.8 (Supply grid at the register files).
- Vias and fill left on a strap remnant beside a macro grid break M8.S.5, and the DRC deck
  runs on a sample of windows only, so such remnants are removed by script after the grid
  is built rather than found by the deck.
