Kernite-RQT specification
=========================

Kernite-RQT is the residual decoder of an HEVC range-extensions video decoder core. It
takes the transform-tree syntax and the scaled transform coefficients of Main 4:4:4 12 and
narrower profiles from the entropy decoder, and returns the residual samples that intra
and inter reconstruction add to the prediction. The chip holds two decoder cores with one
instance each. The block is one flat level, ``kernite_rqt``, on ASAP7 at a core clock of
1.0 GHz, with eight SRAMs. Ports, beat formats and registers are defined in
doc/interface.rst; this page defines the design behind them. Clause numbers refer to
ITU-T H.265, "High efficiency video coding".

Data flow
---------

Data moves west to east through one pipeline. Coefficients enter on the west edge, which
faces the entropy decoder, and residuals leave on the east edge, which faces
reconstruction. TUs leave in the order in which the tree walker issues them, so a luma TU
always leaves ahead of the chroma TUs of its transform unit.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Unit
     - Function
   * - ``input_stage``
     - west skid buffer, beat decode, coefficient writes into the free coefficient bank,
       and the hold of a 4x4 TU's last quad described under Latency
   * - ``tree_walker``
     - walks the transform tree from the syntax records, infers the implied splits
       (maximum transform size, intra PART_NxN, inter split), lays out the chroma blocks of
       every chroma format, and issues one descriptor per TU with transform type, transform
       skip, bypass, rotation, RDPCM direction, ResScaleVal and the sampled configuration
   * - ``coef_buffer``
     - two single-port 256x64 banks in ping-pong, one TU each, with a written flag per word
       so that words never written read as zero; reads columns in order, and reads a
       rotated 4x4 TU backwards, which applies the rotation without extra cycles
   * - ``transform_engine`` (``u_column_engine``, ``u_row_engine``)
     - 1-D inverse transform with the exact integer matrices of 8.6.4.2; the even-odd
       split lets 32 accumulators serve one 32-point line or a shorter one; columns are
       rounded with a shift of 7 and clipped to 16 bits, rows shifted by 20 minus the bit
       depth; transform-skip and bypass TUs pass through unchanged
   * - ``transpose_buffer``
     - four two-port 64x64 banks with bit mask between the passes, in alternating
       placement under the line interlock below; a register transpose for 4x4 TUs
   * - ``post_process``
     - transform-skip scaling and horizontal or vertical RDPCM
   * - ``cross_component``
     - keeps each luma TU's residual in one of two single-port 256x64 banks (ping-pong) and
       adds the scaled luma residual to both chroma TUs in 4:4:4
   * - ``output_stage``
     - east skid buffer and residual beat formatting
   * - ``config_regs``
     - AXI4-Lite slave and registers on ``cfg_clk``; the status counters and error flags
       count on ``clk`` and are read across
   * - ``sram_single_port_256x64``, ``sram_two_port_64x64``, ``clock_gate``
     - wrappers of ``fakeram_256x64``, ``fakeregfile_64x64`` and the ICG cell

Transform engine
~~~~~~~~~~~~~~~~

A coefficient i of an N-point transform acts as coefficient k = 32i/N of the 32-point
matrix, whose first N entries of row k are row i of the N-point matrix. Each lane
therefore forms the sixteen products of its coefficient with entries 0 to 15 of row k,
each a constant selected by k, and the other half of a 32-point row follows from the
even-odd symmetry of the matrix. The products of even k and odd k are summed into 16 even
and 16 odd accumulators, and a butterfly forms outputs n and 31 - n of a 32-point line.
The 4x4 DST has its own constants (29, 55, 74, 84) and no symmetry, so it skips the
butterfly. A 4-point line is taken whole in one cycle, whatever the number of lanes,
because it needs at most 16 products. Rows of even k also follow the 16-point symmetry
(and row 0 the 8-point one), which brings a cycle down to 44 constant products at four
lanes and 24 at two. Only the even-odd decomposition of the 32-point transform is taken
from "Architectures à base d'approximation des calculs" (section 3.3, on the
reconfigurable N-point architecture); the approximate transforms described there are not
conformant and are not used.

Transpose interlock
~~~~~~~~~~~~~~~~~~~

The transpose banks hold exactly one 32x32 TU of 16-bit intermediates, in bank y mod 4
for row y. TUs that use the banks alternate between two placements, so that column c of
TU n+1 is written into the words that row c of TU n occupied. The column pass of TU n+1
can then overlap the row pass of TU n. TU n+1 may write a line only after the row pass of
TU n has read that line, counted after the read register and frozen while the row pass
stalls, or when the line lies outside TU n. A word is never read and written at the same
edge. 4x4 TUs use a register transpose and do not toggle the placement. Mixed sizes and
back-pressure on ``res_ready`` are the cases that break a design without this rule, and
the bench runs both.

Clocks, resets and modes
------------------------

``clk`` is the core clock at 1.0 GHz. ``cfg_clk`` is a second clock port at 500 MHz,
divided from the core clock outside the block. The constraints define it as a clock of
twice the core period with edges coincident with ``clk``, so every path between the two
domains is timed as a synchronous path and no synchronizer is used. The chip must
deliver the two clocks to the block's pins within 20 ps of each other, and the
constraints add that skew to the setup and hold uncertainty of every crossing
(doc/integration.rst).

Every flip-flop uses synchronous reset, and each reset acts on its own domain alone, as
doc/interface.rst describes. The tree walker samples the configuration at the CTU record
and copies the fields that later units use (bit depths, chroma format, tool enables) into
every TU descriptor, which travels with its TU to the east port. A register write in
mid-CTU therefore takes effect at the next CTU and never changes a TU already issued.

A synchronous reset clears a ready register only at the edge that first samples the reset low,
and that edge would still complete a handshake whose data the same edge clears. Each request
ready (``coef_ready``, ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``) is therefore
its unit's register ANDed with its port's reset in ``kernite_rqt``, and falls with the reset.
The path from the ``rst_n`` pin on the south edge to ``coef_ready`` on the west edge crosses
the block within the cycle. It takes 144 to 150 ps at SS, so ``rst_n`` has a budget of 100 ps.
At 1.2 GHz that leaves 17 ps by the flow's extraction after the 500 ps of ``coef_ready``, 30 ps
of uncertainty and the derates on the clock's arrival. ``cfg_rst_n`` keeps 450 ps, since its
path to the three AXI4-Lite readys stays on the south edge within a ``cfg_clk`` cycle and keeps
over 200 ps.

The functional mode runs both clocks at speed with ``scan_en`` low. The scan shift mode
holds ``scan_en`` high and runs both clock ports at 10 ns. Chain 15 holds only ``cfg_clk``
flip-flops and chains 0 to 14 the core domain's, balanced within 10%, so no chain crosses a
clock and no lockup latch is needed. Clock gates are the kit's ICG cells behind the
``clock_gate`` wrapper, with the test enable tied to ``scan_en``. The enable of every gate
over registers with a synchronous reset is forced on while its domain's reset is asserted,
because the reset must reach registers whose gate would otherwise stay closed. Gates over
registers without a reset, and the macro clock gates of the low-power derivative, follow
their load or access alone (section Low-power derivative).

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 34 18 18 30

   * - Instance
     - Macro
     - Size (um)
     - Use
   * - ``u_coef_buffer/u_bank0``, ``u_bank1``
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - one 32x32 TU of coefficients each, word = column quad
   * - ``u_transpose_buffer/u_bank0`` to ``u_bank3``
     - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - one 32x32 TU of 16-bit intermediates, bank = row mod 4
   * - ``u_cross_component/u_luma0``, ``u_luma1``
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - one 32x32 luma residual TU each

The macros' views are typical only, so they carry a 10% derate, and every figure that
rests on them is an estimate. All their pins are on the west edge of the macro on M4, and
they block M1 to M4. The kit's model of ``fakeregfile_64x64`` has the wrong ports, so the
project has its own, and the read data of every macro is registered in its wrapper.

Budgets
-------

Throughput
~~~~~~~~~~

The number of samples that each pass moves per cycle, ``SAMPLES_PER_CYCLE``, sets the
size of the engines. It was planned at 4 and settled at 2 by the first synthesis, which
placed the block in 61,105 cells at 2 against 67,498 at 4; 2 is the nearer to the planned
50,000 (runs/first_synthesis.rst). The RTL builds at either value. Its default is 2 unless
the define ``KERNITE_SAMPLES_PER_CYCLE`` gives another, which only the design description
of the derivative ``kernite_rqt_8k`` does (section Derivative at four samples per cycle).

At four samples per cycle a 32x32 TU takes 256 cycles in each pass. The input, the two
passes and the output overlap through the coefficient ping-pong and the alternating
transpose. The row pass of TU n+1 can start once quad row 0 of its last column has been
written, so the period per TU is 256 cycles plus at most 8 of overhead. A 64x64 4:4:4 CTU
of twelve 32x32 TUs then takes at most 3,168 cycles in steady state, against the
requirement of 3,200. Syntax records add a few input beats per TU, which are hidden
because the input runs one TU ahead of the passes. At two samples per cycle every figure
doubles: 512 cycles per 32x32 TU and a bound of 6,400 cycles per CTU, which is 8K at
15 frames/s. The bench measures 6,144 cycles per CTU at 2 and 3,100 at 4, so release 1.0
meets the 6,400-cycle bound of its own lane count, and the derivative meets the
requirement of 3,200.

Latency
~~~~~~~

The latency of a 4x4 TU runs from the edge at which its last coefficient beat is accepted
to the edge at which its last residual beat is accepted, with ``res_ready`` high,
whatever traffic precedes it. The limit is 25 cycles.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Cycles
     - Edge
   * - West port register
     - 1
     - 1
   * - Coefficient buffer write, TU issued
     - 1
     - 2
   * - Four column reads, SRAM and read register
     - 5
     - 7
   * - Column engine (products, accumulate, butterfly, round and clip)
     - 4
     - 11
   * - Register transpose, four rows issued
     - 4
     - 15
   * - Row engine
     - 4
     - 19
   * - Post-processing
     - 1
     - 20
   * - Cross-component
     - 1
     - 21
   * - East port register and acceptance
     - 2
     - 23

An idle pipeline gives 23 cycles. Behind other TUs, the input stage holds any quad that
could close a 4x4 TU until the transpose buffer signals that the work owed ahead of it lets
it leave in time (``tu4_ok``). That signal promises at most 19 edges from the TU's issue to
its last beat leaving the row engine, which with 2 edges ahead of the issue and 4 behind
it gives 25. Because ``coef_ready`` comes from a register, a quad that could close a 4x4
TU is accepted only once every earlier closing quad is reflected in ``tu4_ok``; elsewhere
the west port takes a beat every cycle.

The table holds at either value of ``SAMPLES_PER_CYCLE``, because a 4-point line is taken
whole in one cycle in both. The bench measures 23 cycles as the worst over every 4x4 TU of
its latency run. On malformed input the hold is not guaranteed: a BLOCK record inside an
open block waits for its bank, and the quad that closes that block can then be issued up
to 17 cycles after its acceptance.

Floorplan
---------

The die is a rectangle twice as wide as it is tall. Its core area is the synthesized cell
area with scan (flip-flops counted at the size of their scan twins) plus the macro area of
3,745 um2, over a starting utilization of 53%, with a margin of 2.16 um around the core.
At two samples per cycle this gave a die of 223.344 x 111.780 um and a core of
219.024 x 107.460 um, which were fixed at the RTL freeze. The floorplan settings hold that
outline, so the abstract keeps its size whatever later netlists need, and the floorplan
step prints the utilization that the current netlist gives in it. Coefficients enter on the
west edge, residuals leave on the east edge, and the AXI4-Lite, scan, reset and clock pins
sit on the south edge, with ``clk`` at its middle.

The core is cut into five bands from west to east, each as wide as its modules' cell and
macro area at an even density, and no narrower than its macros and their pin room need.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Band
     - x (um)
     - Contents
   * - West
     - 2.2 to 48.4
     - coefficient banks against the north and south edges, pins facing east; input
       stage, tree walker and registers between them, opposite the ``coef_*`` pins
   * - Column
     - 48.4 to 93.5
     - column engine
   * - Transpose
     - 93.5 to 126.9
     - the four transpose banks in two columns of two against the north and south edges,
       pins facing the channel between them; buses cross the banks on M5 to M7
   * - Row
     - 126.9 to 184.4
     - row engine and post-processing
   * - East
     - 184.4 to 221.2
     - luma banks against the north and south edges, pins facing west; cross-component
       unit and output stage between them, opposite the ``res_*`` pins

The die is over 100 um tall, so the banks of each pair are stacked, and the channel
between them is 23.5 um, above the 15 um that the stream pins and their logic need. Each
macro is placed flush with the core edge, with a 0.54 um halo and a 1.62 um soft keep-out
along its pins for hold buffers. Signals route on M1 to M7. The supply mesh runs on M8
(horizontal, 0.08 um straps at a 5.4 um pitch) and M9 (vertical, 0.8 um straps at a
3.64 um pitch for each net), with cell rails on M1 and M2 and via stacks between them.
Every macro's M4 supply pins are tied straight to the M9 straps over them by via stacks.
A stack's V5 is a single cut in this kit, so a register file pin needs several stacks: at
this pitch each net's straps cross every register file pin at least twice wherever the
macro lies, and the register files' stacks have four columns of cuts. The pitch is the
smallest at which the two nets' straps stay 1 um apart (M9.S.8). The mesh is sized by the
static drop: with 4 mW for each 256x64 RAM and 3 mW for each register file on top of the
cells' power, the drop is held under the limit of 2% per rail (runs/supply_grid.rst).

Derivative at four samples per cycle
------------------------------------

The derivative ``kernite_rqt_8k`` is the same RTL with ``SAMPLES_PER_CYCLE`` at 4, for 8K
at 30 frames/s. Its design description (designs/kernite_rqt_8k.json) sets the define
``KERNITE_SAMPLES_PER_CYCLE``, which gives the parameter's default, since the testbench
instantiates ``kernite_rqt`` and overrides no parameter. Ports, clocks, modes, resets,
memories, budgets and pin sides are those of release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - ``kernite_rqt`` (release 1.0)
     - ``kernite_rqt_8k``
   * - Samples per cycle
     - 2
     - 4
   * - Throughput bound, 64x64 4:4:4 CTU
     - 6,400 cycles (6,144 measured)
     - 3,200 cycles (3,100 measured)
   * - 4x4 TU latency
     - 25 cycles (23 measured)
     - 25 cycles (23 measured)
   * - Planned size
     - 61,105 placed cells
     - 67,000 placed cells
   * - Outline
     - 223.344 x 111.780 um
     - 232.416 x 116.370 um
   * - Cell name in the hand-off views
     - ``kernite_rqt``
     - ``kernite_rqt_8k``
   * - Flow settings
     - flow/config/kernite_rqt.mk and .tcl
     - flow/config/kernite_rqt_8k.mk and .tcl
   * - RC table
     - flow/layer_rc_fitted.tcl
     - flow/layer_rc_fitted_8k.tcl
   * - Sign-off configuration
     - signoff/kernite_rqt.toml
     - signoff/kernite_rqt_8k.toml

The first synthesis of the released RTL at 4 gave 63,070 cells with 10,001 registers and
placed 66,941 cells (runs/first_synthesis_8k.rst), which sets the planned size of 67,000
placed cells, 34% above the requirements' 50,000. The outline follows the rule of the
Floorplan section from that synthesis and is fixed in the derivative's settings.

The floorplan keeps the five bands, the macro edges and facings and the pin sides. The
floorplan step sizes the bands from the modules' synthesized areas, so the column and row
bands widen with the engines and the transpose band moves east:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Band
     - x in release 1.0 (um)
     - x in the derivative (um)
   * - West
     - 2.2 to 48.4
     - 2.2 to 46.5
   * - Column
     - 48.4 to 93.5
     - 46.5 to 98.4
   * - Transpose
     - 93.5 to 126.9
     - 98.4 to 131.3
   * - Row
     - 126.9 to 184.4
     - 131.3 to 195.1
   * - East
     - 184.4 to 221.2
     - 195.1 to 230.3

The supply grid is the same, so the pitch rule holds at the register files' new places:
each net's M9 straps cross every register file pin at least twice, which the supply grid
step prints for each macro. The ``cfg_clk`` delay chain is sized by the same rule from
the ``clk`` tree's latency and again takes five buffers. The derivative's wires need
their own RC table, because release 1.0's reads its M6 capacitance 12.8% low
(runs/rc_fit_8k.rst), and stage margins of their own: 80 ps of setup at placement, 30 ps
at the clock tree and at global routing, and 15 ps of hold. After placement its setup
repair mends only the paths under the margin, and the estimate of the global routes is
scaled to the extraction (runs/margins_8k.rst).

ECO 1: first-error CTU register
-------------------------------

Release 1.2 adds ERROR_CTU at 0x1C (doc/interface.rst, Registers), which holds the CTU in
whose walk the first error since ERROR was last clear was seen, so a driver that has to
resynchronize can start from that CTU. It is made as a functional ECO on both released
layouts. The frozen RTL, bench, model, cases and flow scripts stay as they are and still
rebuild the released databases to the same DEF. The change is one patch, eco/error_ctu.patch,
which make applies to a copy of the RTL, bench and model in build/eco1/src, and a script in
flow/eco1/ that reads each released routed database and writes an ECO database of its own.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - ECO 1
   * - Logic
     - ``config_regs`` only: the capture register (32 flops on ``clk``), its read register (32
       flops on ``cfg_clk``), the read decode and the read mux; 0x1C is mapped, so the read
       and write responses change with it
   * - Configurations
     - ``kernite_rqt_eco1`` on the signed-off database of ``kernite_rqt``, and
       ``kernite_rqt_8k_eco1`` on that of ``kernite_rqt_8k``, each with its own build folder,
       views, record rows and sign-off configuration, on its base's locked limits
   * - Cell name in the views
     - unchanged (``kernite_rqt``, ``kernite_rqt_8k``), since the ECO's views replace the
       released ones in the chip
   * - What stays
     - pins, pin order, outline, supply grid, macros, every clock-tree cell, and every placed
       cell of the base except those that the changed logic replaces, each listed in the
       frozen table of the ECO's sign-off configuration with its reason
   * - New cases
     - tests/cases/eco1_* from their own generator; the locked cases are unchanged

The ECO script never writes its base's database. It reads the patched netlist, copies the
fan-in cones of the changed and new registers into a copy of the database (registers keep
their names, gates and nets get new ones), removes the cells that fed only the replaced
logic, and places the new cells in free sites next to the existing ``config_regs`` cells,
with every unchanged cell locked. The 32 ``cfg_clk`` flops join chain 15 and the 32 ``clk``
flops the shortest of chains 0 to 14. The new flops take their clocks from the ungated
leaves that already clock ``read_ctu_count`` and the core-domain ``error`` flops, and no
clock buffer is added or moved. Hold between the capture register and its read register is
a path between coincident edges of the two trees, so it is timed at FF before routing. The
touched nets are then routed incrementally, fill is put back, and the views are written
into the ECO's folder.

Speed grade at 1.2 GHz
----------------------

``kernite_rqt_8k_1200`` is the derivative with ECO 1, the function of
``kernite_rqt_8k_eco1`` exactly, laid out again from synthesis and closed with the core clock
at 1.2 GHz. It is pin-compatible with ``kernite_rqt_8k``, so the chip's floorplan takes either
block. It synthesizes the patched sources that ``kernite_rqt_8k_eco1`` builds (build/eco1/src)
at ``SAMPLES_PER_CYCLE`` = 4; the RTL and the patch do not change, and the four released
configurations rebuild to their released DEFs.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - ``kernite_rqt_8k`` (releases 1.1 and 1.2)
     - ``kernite_rqt_8k_1200``
   * - ``clk``, ``cfg_clk``
     - 1,000 ps, 2,000 ps
     - 833 ps, 1,666 ps, ``cfg_clk`` still divided by two, synchronous and with an even duty
       cycle (waveform {0 833})
   * - Shift mode
     - both clocks at 10 ns
     - unchanged
   * - Uncertainty, OCV, corners
     - 30 ps setup, 8 ps hold, 50 and 28 ps on crossings, 5% OCV, SS for setup, FF for hold
     - unchanged
   * - Port budgets
     - 450 ps into and 500 ps out of the streams, 800 ps on AXI4-Lite, 450 ps on
       ``cfg_rst_n``, 100 ps on ``rst_n``
     - the same figures in ps, so a ``clk`` port path keeps 167 ps less inside the block and
       a ``cfg_clk`` port path 334 ps less (866 ps for AXI4-Lite); the ``error_ctu`` capture
       cone from ``cfg_rst_n``, a ``cfg_clk`` to ``clk`` crossing, keeps 833 - 450 - 50 = 333 ps
   * - Synthesis
     - at 1,000 ps
     - at 1,000 ps: at 833 ps the netlist fills 56.54% of the core at the floorplan, against
       the floorplan check's 53.5% (runs/grade_synthesis.rst), so the grade keeps the
       structure of the 1,000 ps netlist and buys its slack after the floorplan
   * - Outline and pins
     - 232.416 x 116.370 um, pins from the band edges
     - the same outline; every pin on the layer and at the place that the derivative's
       signed-off DEF gives it, read by query into a committed table
       (flow/config/kernite_rqt_8k_1200_pins.txt) and fixed; the bands keep the derivative's
       edges, so the macros and the M9 supply pins stay where they are
   * - SLVT
     - at most 25% of cells (0% used)
     - at most 25% of cells; the flow takes SLVT only in a counted swap on the cones under
       each stage's margin, up to 16% of the cells at placement, 20% at the clock tree and
       22% at global routing
   * - Clock gates
     - as synthesized, one per enable (20)
     - each split after global placement into copies of at most 64 registers placed at
       their registers' centre (92), so the gated branches' clocks arrive with the ungated
       ones and the enable paths keep their time
   * - ``error_ctu`` capture registers
     - on the tree's leaves
     - on the tree's leaves too: they take a port, so their clock stays within the sign-off
       window of 5% of the period around the clock's mean, and the 333 ps crossing is closed by
       repair and SLVT
   * - Stage margins, RC table
     - 80, 30 and 30 ps of setup, 15 ps of hold; own table; global routes scaled by 0.918
     - the same margins and scale, measured again on the grade's layout (the placement and
       tree margins do not cover their stages there, an open item); its own RC table
       (flow/layer_rc_fitted_8k_1200.tcl), the mean of the fits of four of its layouts
   * - Macro power for the drop
     - 4 mW per 256x64, 3 mW per 64x64
     - 4.8 and 3.6 mW, scaled with the clock
   * - Throughput, latency
     - 3,200 cycles per CTU, 25 cycles of 4x4 latency
     - the same limits in cycles (3,100 cycles is 2.58 us per CTU at 1.2 GHz)
   * - Cell name in the views
     - ``kernite_rqt_8k``
     - ``kernite_rqt_8k_1200`` in every view; the abstract's size and pins equal
       ``kernite_rqt_8k``'s
   * - Settings and sign-off
     - flow/config/kernite_rqt_8k.mk and .tcl, signoff/kernite_rqt_8k.toml
     - flow/config/kernite_rqt_8k_1200.mk and .tcl, signoff/kernite_rqt_8k_1200.toml with
       its own build folder, views and record rows

The constraints are shared: constraints/func.sdc takes the core period from the Tcl variable
``core_period``, else the environment's ``CORE_PERIOD``, else 1,000 ps, and ``cfg_clk`` takes
twice that with its falling edge at half. The grade's flow settings set 833, and its sign-off
configuration sets it under each mode's ``vars``. The sign-off check ``frozen`` starts from the
derivative's signed-off DEF and keeps ports, pins, pin order and outline, and CI compares the
placed pins with the derivative's (``make ci-pins``), since the early check does not run
``frozen``.

Clocks. Before the split, the placer put each clock gate beside its enable logic, often a band
away from its registers, and the tree below a gate of up to 829 registers was deep: the gate's
clock pin saw the clock 60 to 159 ps before its registers did, and the enable paths from
``rst_n`` lost that (worst -35.8 ps after the tree, runs/grade_layout.rst). The tree builder
itself balances the registers: the gated ones arrive within 1.3 to 2.2 ps of the ungated ones on
average, with or without the split, so no skew between gated and ungated branches is left at
the registers. With the split each gate's clock pin comes 62 to 114 ps before its registers',
the gate and the buffers below it, and the enable checks are timed against it once the tree is
built. Placement times them with ideal clocks, so its slack at the gates' enables is up to
131 ps above sign-off's; the placement margin (80 ps) does not cover that, and the item is open
(signoff/pending). Both trees reach their registers within 0.4 ps of each other by the tree's
estimate; after routing ``clk`` reads about 25 ps faster than that estimate, and ``cfg_clk`` not.

Vt. The swap takes the logic cells on the setup paths under the stage's margin, the worst
paths' cells first, to their SLVT twins, and stops at the stage's budget. Registers, clock
gates and clock buffers keep their Vt. The repair itself never picks SLVT, so the count of
the swap is the count of the layout, and ``make check-slvt`` holds the placed and finished
layouts to 25%.

Spare cells and ECO 2
---------------------

Release 1.4 adds ``kernite_rqt_8k_spares``, a production base of the derivative with spare
cells, so that a late change can be made on the metal masks alone, and proves it with ECO 2,
ERROR bit 3 (doc/interface.rst, Registers), made on that base as ``kernite_rqt_8k_eco2``.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Item
     - ``kernite_rqt_8k_spares``
     - ``kernite_rqt_8k_eco2``
   * - Function
     - the patched sources of ECO 1 at four samples per cycle
     - those sources with eco/scale_error.patch (RTL and model) and
       eco/scale_error_bench.patch (bench)
   * - Start
     - synthesis at 1,000 ps, layout from the floorplan
     - the base's finished, signed-off database
   * - Limits
     - the derivative's locked limits
     - the same
   * - Outline and pins
     - the derivative's, every pin from its signed-off DEF through the speed grade's pin table
     - the base's
   * - Cell name in the views
     - ``kernite_rqt_8k_spares``
     - ``kernite_rqt_8k_eco2``

Spare mix. Each cluster holds one scan flip-flop (SDFHx1), one tie cell (TIELOx1) and eight
gates: two INVx1 and one each of BUFx2, NOR2x1, AND2x2, OR2x2, OAI22x1 and AO32x1, 1.094 um2
in all. The gates are the masters that ECO 1's edit used most on the derivative. The buffer
and the inverters are also the only timing fixes that a metal-only change has.

Places. The clusters are placed after global placement, on a grid of 20 um pitch over the
standard-cell area with no point within 3 um of a macro or the core edge, and on a grid of
10 um wherever the walker, the configuration registers and the input and output stages hold
more than 35% of the cells around a point. Detailed placement legalizes them where they
stand.

Clocks and scan. A spare flip-flop clocks from the ungated net of its clock before the tree
is built, so the tree makes it a sink of a leaf with no clock gate above it. Clusters within
20 um of the configuration registers' centre take ``cfg_clk``, all others ``clk``. The spare
flip-flops take ``scan_en`` and are stitched into the chains by clock, the ``cfg_clk`` ones on
chain 15, with the core chains within 10% of each other. A used spare keeps its chain.

Ties. The gates' inputs and the flip-flops' D inputs take the cluster's tie cell, and the
gates' outputs are open. Every spare is dont_touch, so repair, the tree and fill leave it.

Area. The derivative's core of 25,558 um2 holds at most 9,928 um2 of cells within the
floorplan check's 53.5%. The base's synthesis takes 9,835 um2 at scan-twin size, so the
spares may take up to 83.7 um2 once 10 um2 is kept for the repair, which is 76 clusters. The
grids give 62 clusters (8 on ``cfg_clk``), 67.8 um2. The floorplan check reads the spares from
the placed design and counts them in its bound.

Metal-only change. The patched sources are synthesized as the base was, with its operator
choices, and that netlist is the reference of the equivalence checks. flow/eco2/patch.py
simulates the base's finished netlist and the reference on shared random states, finds the
new registers and the registers whose next state changed, and confirms each function with an
SMT solver. Each new register takes a spare flip-flop. Each group of changed registers takes
one base net whose loads move to a new function of base nets, so the capture enable of the 32
ERROR_CTU registers is changed once, at the AND of the set bits, and no ERROR_CTU cone is
copied. The new functions are mapped onto the spares' masters alone, timed by the base's
routed arrival and required times at their nets, and each gate is bound to the nearest free
spare of its master. The used spares lose their ties and their dont_touch, only the changed
nets are routed, on M1 to M7, and M8, V8 and M9 are left as they are. Sign-off's ``frozen``
check holds the ports, pins, outline, placement, base layers, clock tree and the M8, V8 and M9
layers to the base, with no cell added, removed, moved or resized.

Low-power derivative
--------------------

Release 1.5 adds ``kernite_rqt_8k_lp``, the function of ``kernite_rqt_8k_eco2`` at the same
speed, outline and pins with at least 10% less workload power (at most 93.7 mW at TT, against
104.2 mW). Its sources are the ECO 2 copy with eco/low_power.patch, applied by make into
build/lp/src. The released RTL and patches do not change, and the bench and model are ECO 2's.
The settings are the spare base's (outline, band edges, pin table, spare plan, gate copies of
at most 64 registers), and the RC table is the spare base's.

Macro clocks. Each macro clock pin is driven by its own gate in the SRAM wrapper, so a macro is
clocked only at the end of a cycle that accesses its port. The read register of each wrapper
has a gate of its own as well.

.. list-table::
   :header-rows: 1
   :widths: 26 22 22 30

   * - Wrapper
     - Gate
     - Pin
     - Enable
   * - ``sram_single_port_256x64``
     - ``u_macro_gate``
     - ``clk``
     - ``enable`` (chip enable)
   * - ``sram_two_port_64x64``
     - ``u_macro_read_gate``
     - ``rclk``
     - ``read``
   * - ``sram_two_port_64x64``
     - ``u_macro_write_gate``
     - ``wclk``
     - ``write``
   * - both
     - ``u_read_gate``
     - the 64 read data registers
     - ``read_pending``

A macro holds no reset state, so its gates are not forced on in reset. The layout puts each
macro gate (ICGx3, because an ICGx1 exceeds the slew limit at the pin) beside its clock pin and
feeds it from the input of the leaf buffer nearest that pin, so the macro sees the latency of
the registers around it.

Luma banks. A luma TU is written to the banks only when its descriptor has ``keep_luma`` set,
which the walker sets for luma TUs of CTUs whose sampled configuration enables
cross-component prediction in 4:4:4 (this holds in every release). With the macro gates the
banks' clocks then stop as well for every other CTU.

Register gates. Every group of at least 16 ``clk`` registers in the walker, the input and output
stages, the coefficient and transpose buffers, the post-process and the cross-component unit
that shares one load condition is clocked through a gate in place of its hold multiplexers:
50 gates over 3,720 registers. The engines keep their own gates, and the ``cfg_clk`` registers
keep their multiplexers. Where the load condition is a register or shallow logic of registers
it is the enable. None of the gated registers has a reset, so these gates are not forced on in
reset. The ``pending_desc`` gates of the coefficient buffer are closed while ``rst_n`` is low,
because ECO 2 holds those descriptors through reset.

A load condition that passes through another unit's ready or a stall settles too late for a
gate, whose clock leads its registers by about 80 ps. Such a gate opens on a superset built from
registers, never from an input pin and never by moving the load a cycle, and its registers keep
their exact condition under the gated clock. The supersets are these:

.. list-table::
   :header-rows: 1
   :widths: 28 30 42

   * - Registers
     - Exact load condition, late through
     - Gate opens on
   * - ``coef_buffer`` fifo entry 0
     - pop or push, ``column_in_ready`` and ``column_enable``
     - ``read_stage2.valid`` or a non-empty fifo
   * - ``coef_buffer`` fifo entry 1
     - the same
     - a non-empty fifo
   * - ``coef_buffer`` fifo entry 2
     - push, the same
     - ``read_stage2.valid`` with two or more entries held
   * - ``transpose_buffer`` 4x4 array ``square``
     - ``column_write`` of a 4x4 TU, ``column_enable``
     - ``column_out_valid`` of a 4x4 TU
   * - ``transpose_buffer`` fifo entry 0
     - pop or push, the row engine's ready
     - ``read_stage2.valid`` or a non-empty fifo
   * - ``transpose_buffer`` fifo entries 1 and 2
     - the same
     - a non-empty fifo
   * - ``transpose_buffer`` fifo entry 3
     - push, the same
     - ``read_stage2.valid`` with three or more entries held
   * - ``output_stage`` east port register
     - ``~res_valid | res_ready``
     - ``res_valid``, ``cross_valid``, ``rst_n`` low, or ``rst_n`` low at either of the last two
       edges (``reset_history``)

The east port register loads in every cycle with ``res_valid`` low, which no condition of
registers contains. In such a cycle it reloads the beat from the cross-component unit, which
changes only with ``cross_valid`` high or at the two edges after a reset, so the gate above
leaves the port's value unchanged in every cycle.

Timing. The layout times every gate's enable at placement with the gate's clock 80 ps ahead of
its registers (the lead that the speed grade measured after the tree), so placement is not
optimistic about the enables. The 4x4 latency stays at 23 cycles and a CTU at 3,100 cycles.

Power intent. The intent is asserted in the RTL, since no port shows it, and every bench run
checks it in both simulators. In functional mode each macro clock pin rises at the end of every
cycle with an access of its port and in no other cycle. Each register gate opens only in a cycle
where its group loads, by the load condition of ECO 2's hold multiplexer ORed with ``rst_n`` low,
and a superset gate only within its superset above, with a clock edge at every load. A gate's own
enable never serves as its condition. Three faults fail the bench (tests/faults/low_power.sh): a
macro gate's enable tied on and tied off, and a register gate's enable widened by the east stall.

Flow
----

Synthesis reads the RTL and the slow-corner Liberty (RVT and LVT; SLVT is kept for repair
and held under 25% of the cells). The layout stages (floorplan, supply grid, scan swap,
placement with repair, chain stitching, clock tree, global routing with repair and antenna
repair, detailed routing, an ECO stage on the routed database, fill, and the reset gates
with the final database) are Tcl scripts in flow/, each saving a database and rerun only
when the content of its inputs changes. The reset gate stage adds the four gates of the
request readys to the filled layout of every configuration, with a buffer in front of each
port, a tap on each reset and two repeaters on the path of ``rst_n``, without moving or
resizing a cell, and routes the nets that it changes. It runs after fill because the
released layouts were built from the sources before the gates, so synthesis and every
stage up to fill rebuild those layouts as they were, from the functional constraints in
which ``rst_n`` takes 450 ps (constraints/frozen/func.sdc). The tools that run each step are listed in tools/README.rst.

A technology set-up script runs at build time from the installed platform and only
tightens or removes. It writes the don't-use list (the platform's own, plus cells with no
scan twin such as DFFHQx4), the clock-tree buffers that the tree stage places (BUFx12f LVT in
the trees, at their leaves and at the macro clock pins, BUFx16f LVT at the root of each tree,
and BUFx4 LVT in the ``cfg_clk`` delay chain), the hold buffers (every RVT and LVT buffer off
the don't-use list, weakest first, which are the cells that hold repair chooses from), the
per-layer RC table and the setup margins of the stages
(placement 50 ps, clock tree 30 ps, global routing 15 ps, and 10 ps of hold). The RC table
is fitted to the extraction of this block (flow/layer_rc_fitted.tcl, the mean of the fits
of three layouts), because the platform's is up to 55.8% off on M2. The derivative has a
table and margins of its own (section Derivative at four samples per cycle). The correlation of the
table and of the margins with sign-off is recorded in runs/closure.rst and summarized for
the next block in doc/flow_notes.rst.

Scan flip-flops replace the plain ones after the floorplan, and 16 chains are stitched by
location after placement. Chain 15 holds the 214 ``cfg_clk`` flip-flops and chains 0 to 14
the core domain's, balanced within 10%.

Verification and sign-off
-------------------------

The reference model (model/) follows doc/interface.rst bit for bit, and the generator in
tests/cases/ writes the stimulus and expected residuals of the twelve bench runs from it.
The self-checking top-level bench (tb/kernite_rqt_tb.sv) compares every east beat, the
registers and the handshake rules, and prints the figures ``ctu_cycles`` and
``tu4_latency_cycles``. The sign-off is ``signoff`` with signoff/kernite_rqt.toml, in both
modes at SS (setup, with 5% OCV and 10% on the macros) and FF (hold). The project's own
checks cover what it does not measure: the four-state reset simulation, the scan shift
simulation through every chain, the SLVT share, the floorplan rules, and the RC and slack
correlation (``make check-reset``, ``check-scan``, ``check-slvt``, ``check-floorplan``,
``check-rc``, ``check-slack``).

The ECO 1 bench is the patched copy of the bench, and it runs the twelve runs of the release
with the cases of ECO 1 added. The wrap of CTU_COUNT and ERROR_CTU at 2^32 has a run of its
own, ``ctu_wrap``, on a second patch of the bench and model (eco/ctu_wrap.patch), because the
count reaches the wrap only by a deposit into the counter register (Test cases, The CTU_COUNT
wrap). ``make bench-wrap`` runs it at two and four samples per cycle in both simulators. It
runs on the RTL only. In a gate-level netlist the counter is 33 separate flop cells that the
deposit cannot name, so the ECO netlists rely on their proof against the patched RTL for the
wrap.
