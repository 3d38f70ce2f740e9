Design review
=============

The plan was reviewed against the requirements before design work began, by reading it
and working concrete cases through it. Each finding below was shown with a failing case,
and the plan was changed as stated. The last column names the bench run (``+test=NAME``
of tb/kernite_rqt_tb.sv, vectors in tests/cases/) or flow run that covers it. A second
reading of the plan gave findings S1 to S4, a reading of the first full layout pass gave
findings C1 to C5, and a reading of the plan's derivative at four samples per cycle gave
findings D1 and D2. A reading of the plan's ECO 1 (the first-error CTU register of release 1.2)
gave findings E1 to E6, and a reading of what release 1.1 contains gave F1 and F2. A reading
of what release 1.2 contains gave H1 and H2, and a reading of the plan's speed grade at 1.2 GHz
(``kernite_rqt_8k_1200``, release 1.3) with a worked layout gave G1 to G5. A reading of what
release 1.4 contains gave K1 and K2, and a reading of the plan's low-power derivative
(``kernite_rqt_8k_lp``, release 1.5) through busy, idle and stalled cycles, each reset, scan
shift and the budgets gave L1 to L3. A reading of the resets of every configuration, with
requests presented as each reset falls, and of the technology set-up against the layouts gave
M1 to M5.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The alternating transpose overwrote lines not yet read: a 32x32 luma TU followed by
       a 16x16 Cb TU (4:2:0) wrote Cb column 3 before luma row 3 was read, and the same
       happened under ``res_ready`` stalls and with a 4x4 TU between two 32x32 TUs.
     - high
     - Line interlock: TU n+1 writes a line only after TU n has read it (counted after the
       read register, frozen on stall) or when the line is outside TU n. Only TUs that
       use the banks toggle the placement. No word is read and written at one edge.
     - runs ``sizes`` (every order of 32, 16, 8, 4 and 4:2:0 CTUs) and ``stalls``
       (``res_ready`` gaps at TU boundaries); the bench model of the two-port macro
       raises an error on a word read and written at one edge
   * - R2
     - Sixteen constant products per lane held only the 32-point odd constants: a 16x16
       TU with d[0][1] = 1 gave 90 at output 1 instead of 87, and the 8- and 4-point rows
       and the DST were unreachable.
     - high
     - Coefficient i of an N-point transform is coefficient 32i/N of the 32-point
       matrix, and each lane takes its constants from that row. The DST has its own path.
     - run ``single``: single-coefficient TUs at every position of 4x4 (DCT and DST),
       8x8 and 16x16, and the first row, first column and diagonal of 32x32, in every
       component
   * - R3
     - One configuration sample per CTU was used by TUs of the previous CTU still in the
       pipeline: a change from 12-bit to 8-bit between CTUs gave a DC Cb TU with d = 64
       a result of 8 instead of 1.
     - high
     - The walker copies bit depths, chroma format and enables into every TU descriptor,
       and each unit uses its TU's copy.
     - run ``config``: bit depth, chroma format and tool enables change between
       back-to-back CTUs with TUs in flight
   * - R4
     - The 4x4 latency held only in an idle pipeline: a 4x4 Cb after an 8x8 luma TU left
       about 48 cycles after its last coefficient, and a 4x4 behind a 32x32 TU over 500.
     - high
     - The input stage holds any quad that could close a 4x4 TU until the work owed
       ahead of it lets that TU leave within 25 cycles.
     - run ``latency``: 4x4 TUs of every kind into an idle pipeline, after 8x8 and 32x32
       TUs, after their own luma and in sparse back-to-back runs; it prints
       ``FIGURE tu4_latency_cycles``, held to 25 by the limits
   * - R5
     - The sizing rule picks two samples per cycle from the plan's own estimates, and at
       two samples the 4x4 latency table added up to 31 cycles.
     - high
     - 4-point lines take a whole column per cycle at either value, so the latency table
       holds at both.
     - first-synthesis record in runs/ with both cell counts; run ``latency`` at the
       chosen value
   * - R6
     - Each luma TU and its chroma share one single-port luma bank: for a 4x4 Y then Cb
       with cross-component prediction, Cb's early reads met Y's last writes, and Cb
       left 27 to 29 cycles after its last coefficient.
     - high
     - A 4x4 luma TU and the last rows of a larger one are also held in registers, so
       chroma reads never meet luma writes on the port.
     - runs ``crosscomp`` (4:4:4 Y, Cb, Cr back to back at 4x4, 8x8 and 32x32) and
       ``latency``
   * - R7
     - A synchronous reset never reached registers behind a closed clock gate, so the
       written flags of a coefficient bank survived ``rst_n`` and a later TU read stale
       coefficients.
     - high
     - Every gate's enable is forced on while its domain's reset is asserted.
     - runs ``reset_core`` and ``reset_cfg`` (each reset alone, in mid-traffic, with a
       transfer in the first cycle after it)
   * - R8
     - The floorplan bands did not hold the cell estimate, and at two samples per cycle a
       die about 88 um tall left 4 um between two stacked 42 um banks for the stream
       pins and logic.
     - medium
     - Band widths follow each module's synthesized area at an even density; under about
       100 um of height the banks of a pair sit side by side against one edge.
     - the floorplan check in CI (flow/check_floorplan.py) and the per-band density of
       the placed design in runs/
   * - S1
     - With ``res_ready`` registered at the port, a beat taken at an edge is either taken
       again at the next or lost when ``res_ready`` was low; keeping valid low between
       beats halves the rate. ``s_axil_rready`` and ``s_axil_bready`` give the same
       double response.
     - high
     - ``res_ready``, ``s_axil_bready`` and ``s_axil_rready`` drive the load enables of
       their output registers directly, within the input budget.
     - runs ``stalls`` and ``axi`` (one response per request with ready held high)
   * - S2
     - A registered ``coef_ready`` cannot hold back the last quad of a 4x4 TU: a 4:2:0
       Cb 4x4 with one quad, right after the last quad of an 8x8 luma TU, is taken before
       the luma quad is decoded, and leaves about 50 cycles later.
     - high
     - Where the next beat could close a 4x4 TU, ``coef_ready`` rises only once every
       earlier closing quad is reflected in the hold; elsewhere the port runs at full rate.
     - run ``latency`` (4x4 Cb right after 8x8 luma, sparse back-to-back 4x4 TUs)
   * - S3
     - Hold between ``clk`` and ``cfg_clk`` was signed off with no allowance for skew
       between the two clock pins: with ``cfg_clk`` 25 ps early at the chip, a
       configuration path fixed to zero hold slack fails by 17 ps.
     - medium
     - The chip must balance the two clock pins within 20 ps; the constraints add 20 ps to
       the setup and hold uncertainty of every crossing.
     - sign-off timing in mode ``func`` at both corners; the figure is in
       doc/integration.rst
   * - S4
     - A 4:4:4 chroma block with ``cbf_cb`` 0 but ResScaleVal 4 still needs a residual of
       (4 x luma) >> 3, but no TU was defined for it.
     - high
     - Such a block is issued as an all-zero TU, closed without coefficient beats, to
       which the luma residual is added. Other uncoded blocks give no output.
     - run ``crosscomp`` (zero TUs for uncoded chroma)
   * - C1
     - The two clock trees were built apart: ``cfg_clk`` reached its 214 registers 130 ps
       before ``clk`` reached its own at SS, the crossings into ``clk`` took 208 hold
       buffers, and the reset path that shares their D input lost 140 ps of setup slack
       after the tree, beyond the placement margin of 50 ps.
     - medium
     - The clock tree stage adds a delay chain at the ``cfg_clk`` root until its mean
       latency at the registers matches that of ``clk`` (within 5 ps at SS and FF).
     - reports/cts_latency.txt of the clock tree stage, ``make check-slack`` (placement
       optimism 29 ps), runs/clock_balance.rst
   * - C2
     - Power did not stay on M8 and M9: the register files needed straps of their own on
       M5 and M6, because a single via stack a pin, with one V5 cut, dropped VDD 2.11%.
     - medium
     - The M9 pitch gives each net two or more crossings of every register file pin, with
       four-column stacks, and keeps 1 um between the nets' straps.
     - ``make check-floorplan`` (supply layers), sign-off ``ir``, runs/supply_grid.rst
   * - C3
     - The outline followed each synthesis's area, so the abstract that the chip places
       would move with any later netlist.
     - medium
     - The die and core are fixed at the RTL freeze's figures in the floorplan settings;
       the floorplan step prints the utilization that the netlist gives in them.
     - ``make check-floorplan`` (die outline), which fails on a wider die
       (tests/cases/floorplan_bad.py)
   * - C4
     - The RC table was the mean of fits that moved by 5% to 10% in capacitance from one
       layout to the next, so a layout could fail the 5% check.
     - low
     - The table is compared with every closing layout, and several layouts are fitted
       together and apart to judge the spread.
     - ``make check-rc``, ``make rc-study``, runs/rc_fit.rst
   * - C5
     - Continuous integration only reported missing tools, so a new machine could not run
       it without manual set-up.
     - low
     - .ci/run installs the Debian packages and Python packages that it uses where they
       are absent, and names the tools that no registry carries.
     - .ci/run with an empty HOME
   * - D1
     - The derivative's views would define a second cell named ``kernite_rqt``, of another
       size (232.416 x 116.370 um against 223.344 x 111.780 um) and timing. A library
       holding both blocks, or a chip moving from release 1.0 with the old views on its
       path, would keep one of them without a message.
     - medium
     - Every hand-off view of the derivative names its cell ``kernite_rqt_8k`` (LEF macro,
       Liberty library and cell, netlist module, GDS top cell, DEF and SPEF design). The
       RTL top, which the testbench instantiates, stays ``kernite_rqt``.
     - ``make CONFIG=kernite_rqt_8k check-views`` (cell name in each view, outline against
       the fixed one), which fails on a derivative abstract named ``kernite_rqt``
       (fault ``views_old_name``)
   * - D2
     - The plan's figures at four samples per cycle came from commit 002519e, before the
       RTL freeze, and the frozen RTL had never been run at four.
     - low
     - The derivative synthesizes the released RTL at four, runs the bench there and takes
       its size, outline and bench figures from that run. The only RTL change is the line
       that lets a define set the parameter's default, and release 1.0 is signed off again
       on it with its record unchanged.
     - runs/first_synthesis_8k.rst, the bench at four samples per cycle in CI, sign-off
       ``record`` of release 1.0
   * - E1
     - The 64 new flops of ECO 1, 32 on ``clk`` and 32 on ``cfg_clk``, all joined one chain,
       so that chain would cross between the clocks in shift, which the scan plan rules out.
     - high
     - The ``cfg_clk`` flops join chain 15 and the ``clk`` flops the shortest of chains 0 to
       14, which stay within 10% of one another.
     - ``make check-scan`` and ``make check-floorplan`` (chain clocks and balance) on each ECO
       layout; chain lengths in runs/eco1_layout.rst
   * - E2
     - A new flop on a leaf below a clock gate would clock only when that gate opens, so the
       read register would return 0 until its group is written, and the capture register
       could miss the first error.
     - high
     - The new flops take their clocks from the ungated leaves that clock
       ``read_ctu_count`` and the core-domain ``error`` flops, found by query and spread over
       them. No clock buffer is added or moved.
     - the patched bench on each ECO netlist at gate level (sign-off ``gatesim``),
       equivalence of each ECO netlist with the patched RTL (sign-off ``equiv``, ``make
       check-equivalence``), sign-off ``clocks`` and ``slack``
   * - E3
     - New cells placed 70 um from their clock leaves would give the read register a long
       clock, and the coincident-edge hold path from the capture register on ``clk`` could
       not cover the skew.
     - high
     - The configuration registers lie in the west band against the south edge. The ECO
       places its cells next to the existing ``config_regs`` cells, found by query, and times
       hold at FF on its database before routing.
     - hold at FF in the ECO's edit report (runs/eco1_layout.rst), sign-off ``slack`` in
       both modes on each ECO layout
   * - E4
     - The capture rule gave two outcomes where a W1C clear of ERROR meets a new error at
       one edge, and a clear of bit 0 with a new bit 0 error kept the CTU of the old one.
     - high
     - One rule: capture at a ``clk`` edge that sets any bit while ``(ERROR & ~clear) == 0``,
       with a set winning over a clear of the same bit, stated once in the interface.
     - the patched bench's cases of both meetings at one edge (runs/eco1_bench.rst)
   * - E5
     - An ECO that edited the released databases and views in place would sign off
       ``kernite_rqt`` on the ECO netlist, compare the ECO database with itself in the frozen
       check, and apply itself twice on a second make.
     - high
     - The ECO reads its base's saved database and never writes it. Each ECO configuration
       has its own build folder, views and record rows, and its frozen start is its base's
       signed-off DEF.
     - signoff-6 (runs/signoff_6.rst): both bases signed off with their record rows unchanged
       and their DEFs equal to those of signoff-5, and the frozen check of each ECO
       configuration passes
   * - E6
     - ERROR_CTU = 0 was defined as an error before the first CTU record, but CTU_COUNT wraps,
       and an error in the CTU at the wrap also reads 0.
     - low
     - ERROR_CTU holds CTU_COUNT modulo 2^32, as CTU_COUNT does.
     - the register table of doc/interface.rst; run ``ctu_wrap`` (``make bench-wrap``), which
       sets the count below 2^31 and below 2^32 by a deposit and reads ERROR_CTU and CTU_COUNT
       across both
   * - F1
     - The layout scripts called five of the layout tool's own commands and options, which
       OpenROAD lacks, so the flow could not move to another tool that takes OpenROAD's Tcl.
     - medium
     - Each call goes through a hook in tools/, named for what it does, and the scripts use
       OpenROAD's commands and option names only.
     - runs/flow_hooks.rst: both released layouts rebuilt to the DEFs of signoff-5
   * - F2
     - The derivative's VSS drop rose from 0.96% to 1.35% at ``u_transpose_buffer.u_bank0``
       while VDD stayed at 1.40%, and the cause was not traced.
     - low
     - Traced to the macro's place on the M9 strap pitch, where two VSS stacks serve its pins
       in place of three. The grid meets its rule and is not changed.
     - runs/supply_drop_8k.rst, sign-off ``ir`` of the derivative
   * - H1
     - The wrap of E6 was untested, and two of the 43 mutants written into ECO 1's logic
       survived (bit 31 stuck at 0 in the captured count and in the read mux), because the
       bench never let CTU_COUNT pass 255. A fault in the upper bits of ERROR_CTU or at the
       wrap would ship unseen.
     - medium
     - A bench run, ``ctu_wrap``, starts the core's CTU counter just below 2^31 and 2^32 by a
       simulation deposit, captures errors before and across the wrap and reads ERROR_CTU and
       CTU_COUNT back against the model.
     - ``make bench-wrap`` (both simulators, two and four samples per cycle, in CI); the
       mutant trace of the new logic, 43 of 43 caught at each count; the two wrap faults of
       tests/faults/ctu_wrap.sh, each failing the run (runs/eco1_bench.rst). The run needs the
       RTL's register names, so it does not run on a gate-level netlist (README, Limits)
   * - H2
     - Both ECO sign-off configurations carried two comment lines for one group of fault
       tests, one left from the base's file.
     - low
     - One label for the fault tests in each ECO sign-off configuration.
     - reading of signoff/kernite_rqt_eco1.toml and signoff/kernite_rqt_8k_eco1.toml
   * - G1
     - The pins were placed from the band edges. ECO 1 and a new synthesis grow the bands, so
       the bands move and every AXI4-Lite and scan pin with them: on the grade's netlist the
       band rule put 295 of 328 signal pins elsewhere than the derivative, and the grade would
       not be pin-compatible, unseen by CI.
     - high
     - Every pin is placed where the derivative's signed-off DEF has it, from a table read
       from that DEF by query, and fixed. The grade keeps the derivative's band edges, so the
       macros and the M9 supply pins stay too. CI compares the placed pins with the
       derivative's.
     - sign-off ``frozen`` of the grade (ports, pins, pin order and outline against the
       derivative's signed-off DEF); ``make check-pins`` (330 pins equal and fixed) and its
       fault cases, among them a pin moved by one track; CI part ``pins``
       (runs/grade_pins.rst, runs/grade_layout.rst)
   * - G2
     - The fixed outline leaves about 1% of area: a synthesis at 833 ps that grows more fails
       the floorplan check's 53.5% on every landing.
     - high
     - The first step is the synthesis at 833 ps, read through the floorplan's utilization
       line: 56.54%, so the grade keeps the structure of the netlist synthesized at 1,000 ps
       (53.13%) and buys its slack after the floorplan by sizing, buffering and SLVT.
     - runs/grade_synthesis.rst; ``make check-floorplan`` on the grade, in CI and at sign-off
   * - G3
     - The repair's SLVT pass had no count. At 833 ps it would run past 25% and fail the SLVT
       check whatever the timing.
     - medium
     - SLVT only by a counted swap on the cells of the cones under each stage's margin, found
       by query, with budgets of 16%, 20% and 22% of the cells at placement, clock tree and
       global routing; the repair itself never picks SLVT.
     - ``make check-slvt`` on the placed and finished layouts (16.00% and 18.92%); the share
       by unit in runs/grade_layout.rst
   * - G4
     - The timing baseline came from release 1.1's derivative without ECO 1. The ECO
       layout's worst path is the ``error_ctu`` capture cone from ``cfg_rst_n``, a
       ``cfg_clk`` to ``clk`` crossing that keeps 333 ps inside the block at 833 ps. The
       plan also said every port path loses 167 ps, while ``cfg_clk`` port paths lose 334 ps.
     - medium
     - The capture cone is among the cones to close, by repair and the counted SLVT swap; a
       late clock on its registers was tried and dropped, since they take a port and sign-off
       holds port registers to 5% of the period around the clock's mean. The gated engine
       branches are balanced by splitting each clock gate into copies of at most 64 registers
       beside them. The port sentence is corrected in the plan.
     - sign-off ``slack`` of the grade in both modes; the worst paths by unit and the clock
       skew before and after in runs/grade_layout.rst
   * - G5
     - With only the periods made variables, ``cfg_clk`` kept the waveform {0 1000} at
       1,666 ps, a 60/40 clock that a divide-by-two cannot give, and the hand-off constraints
       would carry it.
     - low
     - The waveform follows the period: {0 P} for a ``cfg_clk`` of 2P, {0 833} in the grade.
     - sign-off ``sdc`` and ``slack`` (pulse width) of the grade; the grade's hand-off
       constraints (doc/integration.rst, Speed grade at 1.2 GHz)
   * - I1
     - The README had grown with each release to 25.6 KB, five layout pictures and nine
       tables, so an integrator looking for the current block's figures read three releases'
       tables first.
     - low
     - The README opens with the design, one picture and one table of targets against
       measured figures for the current release, then what is closed and open with the
       commit of its figures; each release's tables and pictures are in doc/releases.rst.
     - reading of the README and doc/releases.rst
   * - J1
     - ECO 2 was called a short control path, but ERROR_CTU's capture condition takes the
       clear from the write decode and ``cfg_rst_n`` across the ``cfg_clk`` to ``clk``
       crossing, the worst path of ``kernite_rqt_8k_eco1``. A metal-only change cannot size,
       move or add a cell, and copying the 32 ``error_ctu`` cones again would need far more
       than twenty spares.
     - high
     - ECO 2 changes the capture enable once, at the AND of the set bits that feeds it, and
       copies no ``error_ctu`` cone. The mapping onto the spares is timed from the base's
       routed arrival and required times, which put the late write decode one OAI22 from the
       enable. The base's record gives the sign-off slack of the control cones (the
       ``error_ctu`` enable +84.6 ps, the walker's ``error_set`` +151.7 ps).
     - sign-off ``slack`` and ``frozen`` of ``kernite_rqt_8k_eco2``; the timing before
       routing in runs/eco2_layout.rst; runs/spares_layout.rst
   * - J2
     - The spares' area was not counted: the floorplan check read utilization before
       placement and the spares are created after global placement, so the 53.5% bound
       passed at any spare count.
     - medium
     - 62 clusters (67.8 um2), sized from the base's own synthesis with 10 um2 kept for the
       repair; the floorplan check reads the spares from the placed design and counts them.
     - ``make check-floorplan`` on the base (53.40%) and its bad case with every spare gate
       placed six times more, which fails at 54.46% (runs/spares_layout.rst)
   * - J3
     - If the ECO's synthesis onto the spares' masters alone were also the equivalence
       reference, every operator of both engines would be mapped differently from the ECO
       netlist.
     - medium
     - The patched sources are synthesized as the base was, with its operator choices, and
       that netlist is the reference; only the new functions, over base nets, are mapped onto
       the spares' masters.
     - sign-off ``equiv`` and ``make check-equivalence`` on ``kernite_rqt_8k_eco2``
   * - J4
     - "Every input tied, every output open" would leave each spare scan flip-flop with its
       scan input and enable tied and its output open, a scan flop that no chain reaches.
     - low
     - The gates' inputs and the flip-flops' D inputs are tied; a spare flip-flop's clock joins
       its tree, its scan enable takes ``scan_en``, and its scan input and output are on a
       chain of its clock.
     - ``make check-scan`` and ``make check-floorplan`` on the base and on ECO 2 (16 chains,
       10,127 scan flops stitched)
   * - K1
     - CI was not timed on the released commit. The README gave 559 s from a commit two before
       changes to the check scripts, and the last clean-clone run of release 1.4 was stopped at
       780 s with two flow parts unfinished, so a tenth part could take CI past 20 minutes
       unseen.
     - low
     - CI is timed from a clean clone with an empty HOME on the release commit, and the figure
       names that commit. The README says which configurations' flows CI runs.
     - the CI line of the README and the release run's record
   * - K2
     - The spare base's clock-wire resistance was fitted on the layout that ``make check-rc``
       then reads, so its 0.0% showed only that the value is in use.
     - low
     - A new configuration takes its RC table from fits of other layouts. The low-power
       derivative uses the spare base's table, fitted on spares-3, and check-rc reads its own
       closing layout against it.
     - ``make check-rc`` on ``kernite_rqt_8k_lp`` (runs/lp_layout.rst)
   * - L1
     - Enables computed a cycle early and registered cannot hold for the coefficient banks'
       write side, whose beat exists a cycle early only at the pins, and writing a cycle later
       takes the 4x4 latency from 23 to 24 cycles and a 4x4 TU released with two beats owed to
       26 against 25.
     - medium
     - No access moves. A gate whose exact enable is late opens on a superset built from
       registers, stated in the specification (Low-power derivative), and its registers keep
       the exact condition. Every macro access enable met timing as it stands, and nine
       register gates take a superset. Placement times every enable with the gate's clock
       80 ps ahead.
     - the bench's 4x4 latency (23 cycles) and CTU (3,100 cycles), the superset assertions,
       sign-off ``slack`` and the placement margin check of ``kernite_rqt_8k_lp``
   * - L2
     - An intent assertion written from the gated RTL cannot fail, since the gate opening is
       the load, and a read register whose enable is widened by the east stall reloads the
       same word with equal residuals.
     - low
     - Each register gate's condition is ECO 2's hold-multiplexer select ORed with reset, or
       the specification's superset, never the gate's own enable. A widened enable fails the
       assertion.
     - the power-intent assertions in both simulators, the fault ``lp_register_stall`` and the
       mutants of the gate logic (runs/lp_mutants.rst)
   * - L3
     - The luma saving was credited to chroma-only cycles and 4x4 TUs, which the workload does
       not have. With cross-component prediction on in 4:4:4, one luma bank of the pair is busy
       in every cycle.
     - low
     - The saving is stated for the locked workload, and the record names which measure pays.
       The register gates give the margin.
     - sign-off ``power`` and the table by unit, macro and kind in runs/lp_layout.rst
   * - M1
     - A request presented in the cycle in which its port's reset falls was taken at the edge
       that first samples the reset low and dropped at that edge: AWVALID, WVALID and ARVALID
       with the three readys high and ``cfg_rst_n`` falling were taken and never answered
       (24 of 24 trials), and a west beat with ``rst_n`` falling was lost (40 of 40), on
       ``kernite_rqt_eco1`` and ``kernite_rqt_8k_lp``. A synchronous reset clears a ready
       register only at that edge.
     - high
     - Each request ready is its register ANDed with its port's reset, in every
       configuration. The layouts take the four gates after fill, in a stage of their own.
     - the reset entry trials of the ``reset_core`` run (``+reset_entry``) on every
       configuration, which fail without the gates, and sign-off ``equiv`` and ``rtl``
   * - M2
     - With the gate, ``rst_n`` reaches ``coef_ready`` within the cycle across the block,
       about 174 um from the south pin to the west edge. At 450 ps in and 500 ps out,
       1,000 - 450 - 500 - 30 = 20 ps was left for a path of 143 ps, and at 1.2 GHz less than
       nothing.
     - high
     - ``rst_n`` gets a budget of 100 ps in the functional mode. The path is a BUFx12f tap at
       the pin, two BUFx12f repeaters, the gate and a BUFx6f in front of the port.
     - sign-off ``slack`` of every configuration
   * - M3
     - A BUFx12f tap on the ``cfg_rst_n`` port net slowed the speed grade's ``error_ctu``
       capture cone, which keeps 450 ps from ``cfg_rst_n``: sign-off setup fell from +2.8 to
       -3.9 ps.
     - medium
     - A BUFx2 taps ``cfg_rst_n`` behind its port buffer, since the three AXI4-Lite readys keep
       over 200 ps.
     - sign-off ``slack`` of ``kernite_rqt_8k_1200``
   * - M4
     - ``res_valid``, ``s_axil_bvalid`` and ``s_axil_rvalid`` are still high at the edge that
       first samples their reset low, so "low while the reset is low" was false at that edge.
       The beat or response offered is taken whole, so nothing is lost.
     - low
     - The interface states that each valid is low after that edge.
     - the reset entry trials, which check each valid at every later edge with the reset low
   * - M5
     - The set-up named BUFx4 to BUFx16f LVT as clock-tree buffers and BUFx2 to BUFx4 RVT as
       hold buffers, while the tree was built from one buffer setting of the flow and hold
       repair chose from every buffer off the don't-use list.
     - low
     - The set-up writes the tree's buffer, root buffer and delay buffer, which the tree
       stage reads, and the hold list as every RVT and LVT buffer off the don't-use list.
     - every configuration rebuilt from synthesis to its signed-off DEF
