Releases
========

Kernite-RQT is released in eight configurations of one RTL. Each release keeps the layouts of
the release before it, which the flow rebuilds to the same DEF, and adds its own
configurations. Since release 1.6 the kept layout is each configuration's filled layout, the
DEF of release 1.5, and the finished layout adds the reset gates of the request readys to it
(Kernite-RQT specification, Flow). ``make CONFIG=NAME final`` builds a configuration in its build folder
(``kernite_rqt`` by default), and the bench takes its design description through
``DESIGN``.

.. list-table::
   :header-rows: 1
   :widths: 20 8 10 9 25 14 14

   * - Configuration
     - Release
     - Samples per cycle
     - Core clock
     - Layout
     - Build folder
     - Final DEF SHA-256
   * - ``kernite_rqt``
     - 1.0
     - 2
     - 1.0 GHz
     - from synthesis (``design.json``)
     - ``build/flow``
     - 1203f25f1820
   * - ``kernite_rqt_8k``
     - 1.1
     - 4
     - 1.0 GHz
     - from synthesis (``designs/kernite_rqt_8k.json``)
     - ``build/flow_8k``
     - ab52b7ed0640
   * - ``kernite_rqt_eco1``
     - 1.2
     - 2
     - 1.0 GHz
     - ECO 1 on the signed-off layout of ``kernite_rqt`` (``designs/kernite_rqt_eco1.json``)
     - ``build/flow_eco1``
     - 534234a94250
   * - ``kernite_rqt_8k_eco1``
     - 1.2
     - 4
     - 1.0 GHz
     - ECO 1 on the signed-off layout of ``kernite_rqt_8k``
       (``designs/kernite_rqt_8k_eco1.json``)
     - ``build/flow_8k_eco1``
     - 840e1755b9d3
   * - ``kernite_rqt_8k_1200``
     - 1.3
     - 4
     - 1.2 GHz
     - the patched sources of ``kernite_rqt_8k_eco1`` from synthesis, in the outline and on
       the pins of ``kernite_rqt_8k`` (``designs/kernite_rqt_8k_1200.json``)
     - ``build/flow_8k_1200``
     - 159814bbf8e4
   * - ``kernite_rqt_8k_spares``
     - 1.4
     - 4
     - 1.0 GHz
     - the patched sources of ``kernite_rqt_8k_eco1`` from synthesis with 62 spare clusters, in
       the outline and on the pins of ``kernite_rqt_8k`` (``designs/kernite_rqt_8k_spares.json``)
     - ``build/flow_8k_spares``
     - fa751adb74a6
   * - ``kernite_rqt_8k_eco2``
     - 1.4
     - 4
     - 1.0 GHz
     - ECO 2 on the metal masks of the signed-off layout of ``kernite_rqt_8k_spares``
       (``designs/kernite_rqt_8k_eco2.json``)
     - ``build/flow_8k_eco2``
     - 6e9095c147e1
   * - ``kernite_rqt_8k_lp``
     - 1.5
     - 4
     - 1.0 GHz
     - the ECO 2 sources with eco/low_power.patch from synthesis with 60 spare clusters, in
       the outline and on the pins of ``kernite_rqt_8k`` (``designs/kernite_rqt_8k_lp.json``)
     - ``build/flow_8k_lp``
     - 4580ead0e4ee

An ECO configuration builds its base's layout first and then applies the ECO to it. The
hand-off views of each configuration are built into ``views/`` of its build folder. The views
of an ECO 1 configuration keep its base's cell name, so they replace the released ones, and the
other configurations, ECO 2 among them, name their own cell.

Release 1.7
-----------

Release 1.7 is release 1.6 with the stage-slack check (``make check-slack``) comparing every
endpoint that sign-off times on the finished layout, the four request readys included. No RTL,
constraint, flow step or layout changed, and the eight configurations rebuild to the DEFs of
release 1.6. Release 1.6's check removed the readys from sign-off's endpoints, because their
reset gates come after global routing, and so it did not report the speed grade's miss at
``coef_ready`` below; release 1.6's layouts have it too.

Over every endpoint, the speed grade's global routing lies +34.0 ps above sign-off at
``coef_ready`` (+77.8 against +43.8 ps), beyond the 25 ps correlation limit of the 500 worst
endpoints and the grade's 30 ps global-routing margin. Global routing times the ready
register straight to the port; sign-off times it through the gate and buffer that the stage
after fill adds. Both misses stand in signoff/pending, and the check prints them OPEN. The
grade's placement and clock-tree optimism stays 129.7 and 62.7 ps over the same endpoints, and
the other four configurations with stage databases give the verdicts of release 1.6, since no
ready port is among their 500 worst (run record Stage slack over every endpoint). A miss in
signoff/pending is now printed OPEN only while its row states the measured figure, and a
release fault of the grade (``slack_listed_figure``) raises that figure to see the check fail.

The release run release-1.7 is ``make signoff RELEASE=1`` of commit 188c440 from a clean
checkout (run record Release 1.7). It took 304 minutes and ends in SIGNOFF PASS for all eight
configurations with the release bars. Every fault test is caught (6, 7, 5, 6, 9, 8, 7 and 8),
the lock and record checks pass against signoff-10's rows, the eight DEFs are those of release
1.6, and the hand-off views of every configuration are built. Every own check passes, and
``make check-slack`` prints OPEN the grade's two global-routing misses and the four placement
and clock-tree margins listed before.

Open in release 1.7:

- The speed grade's global-routing correlation and margin at ``coef_ready`` (+34.0 ps against
  25 ps and 30 ps). They close only if the reset gates enter each layout from synthesis, which
  redoes all eight layouts and the metal-only change of ECO 2, and was not done.
- The placement and clock-tree margins of the speed grade (80 ps against 129.7 ps, 30 ps
  against 62.7 ps) and of the low-power derivative (80 ps against 138.4 ps, 60 ps against
  62.7 ps).
- The reset entry trials and the budget of ``rst_n``, as in release 1.6.

Release 1.6
-----------

Release 1.6 is release 1.5 with a reset gate on each request ready, in all eight
configurations. ``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` are their
registers ANDed with ``cfg_rst_n``, and ``coef_ready`` its register ANDed with ``rst_n``, so no
port takes a transfer at the edge that first samples its reset low (Kernite-RQT interface,
Resets). The gates are eco/reset_gates.patch on every configuration's sources (``make
gated-source``). Each configuration's filled layout is its DEF of release 1.5, and a stage after
fill adds the four gates, a buffer in front of each ready port, a tap on each reset and two
repeaters on the path of ``rst_n``: 12 cells and 14 routed nets, with no cell moved or resized
(Kernite-RQT specification, Flow; run record Reset gates of the request readys). The functional
constraints give ``rst_n`` 100 ps of the ``clk`` cycle where they gave 450 ps (integration
notes, Resets). The technology set-up's clock-tree and hold-buffer lists are the ones that the
tree stage and hold repair apply, and all eight layouts rebuild with them to the DEFs of
release 1.5 before the gates.

All eight configurations were built and signed off from one clean clone by ``make signoff
RECORD=1`` in run signoff-10 (Sign-off run signoff-10). It took 90
minutes, and the sign-off command gives SIGNOFF PASS for each. The eight filled layouts rebuilt
to the DEFs of release 1.5, the finished ones have the DEFs of the table above, and the record
rows of all eight were written again. Every own check passes but the four listed margins.

The release run release-1.6 is ``make signoff RELEASE=1`` of commit ddda4bb from a clean
checkout (run record Release 1.6). It took 126 minutes and ends in SIGNOFF PASS for all eight
configurations with the release bars. Every fault test is caught (6, 7, 5, 6, 8, 8, 7 and 8),
the lock and record checks pass, the eight DEFs are those of signoff-10, every own check passes
but the four listed margins, and the hand-off views of every configuration are built. Release
1.5 had no release run of its own; its layouts are the filled layouts of this run.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure (signoff-10)
     - Change against signoff-9
   * - Setup slack at SS, both modes
     - down on the four configurations whose worst path runs from ``cfg_rst_n`` into
       ``u_config_regs.error_ctu``: ``kernite_rqt_eco1`` +43.0 ps, ``kernite_rqt_8k_eco1``
       +58.5 ps, ``kernite_rqt_8k_eco2`` +10.4 ps, ``kernite_rqt_8k_1200`` +2.2 ps; the other
       four unchanged
   * - Hold slack at FF, both modes
     - within 2.4 ps (``kernite_rqt_8k_eco2`` +11.0 ps, ``kernite_rqt_8k`` +9.9 ps,
       ``kernite_rqt_8k_eco1`` +10.2 ps)
   * - ``rst_n`` to ``coef_ready`` by the flow's extraction, ``rst_n`` at 100 ps
     - +185.5 to +195.2 ps at 1.0 GHz, +17.1 ps at 1.2 GHz
   * - Cells, cell area, power on the workload at TT (estimate)
     - 4 more synthesized and 12 more placed, 2 um2 more, 0.005 to 0.006 mW more
   * - Die area, static IR drop, CTU cycles, 4x4 TU latency
     - unchanged

Open in release 1.6:

- The placement and clock-tree margins of the speed grade and of the low-power derivative stay
  in signoff/pending, and ``make check-slack`` prints them OPEN.
- The reset entry trials (36, behind the ``reset_core`` run) never present a request that is
  taken at the first edge after the release, and they meet ``cfg_rst_n`` with the response
  channels idle, so the rule for ``s_axil_bvalid`` and ``s_axil_rvalid`` is checked only on an
  idle channel.
- The budget of ``rst_n`` at the ``clk`` edge is 100 ps where release 1.5 gave 450 ps: the
  integration must drive ``rst_n`` within it.

Release 1.5
-----------

Release 1.5 is release 1.4 with ``kernite_rqt_8k_lp``, the function of ``kernite_rqt_8k_eco2`` at
the same speed, outline and pins with less power on the workload. Its sources are the ECO 2
copy with eco/low_power.patch, which gates each macro clock pin by its port's access, gates 50
register groups of 16 or more registers in the seven units that had no gates, and asserts the
power intent in the RTL (Kernite-RQT specification, Low-power derivative). It is laid out from
synthesis with the spare base's settings, pin table, spare plan (60 clusters) and RC table. No
released RTL, patch or layout is changed, and the seven released configurations rebuild to
their DEFs.

All eight configurations were built and signed off from one clean clone by ``make signoff
RECORD=1`` in run signoff-9 (Sign-off run signoff-9). The sign-off command gives SIGNOFF PASS for
each, the speed grade's after a second run in the same clone, since its first was killed for
lack of memory. The seven released DEFs and their record rows are unchanged, and 14 rows were
added for the new configuration. The release run of release 1.5 has not been made.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure (signoff-9)
     - ``kernite_rqt_8k_lp``
   * - Setup slack at SS, hold slack at FF, both modes
     - +67.6 ps, +13.4 ps
   * - Power on the workload at TT (estimate), against ``kernite_rqt_8k_eco2``
     - 89.79 mW against 104.21 mW (goal 93.7 mW)
   * - 64x64 4:4:4 CTU, 4x4 TU latency
     - 3,100 cycles, 23 cycles
   * - Die area, cell area placed
     - 27,046 um2, 10,745 um2
   * - Static IR drop, VDD and VSS
     - 1.05%, 1.01%
   * - Cells synthesized
     - 57,948 (the spare base 63,268)
   * - Clock gates
     - 12 on macro clock pins, 8 on the wrappers' read registers, 50 on register groups
   * - SLVT share, placed and finished
     - 0%, 0.17% (118 cells, added by the repairs after placement)

.. figure:: ../runs/kernite_rqt_8k_lp.png
   :alt: Final layout of kernite_rqt_8k_lp

   Final layout of ``kernite_rqt_8k_lp`` with the reset gates, run signoff-10.

Open in release 1.5:

- The placement and clock-tree margins of the low-power derivative (80 ps against an optimism
  of 138.4 ps, 60 ps against 62.7 ps) are in signoff/pending, beside the speed grade's two, and
  ``make check-slack`` prints them OPEN (Layouts of the low-power derivative).
- The release run (``make signoff RELEASE=1``) and its tag have not been made.
- Operand holding in units that compute with no valid data (the plan's fourth measure) was not
  made, since the goal is met with 3.9 mW to spare.
- The scan check shifts every chain of the placed and finished netlists with ``scan_en`` held
  high, which opens every macro gate, but no test yet shifts a pattern and then returns to
  functional mode through the gated macros.

Limits of what was checked, added to those of release 1.4:

- The macro saving rests on the macro models, which charge every clock edge whether or not the
  macro is enabled. A compiled SRAM that draws less when disabled would save less.
- The sign-off command's mutants run without the RTL's assertions, so a widened gate enable
  survives there (survivor 28 of signoff-9, caught by the intent assertion in the bench). Its
  survivor 26 could not be reproduced and has no trace. Of 105 mutants of the gate logic made
  by the project, one survives with no port changed (runs/lp_mutants.rst).
- The mutants of the gate logic ran in Verilator alone, with one seed.

Release 1.4
-----------

Release 1.4 is release 1.3 with two configurations for a production base whose base layers can
be frozen. ``kernite_rqt_8k_spares`` lays out the patched sources of ``kernite_rqt_8k_eco1``
again at 1,000 ps with 62 spare clusters (a scan flip-flop, a tie cell and eight gates each,
67.8 um2 in all), in the derivative's outline and on its pins. ``kernite_rqt_8k_eco2`` adds
ERROR bit 3, set when the tree walker takes a SCALE record whose ``log2_res_scale_abs_plus1``
is above 4 (Kernite-RQT interface, Registers), on that base's metal masks alone: 21 spare cells
take the new logic, 41 nets are routed again on M1 to M7, and no cell is added, removed, moved
or resized. No RTL, patch or released layout is changed, and the five released configurations
rebuild to the DEFs of release 1.3. The plan is in the Kernite-RQT specification (Spare cells
and ECO 2), the procedure in the integration notes (Spare base and ECO 2) and the layouts in
the run records Layout of the spare base and Layout of ECO 2.

All seven configurations are signed off by one ``make signoff RECORD=1`` of commit de51131
from a clean checkout with an empty build folder, in run signoff-8 (Sign-off run signoff-8),
which took 107 minutes. The sign-off command ends in SIGNOFF PASS for each, the five released
DEFs are those of release 1.3 and their record rows are unchanged, and 28 rows were added for
the two new configurations. ECO 2's ``frozen`` check holds the ports, pins, pin order, outline,
placement, base layers, clock tree and the M8, V8 and M9 layers to the spare base's signed-off
DEF, with 0 cells added, removed, moved and resized.

Two own checks failed in signoff-8 and were fixed without a change to any layout: the RC table's
clock-wire resistance was 7.1% above the extraction on both new layouts, and one fault case of
the spare base's equivalence check could not be built from its netlist. The spare base now
takes that one resistance from its own layout, which rebuilds to the same DEF, and the fault
case adds the inverter it needs (Layout of the spare base, sections RC table and Fault case of
the gate-copy merge).

The release run release-1.4 is ``make signoff RELEASE=1`` of commit 4ce46aa from a clean
checkout (run record Release 1.4). It took 169 minutes and ends in SIGNOFF PASS for all seven
configurations with the release bars. Every fault test is caught (6, 7, 5, 6, 8, 8 and 7), the
lock and record checks pass, the seven DEFs are those of signoff-8, every own check passes but
the speed grade's two listed margins, and the hand-off views of every configuration are built.
Both new layouts drop 1.40% on VDD and 1.35% on VSS.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (signoff-8)
     - ``kernite_rqt_8k_spares``
     - ``kernite_rqt_8k_eco2``
   * - Setup slack at SS, hold slack at FF, both modes
     - +76.4 ps, +11.0 ps
     - +11.1 ps, +8.6 ps
   * - 64x64 4:4:4 CTU, 4x4 TU latency
     - 3,100 cycles, 23 cycles
     - 3,100 cycles, 23 cycles
   * - Die area
     - 27,046 um2
     - 27,046 um2
   * - Power on the workload at TT (estimate)
     - 104.2 mW
     - 104.2 mW
   * - Cells synthesized, cell area placed
     - 63,260, 10,777 um2
     - the base's, with 21 spares in use
   * - Spare clusters, floorplan utilization with the spares
     - 62 (8 on ``cfg_clk``), 53.40%
     - 62, of which 21 cells in use
   * - Scan chains
     - 0 to 14 of 658 or 659 flops, 15 of 254
     - the base's

.. figure:: ../runs/kernite_rqt_8k_spares.png
   :alt: Final layout of kernite_rqt_8k_spares

   Final layout of ``kernite_rqt_8k_spares``, run signoff-8.

.. figure:: ../runs/kernite_rqt_8k_eco2.png
   :alt: Final layout of kernite_rqt_8k_eco2

   Final layout of ``kernite_rqt_8k_eco2``, run signoff-8.

Closed in release 1.3 and kept in 1.4:

- The RTL is frozen, and the only change since release 1.0 lets a define set the samples per
  cycle. ECO 1 and ECO 2 are patches in eco/ on a copy of the sources.
- The bench passes its twelve runs in both simulators at either count, on the frozen and the
  patched RTL and on the ECO netlists, with 100% line and 99.6% branch coverage. Mutants are
  caught 30 of 30 and 18 of 20, and the two survivors change no port in any run. All 43 mutants
  of ECO 1's new logic, its five capture faults and its two wrap faults are caught, and so are
  the 43 mutants and nine faults of ECO 2's new rule.
- Every layout meets setup and hold in both modes at every corner, with no routing, LVS or
  judged DRC fault, and its netlist is proved equal to its RTL. No base cell moved under ECO 1,
  and none was added, removed, moved or resized under ECO 2.

Limits of what was checked:

- DRC runs on a sample of windows, and markers of rules that stock blocks break too are not judged.
- The kit has no LVS deck and no antenna rules, so the GDS's metal is traced to the cells' pins.
- The sign-off RTL comparison rests partly on random cycles. ECO netlists are also proved in full.
- The CTU_COUNT wrap is simulated on the RTL only, since the bench cannot name the netlists'
  counter flops for its deposit. The ECO netlists' wrap rests on their proof.
- The two uncovered branches, the clamps of ``right_amount`` in the cross-component unit, need
  a chroma bit depth more than four above or below the luma's, which no profile allows.
- Timing, power and drop that involve the SRAMs rest on their typical-only views.
- The port-register arrival window is judged by the sign-off command's clocks check alone.
- The speed grade's timing is thin, its stage slack overstates sign-off's, and its gate copies
  are folded back before the proof.
- The derivative's RC table is 4.4% off on M6, and its global-route scale comes from one layout.
  The spare base's clock-wire resistance is fitted on its own layout alone.

Release 1.3
-----------

Release 1.3 is release 1.2 with the speed grade ``kernite_rqt_8k_1200``. The grade synthesizes
the patched sources that ``kernite_rqt_8k_eco1`` builds, at four samples per cycle, so its
function, bench, coverage and mutants are those of ``kernite_rqt_8k_eco1``, and CI runs them
once for both. No RTL, patch or released layout is changed, and the four released
configurations rebuild to the DEFs of release 1.2. The grade has its own build folder, design
description, settings (``flow/config/kernite_rqt_8k_1200.mk`` and ``.tcl``), RC table, views
named ``kernite_rqt_8k_1200``, record rows and sign-off configuration. The sign-off
configuration holds the grade's locked limits and a frozen table whose start is the
derivative's signed-off DEF, with its ports, pins, pin order and outline kept.

All five configurations are signed off by one ``make signoff RECORD=1`` of commit c444bcb from
a clean checkout with an empty build folder, in run signoff-7 (Sign-off of release 1.3), which
took 124 minutes. The sign-off command ends in SIGNOFF PASS for each configuration, the four
released DEFs are those of release 1.2, and their record rows are unchanged. The grade's rows
were added to ``runs/signoff.csv``. Every own check passes on all five layouts except the
grade's placement and clock-tree margins, which ``make check-slack`` prints OPEN and
``signoff/pending`` lists.

The release run release-1.3 is ``make signoff RELEASE=1`` of commit 1f1bbfb, which holds
signoff-7's record rows, from a clean checkout (run record Release 1.3). It took 104 minutes and
ends in SIGNOFF PASS for all five configurations with the release bars. Every fault test is
caught (6, 7, 5, 6 and 8), the lock and record checks pass, the five DEFs are those of
signoff-7, and the hand-off views of every configuration are built.

Speed grade
~~~~~~~~~~~

.. figure:: ../runs/kernite_rqt_8k_1200.png
   :alt: Final layout of kernite_rqt_8k_1200

   Final layout of ``kernite_rqt_8k_1200``, run signoff-7.

The figures below come from run signoff-7, and the grade's DEF has a SHA-256 beginning
0c8664806173.

.. list-table::
   :header-rows: 1
   :widths: 22 26 32 20

   * - Target
     - Limit
     - Measured
     - Source
   * - Core clock
     - 1.2 GHz (833 ps), ``cfg_clk`` 1,666 ps with an even duty cycle
     - setup slack +2.8 ps at SS, hold slack +6.9 ps at FF, both modes
     - sign-off ``slack``, ``sdc``
   * - Shift mode
     - both clocks at 10 ns
     - setup slack 5.75 ns at SS
     - sign-off ``slack``
   * - 64x64 4:4:4 CTU of 32x32 TUs
     - 3,200 cycles
     - 3,100 cycles (2.58 us at 1.2 GHz)
     - bench ``workload``
   * - 4x4 TU latency
     - 25 cycles
     - 23 cycles
     - bench ``latency``
   * - Pin compatibility with ``kernite_rqt_8k``
     - ports, pins, pin order and outline of its signed-off DEF
     - all kept, 330 of 330 pins equal and FIXED
     - sign-off ``frozen``, ``make check-pins``
   * - Abstract
     - the derivative's size and pins, its own name
     - 232.416 x 116.370 um, 330 pins equal
     - ``make check-views``
   * - Die area
     - at most 27,047 um2
     - 27,046 um2
     - sign-off ``goals``, ``make check-floorplan``
   * - Starting utilization
     - 53% (at most 53.5% at the floorplan)
     - 53.29% at the floorplan, 57.3% after routing
     - ``make check-floorplan``, flow report
   * - SLVT share
     - at most 25% (the flow's own budget 22%)
     - 16.00% placed, 18.92% finished
     - ``make check-slvt``
   * - Static IR drop, macros at 4.8 and 3.6 mW
     - at most 2% per rail
     - VDD 1.68%, VSS 1.62% (estimates on typical-only SRAM views)
     - sign-off ``ir``
   * - Supply and signal layers
     - M8 and M9 for supply, M1 to M7 for signals
     - as the derivative
     - ``make check-floorplan``, sign-off ``routing``
   * - Layer R and C before routing, M2 to M7
     - within 5% of extraction
     - within 1.2% (M5), clock wires 1.7%, with its own table
     - ``make check-rc``
   * - Global-route slack, 500 worst endpoints
     - within 25 ps of sign-off
     - largest -18.2 ps, mean -3.3 ps
     - ``make check-slack``
   * - Stage margins
     - cover each stage's optimism
     - placement 80 ps against 130.9 (open), clock tree 30 against 76.0 (open), global route
       30 against 8.3, hold 15 against 13.0 and 9.4
     - ``make check-slack``
   * - Placed cells
     - about 50,000
     - 72,856 (64,017 synthesized)
     - sign-off ``placement``, ``size``
   * - Equivalence with the patched RTL at four samples per cycle
     - proved
     - proved, the placed netlist in CI and the finished one at sign-off
     - ``make equivalence``, ``make check-equivalence``, sign-off ``equiv``
   * - Power on the workload
     -
     - 126.3 mW at TT (estimate), 1.22 times the derivative's
     - sign-off ``power``
   * - Cell name in every hand-off view
     - ``kernite_rqt_8k_1200``
     - in the LEF, Liberty, netlist, GDS, DEF and SPEF
     - ``make check-views``
   * - Coverage and mutants
     - those of ``kernite_rqt_8k_eco1``
     - 100% lines, 99.6% branches, 30 of 30 and 18 of 20
     - sign-off ``coverage``, ``mutants``

The synthesis at 833 ps fills 56.54% of the core, so the grade keeps the structure of a
synthesis at 1,000 ps (First synthesis of the speed grade at 833 ps). Every pin is taken from
the derivative's signed-off DEF (Pins of the speed grade). The clock gates are split into
copies of at most 64 registers placed beside them, SLVT is used only by a counted swap, and the
grade has its own RC table (Layout of the speed grade at 1.2 GHz, which also records the
layouts that failed on the way). The grade is specified in the Kernite-RQT specification
(section Speed grade at 1.2 GHz), and what the chip gets with it is given in the Kernite-RQT
integration notes (section Speed grade at 1.2 GHz).

Checks run in part
~~~~~~~~~~~~~~~~~~

The sign-off command judges DRC on a sample of each die's windows, as it draws them, and
leaves unjudged the markers of rules that stock blocks break too. Its RTL comparison of each
final netlist rests partly on random cycles. The windows and markers below are those of run
signoff-7. The compare points are those of each layout's closing run (signoff-4, signoff-5 and
signoff-6). The grade's count was not recorded.

.. list-table::
   :header-rows: 1
   :widths: 28 20 22 30

   * - Configuration
     - DRC windows judged, markers
     - Unjudged stock-rule markers
     - RTL compare points on random cycles
   * - ``kernite_rqt``
     - 56 of 276, 0
     - 50,468
     - 2,646 of 29,467
   * - ``kernite_rqt_8k``
     - 58 of 288, 0
     - 54,065
     - 3,053 of 31,031
   * - ``kernite_rqt_eco1``
     - 56 of 276, 0
     - 50,468
     - 2,647 of 29,659
   * - ``kernite_rqt_8k_eco1``
     - 58 of 288, 0
     - 54,065
     - 3,052 of 31,223
   * - ``kernite_rqt_8k_1200``
     - 58 of 288, 0
     - 53,643
     - not recorded

The finished netlists of the ECO layouts and of the grade are also proved in full against the
patched RTL by ``make check-equivalence``, the grade's with its clock-gate copies folded back.

Open items and limits of the speed grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The placement and clock-tree margins do not cover their stages' optimism, and ``make
check-slack`` prints them OPEN (80 ps against 130.9 ps and 30 ps against 76.0 ps on the closing
layout). Both items are listed in ``signoff/pending``. Two causes were traced:

- The clock gates' enables are timed with ideal clocks at placement, while each gate's clock
  pin comes 62 to 114 ps before its registers after the tree.
- The tree and global routing put hold buffers on the port paths into the other clock's
  registers, on inputs that the setup paths share.

Three attempts missed, each judged on its own layout (Layout of the speed grade at 1.2 GHz).
Margins of 140 and 85 ps (L6) lost sign-off setup. Timing the gates' clocks 80 ps ahead at
placement, with hold repaired before setup (L7) or at placement (L8), took every gate enable
under the margin. The port paths stayed over it, and each layout ended global routing 8 to
12 ps worse than L5, so neither was routed and L5 remains the closing layout.

Because the two margins are open, the slack of the placement and the tree stage overstates
sign-off's by up to 130.9 and 76.0 ps at the 500 worst endpoints. Global routing is within
18.2 ps.

The grade's timing is thin. Setup is +2.8 ps at SS, in the ``error_ctu`` capture cone from
``cfg_rst_n``, where every cell is SLVT already, and hold is +6.9 ps at FF, at ``coef_kind[2]``
into ``u_input_stage``. The flow's own extraction reads the same layout 2.5 ps short of setup.

The clock-gate copies are folded back into their gates before the project's proof
(``scripts/merge_gate_copies.py``), after an SMT proof that each copy's inputs compute the
original's. The proof of the netlist with the copies in place did not end.

Release 1.2
-----------

Release 1.2 is release 1.1 with ECO 1. The new register ERROR_CTU at offset 0x1C holds the CTU
count of the CTU in whose walk the first error since ERROR was clear was seen (Kernite-RQT
interface, section Registers). The frozen RTL, bench, model and cases are unchanged, and the
flow rebuilds the layouts of release 1.1 to the same DEFs. The change is one patch,
``eco/error_ctu.patch``, applied to a copy in ``build/eco1/src``, and a script in ``flow/eco1/``
that runs on each base's routed database. The ECO configurations have their own build folders,
views, record rows and sign-off configurations. These hold their bases' locked limits and a
frozen table whose start is the base's signed-off DEF.

All four configurations are signed off by one ``make signoff RECORD=1`` of commit fc0fcb6 from a
clean checkout with an empty build folder, in run signoff-6 (Sign-off of release 1.2). The
sign-off command ends in SIGNOFF PASS for each, the bases' DEFs are those of signoff-5, and
every own check passes on all four layouts. The release run of commit 05efe39, which holds
signoff-6's record rows, is ``make signoff RELEASE=1`` from a clean checkout with the release
bars and the fault tests of all four configurations. It ends in SIGNOFF PASS for each (run
record Release 1.2). Later commits of the release change only documents and records.

ECO layouts
~~~~~~~~~~~

.. figure:: ../runs/kernite_rqt_eco1.png
   :alt: Final layout of kernite_rqt_eco1

   Final layout of ``kernite_rqt_eco1``, as signed off in run signoff-6.

.. figure:: ../runs/kernite_rqt_8k_eco1.png
   :alt: Final layout of kernite_rqt_8k_eco1

   Final layout of ``kernite_rqt_8k_eco1``, as signed off in run signoff-6.

The figures below are those of the closing run signoff-6, before the ECO (the base, from
signoff-5) and after it. How they were reached is recorded in ECO 1 layouts (eco1-a to eco1-c)
and ECO 1 bench.

.. list-table::
   :header-rows: 1
   :widths: 22 22 20 20 16

   * - Target
     - Limit
     - ``kernite_rqt_eco1``
     - ``kernite_rqt_8k_eco1``
     - Source
   * - Sign-off with the base's limits
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - ``make signoff``
   * - No cell of the start layout moved
     - 0
     - 0
     - 0
     - sign-off ``frozen``, ``goals``
   * - Cells added, removed, resized
     -
     - 370, 126, 0
     - 345, 124, 0
     - sign-off ``frozen``
   * - Nets touched by the edit (rerouted, sign-off's count)
     -
     - 641 (807)
     - 608 (764)
     - ECO edit report, sign-off ``frozen``
   * - Wire length, before and after
     -
     - 351,996 to 354,317 um
     - 410,733 to 413,254 um
     - sign-off ``routing``
   * - Setup slack at SS, before and after
     - at least 0
     - +44.0 to +44.0 ps
     - +67.0 to +58.9 ps
     - sign-off ``slack``
   * - Hold slack at FF, before and after
     - at least 0
     - +9.6 to +7.7 ps
     - +10.1 to +10.3 ps
     - sign-off ``slack``
   * - Scan chains
     - ``cfg_clk`` flops on chain 15, ``clk`` flops on the shortest core chain, core chains
       within 10%
     - chain 2 617 to 649, chain 15 214 to 246, spread 5.2%
     - chain 3 652 to 684, chain 15 214 to 246, spread 4.9%
     - ``make check-floorplan``, ``make check-scan``
   * - New flops' clocks
     - ungated leaves of ``error`` and ``read_ctu_count``, no clock cell added or moved
     - 1 ``clk`` and 3 ``cfg_clk`` leaves
     - 1 ``clk`` and 4 ``cfg_clk`` leaves
     - ECO edit report, sign-off ``frozen``
   * - Equivalence with the patched RTL
     - proved
     - proved
     - proved
     - ``make check-equivalence``, sign-off ``equiv``
   * - Static IR drop
     - at most 2% per rail
     - VDD 1.42%, VSS 0.96%
     - VDD 1.40%, VSS 1.35%
     - sign-off ``ir``
   * - SLVT share
     - at most 25%
     - 0%
     - 0%
     - ``make check-slvt``
   * - Layer R and C, M2 to M7
     - within 5% of extraction
     - within 3.6% (M6)
     - within 4.1% (M6)
     - ``make check-rc``
   * - Power on the workload
     -
     - 92.6 mW at TT (estimate)
     - 104.0 mW at TT (estimate)
     - sign-off ``power``
   * - Coverage of the patched RTL
     - 90% lines and branches
     - 100% lines, 99.6% branches
     - 100% lines, 99.6% branches
     - sign-off ``coverage``
   * - Mutants of the patched RTL
     - 85% and 70%
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20
     - sign-off ``mutants``

The stage-slack comparison (``make check-slack``) does not apply to an ECO layout. It compares
the slack of the flow's placement, clock-tree and global-route databases with sign-off, and an
ECO layout has none of its own. Every other own check runs on the ECO layouts, and the scan
shift runs through the finished netlist alone.

Release 1.1
-----------

Release 1.1 is the pair of ``kernite_rqt``, as release 1.0 released it, and ``kernite_rqt_8k``.
Both are signed off by one ``make signoff RECORD=1`` of commit 1399694 from a clean checkout
with an empty build folder, in run signoff-5 (Sign-off of release 1.1). The sign-off command
ends in SIGNOFF PASS for each configuration, and every own check passes on both layouts. The
release run of commit 683b250 is ``make signoff RELEASE=1`` from a clean checkout with the
release bars and the fault tests of both configurations (run record Release 1.1). Release 1.2
leaves both layouts as they were, so they rebuild to the same DEFs and their record rows are
unchanged.

kernite_rqt
~~~~~~~~~~~

.. figure:: ../runs/kernite_rqt.png
   :alt: Final layout of kernite_rqt

   Final layout of ``kernite_rqt``, run signoff-4.

The block of release 1.0 is unchanged, and its layout rebuilds to the same DEF as at release
1.0. Its figures below are those of the closing run of release 1.0, signoff-4 of commit 8a8244a
(Closing sign-off), which the sign-off of release 1.1 on the same layout matched within its
record.

.. list-table::
   :header-rows: 1
   :widths: 22 28 30 20

   * - Target
     - Limit
     - Measured
     - Source
   * - Core clock
     - 1.0 GHz
     - setup slack +44.0 ps at SS, hold slack +9.6 ps at FF, both modes
     - sign-off ``slack``
   * - 64x64 4:4:4 CTU of 32x32 TUs
     - 6,400 cycles at two samples per cycle
     - 6,144 cycles
     - bench ``workload``
   * - 4x4 TU latency
     - 25 cycles
     - 23 cycles
     - bench ``latency``
   * - Die area
     - at most 24,966 um2 (223.344 x 111.780 um, fixed at RTL freeze)
     - 24,965 um2
     - sign-off ``goals``, ``make check-floorplan``
   * - Starting utilization
     - 53%
     - 52.9% at the floorplan, 55.8% after routing
     - ``make check-floorplan``, sign-off ``placement``
   * - SLVT share
     - at most 25%
     - 0%
     - ``make check-slvt``
   * - Static IR drop
     - at most 2% per rail
     - VDD 1.42%, VSS 0.96% (estimates on typical-only SRAM views)
     - sign-off ``ir``
   * - Supply layers
     - M8 and M9
     - M8 and M9, with via stacks to the macros
     - ``make check-floorplan``
   * - Layer R and C before routing, M2 to M7
     - within 5% of extraction
     - within 3.8%
     - ``make check-rc``
   * - Global-route slack, 500 worst endpoints
     - within 25 ps of sign-off
     - largest -22.7 ps, mean -11.2 ps
     - ``make check-slack``
   * - Stage margins
     - cover each stage's optimism
     - placement 50 ps against 41.5 ps, clock tree 30 against 1.9, global route 15 against
       -3.8, hold 10 against 8.9
     - ``make check-slack``
   * - Placed cells
     - about 50,000
     - 62,785 (56,849 synthesized)
     - sign-off ``placement``, ``size``
   * - Power on the workload
     -
     - 92.5 mW at TT (estimate)
     - sign-off ``power``

kernite_rqt_8k
~~~~~~~~~~~~~~

.. figure:: ../runs/kernite_rqt_8k.png
   :alt: Final layout of kernite_rqt_8k

   Final layout of ``kernite_rqt_8k``, as signed off in run signoff-5.

The derivative's figures come from its closing layout in run signoff-5 of commit 1399694 (Sign-off
of release 1.1), with the own checks of the same run.

.. list-table::
   :header-rows: 1
   :widths: 22 28 30 20

   * - Target
     - Limit
     - Measured
     - Source
   * - Core clock
     - 1.0 GHz
     - setup slack +67.0 ps at SS, hold slack +10.1 ps at FF, both modes
     - sign-off ``slack``
   * - 64x64 4:4:4 CTU of 32x32 TUs
     - 3,200 cycles
     - 3,100 cycles
     - bench ``workload``
   * - 4x4 TU latency
     - 25 cycles
     - 23 cycles
     - bench ``latency``
   * - Die area
     - at most 27,047 um2 (232.416 x 116.370 um, fixed at its first synthesis)
     - 27,046 um2
     - sign-off ``goals``, ``make check-floorplan``
   * - Starting utilization
     - 53%
     - 52.9% at the floorplan, 56.7% after routing
     - ``make check-floorplan``, sign-off ``placement``
   * - SLVT share
     - at most 25%
     - 0%
     - ``make check-slvt``
   * - Static IR drop
     - at most 2% per rail
     - VDD 1.40%, VSS 1.35% (estimates on typical-only SRAM views)
     - sign-off ``ir``
   * - Supply layers
     - M8 and M9
     - M8 and M9, with via stacks to the macros
     - ``make check-floorplan``
   * - Signal layers
     - M1 to M7
     - M1 to M7
     - ``make check-floorplan``, sign-off ``routing``
   * - Layer R and C before routing, M2 to M7
     - within 5% of extraction
     - within 4.4% (M6), with its own table
     - ``make check-rc``
   * - Global-route slack, 500 worst endpoints
     - within 25 ps of sign-off
     - largest -20.3 ps, mean -9.3 ps
     - ``make check-slack``
   * - Stage margins
     - cover each stage's optimism
     - placement 80 ps against 59.4, clock tree 30 against 23.4, global route 30 against
       -0.4, hold 15 against 10.7
     - ``make check-slack``
   * - Placed cells
     - about 50,000 (67,000 planned for the derivative)
     - 70,975 (62,916 synthesized)
     - sign-off ``placement``, ``size``
   * - Power on the workload
     -
     - 103.9 mW at TT (estimate)
     - sign-off ``power``
   * - Cell name in every hand-off view
     - ``kernite_rqt_8k``
     - ``kernite_rqt_8k`` in the LEF, Liberty, netlist, GDS, DEF and SPEF
     - ``make CONFIG=kernite_rqt_8k check-views``

The derivative's RC table is within 4.4% on its closing layout's M6, near the 5% limit, and one
of the six layouts routed with it missed by 0.3% (RC table of the derivative). Its global-route
estimate is scaled by a factor measured on one layout (0.918), and its placement margin covers
an optimism that comes mostly from skew between clock-gated branches (Stage margins of the
derivative).

The plan's sizing rule had chosen two samples per cycle for release 1.0, because four place
more cells (First synthesis and the choice of SAMPLES_PER_CYCLE). The derivative takes four for
the throughput. Its first synthesis of the released RTL placed 66,941 cells, which set its
planned size of 67,000 (First synthesis of the derivative at four samples per cycle), and its
outline follows from that size by the plan's rule.
