Kernite-RQT integration notes
=============================

``kernite_rqt`` is delivered as one flat hard block of 223.344 x 111.780 um on ASAP7. Its
signal pins sit on M4 and M5 at the die edge and its supply pins on M9. These notes give
what the chip must provide around the block and what it can rely on. Ports, beat formats
and registers are defined in the Kernite-RQT interface.

Every figure comes from the closing run signoff-4, a whole ``make signoff`` of commit
8a8244a (Runs). Sign-off figures are those of its sign-off command, and timer figures come
from the ``make views`` and ``make check-views`` of the same run, on the layout that the
sign-off judged (its DEF has a SHA-256 beginning ef383c3f19c1). That layout is the filled
layout of release 1.6, to which the reset gate stage adds 12 cells. The tables of clock
insertion, of the timing model against the block and of the macro clock arrivals, in every
section, are instead from run signoff-10 (``make check-views`` and ``make macro-clocks``) on the
finished layouts with the gates, whose DEFs are listed in Releases.

Pins
----

Each signal pin is a rectangle of 0.024 x 0.084 um that touches the die edge. Positions
are those of the pin centres, from the lower left corner of the die. The north edge has no
pins.

.. list-table::
   :header-rows: 1
   :widths: 10 8 44 38

   * - Edge
     - Layer
     - Ports
     - Position (um)
   * - west
     - M4
     - ``coef_*`` (77 inputs) and ``coef_ready``
     - y = 46.38 to 53.77
   * - east
     - M4
     - ``res_*`` (114 outputs) and ``res_ready``
     - y = 46.38 to 63.37
   * - south
     - M5
     - ``s_axil_*`` (57 inputs, 41 outputs)
     - x = 21.13 to 46.48
   * - south
     - M5
     - ``clk``, ``cfg_clk``, ``rst_n``, ``cfg_rst_n``
     - x = 111.66, 103.69, 119.63, 103.79
   * - south
     - M5
     - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - x = 7.69 to 215.15
   * - top
     - M9
     - ``VDD`` (60 straps) and ``VSS`` (61 straps), 0.8 um wide, each net at a pitch of
       3.64 um, from y = 2.151 to 109.629
     - ``VSS`` from x = 2.27 and ``VDD`` from x = 4.09 (left edges), alternating every
       1.82 um

The abstract obstructs all layers from M1 to M9 over the whole die, and no wiring of the
chip may cross the block. The chip's grid must join the M9 straps with vias from above,
because M9 around them is obstructed.

Clocks
------

``clk`` runs at 1.0 GHz and ``cfg_clk`` at 500 MHz, divided from the same source outside
the block. The block times the paths between the two as synchronous paths, with rising
edges of ``cfg_clk`` coincident with every second rising edge of ``clk`` at the block's
pins. The chip must deliver the two clocks to the pins with a skew of at most 20 ps, in
either direction, at all corners. The block's constraints add 20 ps to the setup and hold
uncertainty of each crossing between the domains, so any skew within that bound is
already covered by the block's sign-off. There is no synchronizer, and a larger skew
cannot be repaired from outside the block.

The two trees inside the block are balanced against each other. A chain of five BUFx4
cells between the ``cfg_clk`` pin and its tree brings the mean latency of ``cfg_clk`` at
its registers to that of ``clk`` (Clock tree balance). The clock tree stage sets the chain
by its estimate at SS, which for signoff-4 put the means at 212.8 ps for ``clk`` and
216.5 ps for ``cfg_clk``. After routing, ``cfg_clk`` reaches its registers 21.2 ps after
``clk`` at the slow corner and 7.8 ps after it at the fast corner (table below). Because
sign-off times the crossings with both trees propagated, this asks nothing of the chip
beyond the 20 ps at the pins. The SRAMs' clock pins hang on the register tree.

The insertion delay from each clock pin to the clock pins of the registers is given below
for an ideal edge at the pin and without derates, from the timer on the final layout with
a fresh extraction (``make check-views``). The SRAMs are left out. With the sign-off's
derates of 5% the early and late figures spread by that share. The clocks check of
signoff-4 measured a mean arrival of 189.9 ps for ``clk`` and 200.3 ps for ``cfg_clk`` at
SS, and 114.1 ps and 117.3 ps at FF, which also counts the BUFx8 cell that the constraints
put in front of each clock pin.

.. include:: clock_insertion.inc

Resets
------

``rst_n`` and ``cfg_rst_n`` are synchronous and active low, each in its own clock domain,
and must meet setup and hold at the pins like any other input (budgets below). They may be
asserted independently. Each must be held for at least two cycles of its clock. The
Kernite-RQT interface (Resets, and Requests that meet) defines the behaviour in full.

Each reset also holds its port's request readys low within the cycle in which it falls,
through a gate in front of each ready's output buffer, so a reset pin reaches
``coef_ready``, ``s_axil_awready``, ``s_axil_wready`` or ``s_axil_arready`` without a
register between. ``rst_n`` crosses the block from its south pin to ``coef_ready`` on the
west edge in 144 to 150 ps at SS, so it must arrive within 100 ps of the clock edge (table
below), and both resets must come glitch-free from a register of the reset controller.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Reset
     - Domain
     - While it is asserted alone
   * - ``rst_n``
     - ``clk``
     - ``coef_ready`` is low from the moment ``rst_n`` falls and ``res_valid`` after the
       first edge that samples it low, the TUs in flight and the held beats are dropped, and
       the error flags and counters clear. The AXI4-Lite slave goes on serving, the
       configuration registers keep their values, and STATUS, TU_COUNT, CTU_COUNT and ERROR
       read 0.
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - ``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` are low from the moment
       ``cfg_rst_n`` falls, ``s_axil_bvalid`` and ``s_axil_rvalid`` after the first edge
       that samples it low, and the registers return to their reset values. The core goes
       on, TUs already issued keep the configuration in their descriptors, and a CTU record
       taken meanwhile samples the reset values.

Streams
-------

The west and east streams use valid/ready handshakes in which a beat moves at a rising
edge of ``clk`` where both are high. Each output except ``coef_ready`` comes from a
register, and ``coef_ready`` is its register ANDed with ``rst_n``. Each input except
``res_ready`` goes to exactly one register. ``res_ready`` drives the load enables
of the east output register, so it has the same 450 ps input budget but a fan-out inside
the block. The entropy decoder may hold ``coef_valid`` high with the next beat at any
time. The block lowers ``coef_ready`` itself where it must hold back the last quad of a
4x4 TU.

Port budgets
------------

Each port has a budget, the time that the chip may take outside the block. An input may
change up to the max input delay after the clock edge and must hold until the min input
delay. An output is needed the max output delay before the next edge, and the chip's hold
at its end is the min output delay. Budgets count from the clock edge as it arrives at the
block's registers, not from the edge at the clock pin. At SS an input budget of 450 ps
therefore ends 450 ps plus the mean insertion delay of ``clk`` (table above) after the
edge at the ``clk`` pin.

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - Ports
     - Clock
     - Mode
     - Input, max / min (ps)
     - Output, max / min (ps)
   * - ``coef_*``, ``res_ready``, ``coef_ready``, ``res_*``
     - ``clk``
     - both
     - 450 / 0
     - 500 / 0
   * - ``s_axil_*``
     - ``cfg_clk``
     - both
     - 800 / 0
     - 800 / 0
   * - ``rst_n``
     - ``clk``
     - func
     - 100 / 0
     -
   * - ``rst_n``
     - ``clk``
     - shift
     - 450 / 0
     -
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - both
     - 450 / 0
     -
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - func
     - 500 / 0
     - 500 / 0
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``cfg_clk``
     - func
     - 1000 / 0
     - 1000 / 0
   * - ``scan_in``, ``scan_out``
     - own clock
     - shift
     - 4000 / 0
     - 4000 / 0

The committed constraints find the mean clock arrival when they are read, with procedures
that the sign-off command installs. The handed-over constraints (``kernite_rqt_func.sdc``
and ``kernite_rqt_shift.sdc``) are written by the timer after the tree and hold the
budgets as plain numbers, each with ``-reference_pin`` on the clock pin of one register,
the one whose arrival lies nearest the mean at all corners. For the layout of signoff-4
these are ``u_column_engine.finished_odd[0][24]$_DFF_P_/CLK`` for ``clk`` and
``u_config_regs.read_tu_count[21]$_SDFF_PP0_/CLK`` for ``cfg_clk``, in both modes. Read
with the netlist and a SPEF file, they need nothing else. Sign-off chooses its reference
register at each corner separately. A port path that shares more of the tree with the
written one gets more common-path credit than at sign-off, and its slack read with these
files is optimistic by that credit.

The block was signed off with a BUFx4 driving each input (a BUFx8 on each clock) and a
load of 4 fF on each output. At the chip, the timing models state the same contract at the
pins, where their setup, hold and clock-to-output arcs count from the clock edge at the
block's clock pin, for the chip's own drivers and loads.

Scan
----

In functional mode ``scan_en`` must be held low. Scan shift holds ``scan_en`` high and
runs both clocks at 100 MHz (10 ns), still in step. The chains enter at ``scan_in`` and
leave at ``scan_out``:

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - Chains
     - Clock
     - Flip-flops
   * - 0 to 14
     - ``clk``
     - 617 in the even chains from 0 to 12, 618 in the odd chains and in chain 14
   * - 15
     - ``cfg_clk``
     - 214, all the ``cfg_clk`` flip-flops of the block

The lengths are those of the stitching's chain list for the layout of signoff-4. Chain 15
must be shifted with ``cfg_clk`` running. A load takes 618 cycles, which is 6.18 us at 100
MHz. Each scan flip-flop passes on the complement of the bit it took, so a chain of odd
length returns its input inverted. In shift mode the block has 5.72 ns of setup slack at
SS (signoff-4, at ``scan_out[7]``). The timing models are written for the functional mode.
The chip can time shift from the netlist, the SPEF and ``kernite_rqt_shift.sdc``.

Power
-----

On the bench's workload run, 50.1 us of activity with both clocks at speed, the block
draws 92.5 mW at TT (signoff-4, power check). Glitch power is left out, because the
activity comes from a simulation without cell delays.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Part
     - Power (mW)
   * - SRAMs (eight)
     - 61.4
   * - combinational cells
     - 15.8
   * - flip-flops
     - 10.9
   * - clock tree
     - 4.3
   * - total
     - 92.5
   * - of which leakage
     - 1.1

The SRAMs' share rests on their typical-only views and on the power per macro in the
sign-off configuration (4 mW for each 256x64 RAM and 3 mW for each register file), and the
power is an estimate.

Supply
------

The block's supply is VDD and VSS at a nominal 0.70 V, delivered on the M9 straps listed
under Pins. Sign-off measured the block's static drop at the workload's power with ideal
supplies on those straps (signoff-4, ir check). The worst points lie at the transpose
banks, ``u_transpose_buffer.u_bank2`` for VDD and ``u_bank0`` for VSS. The specification
allows a static drop of 2% per rail from the chip's supply to any cell. Because static
drops add across levels, the chip's grid may lose only the rest of the 2% on its way to
the block's M9 straps:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Rail
     - Drop inside the block
     - Left for the chip, up to the M9 straps
   * - VDD
     - 1.42% (9.97 mV)
     - 0.58% (4.0 mV)
   * - VSS
     - 0.96% (6.70 mV)
     - 1.04% (7.3 mV)

The drop rests on the same estimate of the SRAMs' power.

Views
-----

``make views`` builds the views from the finished layout into ``build/flow/views/``.
Nothing there is committed. Every view names the cell ``kernite_rqt``, and the
derivative's views, built by ``make CONFIG=kernite_rqt_8k views`` into
``build/flow_8k/views/``, name it ``kernite_rqt_8k`` (section Derivative), so the two
blocks can sit in one library.

.. list-table::
   :header-rows: 1
   :widths: 34 20 46

   * - File
     - Corner
     - Content and use
   * - ``kernite_rqt.gds``
     - all
     - the layout. The eight SRAM cells are empty, because the kit's example macros have
       no layout, and must be filled when the chip is merged.
   * - ``kernite_rqt.lef``
     - all
     - the abstract: size, pins as above, M1 to M9 obstructed over the die
   * - ``kernite_rqt.v``
     - all
     - the routed netlist with the scan chains stitched, without taps and fillers
   * - ``kernite_rqt.def``
     - all
     - the placed and routed design, with its pins and supply straps
   * - ``kernite_rqt_slow.lib``
     - SS, 0.63 V, 100 C
     - timing model, functional mode
   * - ``kernite_rqt_typical.lib``
     - TT, 0.70 V, 25 C
     - timing model, functional mode
   * - ``kernite_rqt_fast.lib``
     - FF, 0.77 V, 0 C
     - timing model, functional mode
   * - ``kernite_rqt_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - one a corner
     - parasitics of the routed layout. The three files hold the same extraction, because
       the kit has one set of RC rules.
   * - ``kernite_rqt_func.sdc``, ``kernite_rqt_shift.sdc``
     - all
     - the constraints of each mode as the timer wrote them, with drivers, loads, derates
       and uncertainties
   * - ``tech/tech.json``, ``tech/tech.tcl``, ``tech/rc.tcl``
     - SS, TT, FF
     - the technology set-up: libraries of each corner, don't-use list, clock-tree and
       hold buffers, fillers and tap cell, and the fitted RC table that the layout used

The set-up's clock-tree buffers are the cells that the tree stage placed: BUFx12f LVT in the
trees, at their leaves and at the macro clock pins, BUFx16f LVT at each root and BUFx4 LVT in
the ``cfg_clk`` delay chain. Its hold list is every RVT and LVT buffer off the don't-use list,
the cells that hold repair chooses from. In these layouts hold repair placed BUFx2 and BUFx4
RVT (1,752 to 4,264 and 381 to 1,695 of them in a layout), and a later setup repair moved up to
five of them to LVT and, in the speed grade, one to SLVT.

The views that time the SRAMs use their typical-only Liberty at all three corners, with
a derate of 10%. No port path crosses an SRAM, because the ports are registered at the
boundary, but the block's internal timing, its power and its supply drop rest on that
estimate.

Timing models
~~~~~~~~~~~~~

Each model is written in a session of its own corner, from the functional constraints
without their driving cells, which the model would otherwise count into every arc. For
each port it holds setup and hold against the port's clock and the clock-to-output delays,
late in the plain groups and early in the groups that carry an ``sdf_cond``. For each
clock pin it holds the insertion delay (min and max clock tree path), the minimum period
and the pulse widths. The setup and hold arcs include the block's derates (5%, and 10% on
the SRAMs) and none of its uncertainty. The clock-to-output and insertion arcs are
nominal, and the chip's derates act on them as on any cell. An output pin's capacitance is
the wire inside the block on that port, which the chip's timer adds to the load. Unused
inputs (``s_axil_awaddr[1:0]``, ``s_axil_araddr[1:0]`` and five bits of ``s_axil_wdata``)
have no arcs.

``make check-views`` compares each model with the block's own timing at the same corner.
It times the finished layout with a fresh extraction, undriven ports and the clocks
propagated, reads each arc of the model at an undriven pin with the constraints' 4 fF load
plus the pin's capacitance, and requires the arcs of ``coef_*``, ``s_axil_*``, ``res_*``
and ``coef_ready``, and the insertion delays, to agree within 1 ps. It also compares the
abstract with the DEF: size, each signal pin's name, direction, edge, layer and shape, the
supply straps on M9, and obstructions over the whole die on M1 to M8. Last, it reads the
constraints of each mode and requires that every port other than the clocks and
``scan_en`` has a max and a min budget given as a number, and that nothing is sourced and
no library is named, and that every view names the configuration's cell (the LEF macro, the
Liberty library and cell, the netlist's top module, the DEF and SPEF design and the GDS top
cell) and that the abstract has the configuration's fixed outline. It also compares each
reset's arc to its readys, ``rst_n`` to ``coef_ready`` and ``cfg_rst_n`` to the three AXI4-Lite
readys, late and early. On the finished layout of signoff-10 all items pass, and the largest
difference of an arc is 0.53 ps (the early arc of ``s_axil_arready`` at the slow corner). The table
gives, for each group of ports, the port with the largest requirement or delay, or the
smallest early delay. ``make check-views VIEWS_TABLES=doc`` rewrites it and the table of
insertion delays.

.. include:: model_against_block.inc

Derivative
----------

``kernite_rqt_8k`` is the same block at four samples per cycle, delivered as a hard block
of 232.416 x 116.370 um. Its ports, beat formats, registers, clocks, resets, modes, port
budgets and scan chains are those of ``kernite_rqt``, and everything above holds for it
except the figures in this section. Its figures come from the sign-off run signoff-5, a
whole ``make signoff`` of commit 1399694 (runs/signoff_5.rst), and from the ``make views``
and ``make check-views`` of its layout, whose DEF has a SHA-256 beginning 019b02468efe.

.. list-table::
   :header-rows: 1
   :widths: 10 8 44 38

   * - Edge
     - Layer
     - Ports
     - Position (um)
   * - west
     - M4
     - ``coef_*`` (77 inputs) and ``coef_ready``
     - y = 46.38 to 53.77
   * - east
     - M4
     - ``res_*`` (114 outputs) and ``res_ready``
     - y = 46.38 to 68.27
   * - south
     - M5
     - ``s_axil_*`` (57 inputs, 41 outputs)
     - x = 21.13 to 44.46
   * - south
     - M5
     - ``clk``, ``cfg_clk``, ``rst_n``, ``cfg_rst_n``
     - x = 116.22, 108.30, 124.14, 108.40
   * - south
     - M5
     - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - x = 8.08 to 223.84
   * - top
     - M9
     - ``VDD`` and ``VSS`` (63 straps each), 0.8 um wide, each net at a pitch of 3.64 um,
       from y = 2.151 to 114.219
     - ``VSS`` from x = 2.27 and ``VDD`` from x = 4.09 (left edges), alternating every
       1.82 um

The views are those of the Views section with ``kernite_rqt_8k`` in place of
``kernite_rqt`` in every file name and cell name. The clock insertion delays after routing,
from the timer on the final layout as above:

.. include:: kernite_rqt_8k/clock_insertion.inc

The ``cfg_clk`` delay chain again has five BUFx4 cells. The clock tree stage put the mean
latencies at 230.6 ps for ``clk`` and 220.1 ps for ``cfg_clk`` at SS by its estimate, and
after routing ``cfg_clk`` reaches its registers 9.6 ps after ``clk`` at SS and 0.4 ps after
it at FF (table above). The crossings are signed off with both trees propagated, so the
chip's task is again only the 20 ps of skew at the pins.

The derivative's timing models against its own timing, as ``make CONFIG=kernite_rqt_8k
check-views VIEWS_TABLES=doc/kernite_rqt_8k`` writes them:

.. include:: kernite_rqt_8k/model_against_block.inc

On the bench's workload run the derivative draws 103.9 mW at TT (signoff-5, power check):
61.4 mW in the SRAMs, 24.4 mW in combinational cells, 13.4 mW in flip-flops and 4.7 mW in
the clock tree, of which 1.1 mW is leakage. Its static drop, measured as for
``kernite_rqt``, leaves the chip this share of the 2%:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Rail
     - Drop inside the block
     - Left for the chip, up to the M9 straps
   * - VDD
     - 1.40% (9.79 mV), at ``u_transpose_buffer.u_bank2``
     - 0.60% (4.2 mV)
   * - VSS
     - 1.35% (9.46 mV), at ``u_transpose_buffer.u_bank0``
     - 0.65% (4.5 mV)

The power and the drop rest on the same estimate of the SRAMs' power as above.

ECO 1 (release 1.2)
-------------------

Release 1.2 adds the read-only register ERROR_CTU at offset 0x1C to both blocks (Kernite-RQT
interface, Registers). A read of 0x1C now returns the register with OKAY and a write there is
dropped with OKAY, where releases 1.0 and 1.1 answered SLVERR. Nothing else changes at the
ports. The blocks are the released layouts with an ECO on top, so the outline, pins, pin order,
supply straps, macros and clock tree are those of release 1.1, and every cell of release 1.1
keeps its place except the 126 (``kernite_rqt``) and 124 (``kernite_rqt_8k``) that fed only the
replaced read logic. The ECO layouts are built by ``make CONFIG=kernite_rqt_eco1 views`` and
``make CONFIG=kernite_rqt_8k_eco1 views`` into ``build/flow_eco1/views/`` and
``build/flow_8k_eco1/views/``. Their views keep the cell names ``kernite_rqt`` and
``kernite_rqt_8k``, so they replace the released ones.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - View
     - Change from release 1.1
   * - abstract (``.lef``)
     - none, the file is identical
   * - layout (``.gds``), netlist (``.v``), DEF
     - the ECO's cells and wires in ``config_regs``; replace
   * - timing models (``.lib``)
     - new and changed paths move arcs: at SS the setup of ``rst_n`` against ``cfg_clk`` by up
       to 120 ps and of ``cfg_rst_n`` against ``clk`` by up to 95 ps (the paths into
       ``error_ctu`` and ``read_error_ctu``), the clock-to-output delays of ``s_axil_rdata``,
       ``s_axil_bvalid`` and ``s_axil_bresp`` by up to 66 ps, and of ``scan_out[2]`` by up to 31
       ps, each the largest change over the arc's table in ``kernite_rqt``. The derivative's
       arcs move alike. The minimum period of ``cfg_clk`` rises from 703 to 734 ps, and from
       688 to 812 ps in ``kernite_rqt_8k``, against its period of 2 ns; replace
   * - parasitics (``.spef``)
     - the rerouted nets; replace
   * - constraints (``_func.sdc``, ``_shift.sdc``)
     - same budgets, other reference registers for ``-reference_pin`` (below); replace
   * - technology set-up (``tech/``)
     - none

The constraints' reference registers, nearest the mean clock arrival of each ECO layout, are
``u_transpose_buffer.square[0][9]$_DFFE_PP_/CLK`` for ``clk`` and
``u_config_regs.read_ctu_count[19]$_SDFF_PP0_/CLK`` for ``cfg_clk`` in ``kernite_rqt``, and
``u_row_engine.finished_odd[12][7]$_DFF_P_/CLK`` and ``u_config_regs.w_data[13]$_DFFE_PP_/CLK``
in ``kernite_rqt_8k``.

The new flops join the scan chains. In ``kernite_rqt`` chain 2 grows from 617 to 649 flops and
chain 15 from 214 to 246, so a load takes 649 cycles (6.49 us at 100 MHz). In ``kernite_rqt_8k``
chain 3 grows from 652 to 684 and chain 15 from 214 to 246, for 684 cycles. No chain changes the
parity of its length, so each still returns its input as before (inverted or not).

The figures of the ECO layouts come from run eco1-c, the sign-off of commit cfaf160 (Runs,
ECO 1 layouts), whose DEFs have SHA-256 beginning 685b7fedfdb7 (``kernite_rqt``) and
9b5647e1263a (``kernite_rqt_8k``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``kernite_rqt``
     - ``kernite_rqt_8k``
   * - Setup slack at SS, both modes
     - +44.0 ps
     - +58.9 ps
   * - Hold slack at FF, both modes
     - +7.7 ps
     - +10.3 ps
   * - Power on the workload at TT (estimate)
     - 92.6 mW
     - 104.0 mW
   * - Static drop, VDD and VSS (estimates)
     - 1.42% and 0.96%
     - 1.40% and 1.35%
   * - Port skew at the registers (clocks check)
     - 8.9 ps
     - 17.9 ps

The drops leave the chip the same share of the 2% as in release 1.1, and the timing models
hold the new arcs. The clock insertion delays of the ECO layouts, from the timer on each final
layout as above:

.. include:: kernite_rqt_eco1/clock_insertion.inc

.. include:: kernite_rqt_8k_eco1/clock_insertion.inc

Speed grade at 1.2 GHz (release 1.3)
------------------------------------

``kernite_rqt_8k_1200`` is ``kernite_rqt_8k`` with ECO 1, the function of
``kernite_rqt_8k_eco1``, closed with ``clk`` at 1.2 GHz (833 ps) and ``cfg_clk`` at 600 MHz
(1,666 ps, still divided by two from the same source and in step with every second ``clk``
edge). Everything in the Derivative and ECO 1 sections holds for it except what this section
gives. Its figures come from the sign-off run signoff-7, a whole ``make signoff`` of commit
c444bcb (runs/signoff_7.rst), and from the ``make views`` and ``make check-views`` of its
layout, whose DEF has a SHA-256 beginning 0c8664806173.

Footprint and pins. The outline is the derivative's, 232.416 x 116.370 um, and every pin, the
M9 supply straps included, has the layer, rectangle, place and order of the derivative's
signed-off DEF (sign-off ``frozen`` against that DEF; ``make check-pins``), so the pin table of
the Derivative section holds unchanged and the chip's floorplan takes either block. The
abstract has the derivative's size and all 330 of its pins (``make CONFIG=kernite_rqt_8k_1200
check-views``).

Clocks. The chip must deliver ``clk`` at 833 ps and ``cfg_clk`` at 1,666 ps with a 50% duty
cycle, within 20 ps of each other at the pins, as before. The port budgets are the same figures
in ps as the derivative's (450 ps into and 500 ps out of the streams, 800 ps on AXI4-Lite,
450 ps on ``cfg_rst_n`` and 100 ps on ``rst_n``), so the chip has the same time outside the
block and the block 167 ps less of each ``clk`` port path and 334 ps less of each ``cfg_clk``
one. The clock insertion
delays after routing, from the timer on the final layout as above:

.. include:: kernite_rqt_8k_1200/clock_insertion.inc

The ``cfg_clk`` delay chain again has five BUFx4 cells, and the clock tree stage put both
trees' mean latency at 222.4 and 222.0 ps at SS by its estimate. After routing, ``cfg_clk``
reaches its registers 21.2 ps after ``clk`` at SS and 7.1 ps after it at FF (table above); the
clocks check of signoff-7 measured a mean arrival at the port registers of 197.5 ps for
``clk`` and 204.3 ps for ``cfg_clk`` at SS, with a port skew of 8.9 ps and 1.2 ps. The crossings
are signed off with both trees propagated, so the chip's task is again only the 20 ps of skew
at the pins. The block has 2.8 ps of setup slack at SS and 6.9 ps of hold slack at FF, both
modes, so the chip's clock skew at the pins must stay within the 20 ps that the constraints
already hold.

The timing models against the block's own timing, as ``make CONFIG=kernite_rqt_8k_1200
check-views VIEWS_TABLES=doc/kernite_rqt_8k_1200`` writes them:

.. include:: kernite_rqt_8k_1200/model_against_block.inc

Power and drop. On the bench's workload run the grade draws 126.3 mW at TT (signoff-7, power
check), 1.22 times the derivative's: 73.5 mW in the SRAMs (with 4.8 and 3.6 mW per macro in
the sign-off configuration, scaled with the clock), 30.9 mW in combinational cells, 15.8 mW in
flip-flops and 6.1 mW in the clock tree, of which 1.2 mW is leakage. Its static drop, measured
as for ``kernite_rqt``, leaves the chip this share of the 2%:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Rail
     - Drop inside the block
     - Left for the chip, up to the M9 straps
   * - VDD
     - 1.68% (11.7 mV), at ``u_transpose_buffer.u_bank3``
     - 0.32% (2.3 mV)
   * - VSS
     - 1.62% (11.3 mV), at ``u_transpose_buffer.u_bank1``
     - 0.38% (2.7 mV)

The chip's grid therefore has less than half of the derivative's share: it must bring VDD to
the block's M9 straps within 2.3 mV of its supply. The power and the drop rest on the
SRAMs' typical-only views and are estimates.

Scan. The chains are those of ``kernite_rqt_8k_eco1``: chains 0 to 14 hold 654 or 655 ``clk``
flops and chain 15 the 246 ``cfg_clk`` flops, so a load takes 655 cycles (6.55 us at 100 MHz).
Shift runs at 10 ns as before, with 5.75 ns of setup slack at SS (signoff-7); the shift
constraints are unchanged.

Views. ``make CONFIG=kernite_rqt_8k_1200 views`` builds them into
``build/flow_8k_1200/views/``, with ``kernite_rqt_8k_1200`` in every file name and cell name,
so the grade sits in one library beside ``kernite_rqt_8k``. Against the derivative's views:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - View
     - Against ``kernite_rqt_8k``
   * - abstract (``.lef``)
     - the same size, pins, supply straps and obstructions; only the cell name differs
   * - layout (``.gds``), netlist (``.v``), DEF, parasitics (``.spef``)
     - a new layout: synthesized and laid out again, 92 clock gates where the derivative has
       20, SLVT on 18.9% of the cells
   * - timing models (``.lib``)
     - new arcs at 833 and 1,666 ps, from the grade's own layout
   * - constraints (``_func.sdc``, ``_shift.sdc``)
     - periods of 833 and 1,666 ps in the functional mode, the same budgets in ps, shift
       unchanged, and the grade's own reference registers
   * - technology set-up (``tech/``)
     - the grade's RC table (``tech/rc.tcl``)

Spare base and ECO 2 (release 1.4)
----------------------------------

``kernite_rqt_8k_spares`` is a production base of the derivative with ECO 1's function, laid
out again with 62 spare clusters so that a late change can be made on the metal masks alone.
``kernite_rqt_8k_eco2`` is the first such change, ERROR bit 3 (Kernite-RQT interface,
Registers), made on that base's signed-off layout. Everything in the Derivative and ECO 1
sections holds for both except what this section gives.

Footprint and pins. Both keep the derivative's outline, 232.416 x 116.370 um, and every pin, the
M9 supply straps included, with the layer, rectangle, place and order of the derivative's
signed-off DEF, so the chip's floorplan takes ``kernite_rqt_8k``, ``kernite_rqt_8k_eco1``,
``kernite_rqt_8k_1200``, ``kernite_rqt_8k_spares`` or ``kernite_rqt_8k_eco2`` in the same place.
The abstracts equal the derivative's apart from the cell name (``make check-views``).

Spares. Each cluster holds a scan flip-flop, a tie cell and eight gates (two INVx1, BUFx2,
NOR2x1, AND2x2, OR2x2, OAI22x1, AO32x1), tied off and dont_touch, with the gates' outputs open.
The 54 ``clk`` flip-flops and the 8 ``cfg_clk`` ones, beside the configuration registers, are
sinks of ungated leaves of their trees and sit on the scan chains of their clock, so the chains
and the shift constraints are those of the spare base: chains 0 to 14 hold 658 or 659 flops and
chain 15 holds 254, and a load takes 659 cycles. build/flow_8k_spares/spares.txt lists every
cluster with its place and clock.

A metal-only change. The change is a patch on the patched sources (eco/), synthesized as the base
was. The ECO configuration reads the base's finished database and never writes it: flow/eco2
binds the change to spare cells and routes only the changed nets on M1 to M7. Sign-off's
``frozen`` check holds the ports, pins, pin order, outline, placement, base layers, clock tree
and the M8, V8 and M9 layers to the base's signed-off DEF, and the ECO's goals hold its cells
added, removed, moved and resized at 0. ``make CONFIG=kernite_rqt_8k_eco2 mask-layers`` compares
the two GDS files; for ECO 2 the masks to order again are M1 to M7 and V1 to V6, and V7, M8, V8,
M9 and every layer inside the cells are unchanged:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Layer
     - GDS
     - ECO 2 against the spare base
   * - M1 to M7
     - 19, 20, 30, 40, 50, 60, 70
     - changed (the rerouted nets and their pin access)
   * - V1 to V6
     - 21, 25, 35, 45, 55, 65
     - changed
   * - V7, M8, V8, M9
     - 75, 80, 85, 90
     - unchanged
   * - the cells' own layers (active, gate, V0 and the cells' M1)
     - 
     - unchanged: every cell keeps its master and place

Views. ``make CONFIG=kernite_rqt_8k_spares views`` and ``make CONFIG=kernite_rqt_8k_eco2 views``
build them into ``build/flow_8k_spares/views/`` and ``build/flow_8k_eco2/views/`` with the
cell names ``kernite_rqt_8k_spares`` and ``kernite_rqt_8k_eco2``. ECO 2's abstract equals the
base's apart from its name; its layout, netlist, parasitics and timing models are new, since 41
nets and 21 spare cells changed.

The clock insertion delays and the timing models against the block, from ``make check-views``
on each final layout in the release run release-1.4 (``make CONFIG=NAME check-views
VIEWS_TABLES=doc/NAME`` writes these tables):

.. include:: kernite_rqt_8k_spares/clock_insertion.inc

.. include:: kernite_rqt_8k_spares/model_against_block.inc

.. include:: kernite_rqt_8k_eco2/clock_insertion.inc

.. include:: kernite_rqt_8k_eco2/model_against_block.inc

Low-power derivative (release 1.5)
----------------------------------

``kernite_rqt_8k_lp`` has the function, ports, registers, clocks, resets, port budgets and
scan chains of ``kernite_rqt_8k_eco2`` and draws less power on the same workload. It keeps the
derivative's outline, 232.416 x 116.370 um, and every pin with the layer, rectangle, place and
order of the derivative's signed-off DEF, and its abstract equals the derivative's apart from
the cell name (``make check-views``). Everything in the Derivative, ECO 1 and Spare base sections
holds for it except what this section gives. It has 60 spare clusters of the spare base's mix,
sized from its own synthesis.

Power. Each macro clock pin and each group of 16 or more registers is clocked through a gate
(Kernite-RQT specification, Low-power derivative). On the locked workload, dense 32x32 TUs in
4:4:4 with cross-component prediction on, sign-off's power check gives:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Part
     - ``kernite_rqt_8k_eco2`` (mW)
     - ``kernite_rqt_8k_lp`` (mW)
     - Difference (mW)
   * - transpose banks, four macros
     - 34.09
     - 25.58
     - -8.52
   * - luma banks, two macros
     - 13.64
     - 10.26
     - -3.39
   * - coefficient banks, two macros
     - 13.68
     - 13.50
     - -0.18
   * - the seven units with new register gates
     - 8.58
     - 5.45
     - -3.14
   * - transform engines
     - 21.65
     - 22.21
     - +0.57
   * - clock tree
     - 4.73
     - 5.06
     - +0.34
   * - hold buffers
     - 0.64
     - 1.35
     - +0.71
   * - repair buffers and other top-level cells
     - 6.77
     - 5.95
     - -0.82
   * - configuration registers, port buffers, scan and spares
     - 0.43
     - 0.44
     - +0.01
   * - total (power_mw)
     - 104.21
     - 89.79
     - -14.43

Both columns are from run signoff-9 (``make CONFIG=kernite_rqt_8k_lp power-report``), and both
include 28.0 mW of fixed macro power. By kind, internal power falls from 55.35 to 41.44 mW and
switching from 19.79 to 19.27 mW, leakage stays at 1.07 mW, and the clock cells rise from 4.88 to
5.41 mW. The drop at this power is 1.05% on VDD and 1.01% on VSS.

The macro saving is only as large as the macro models make it. Their Liberty charges each clock
edge about 2.69 mW per pin at 1.0 GHz whether the macro is enabled or not, so the gates save
that figure for each idle cycle of a pin. A compiled SRAM that draws less when disabled would
give a smaller saving, and a chip that models its SRAMs so should take the macro rows as an upper
bound. On this workload the transpose banks' pins idle 40% of the cycles, the luma banks' 62%
and 64% and the coefficient banks' 3.5%.

Gated macro clocks. Each macro clock pin is driven by its own ICGx3 beside the pin, fed from the
input of the nearest leaf buffer of ``clk``, so the macro pins see the clock later than the
registers' mean by the gate's delay. A macro clock pin does not toggle in a functional cycle with
no access of its port, and every macro pin toggles in scan shift, since ``scan_en`` opens every
gate. Arrival at each macro clock pin against the registers' mean, from the layout of run
signoff-10 (``make CONFIG=kernite_rqt_8k_lp check-views macro-clocks VIEWS_TABLES=doc/kernite_rqt_8k_lp``):

.. include:: kernite_rqt_8k_lp/macro_clocks.inc

.. include:: kernite_rqt_8k_lp/clock_insertion.inc

.. include:: kernite_rqt_8k_lp/model_against_block.inc
