Runs
====

One row per run that decided something. WNS and TNS are setup at SS, hold is the worst
hold slack at FF (ideal clocks before the clock tree), overflow is global-route overflow,
DRC counts router markers (and the deck's markers for sign-off runs), and area is the
standard-cell area without taps or macros.

.. list-table::
   :header-rows: 1
   :widths: 14 9 7 14 9 6 8 7 10 9 30

   * - Run
     - Commit
     - Lanes
     - Stage reached
     - WNS (ps)
     - TNS
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - place-1
     - 43814b1
     - 4
     - scan stitched
     - +77.0
     - 0
     - 0.0
     -
     -
     - 10,252
     - first whole netlist placed, 67,600 cells (engine before its reduction)
   * - size-4
     - 002519e
     - 4
     - scan stitched
     - +86.1
     - 0
     - 0.0
     -
     -
     - 10,299
     - first_synthesis.rst
   * - size-2
     - 002519e
     - 2
     - scan stitched
     - +60.8
     - 0
     - +0.1
     -
     -
     - 9,144
     - first_synthesis.rst: 2 chosen
   * - signoff-1
     - 002519e
     - 4
     - sign-off
     - +32.9
     - 0
     - +7.9
     - 0
     - 0 / 3,960
     - 10,558
     - signoff_1.rst: IR, M7 width, clock slew, unread inputs
   * - route-2
     - 3f2392e
     - 2
     - final
     - +31.6
     - 0
     - +10.6
     - 0
     - 0
     - 9,431
     - stage figures below; IR 2.11% on VDD and one M8.S.5 marker in a partial sign-off
   * - signoff-2
     - 4ac0c8a
     - 2
     - sign-off
     - +39.0
     - 0
     - +5.5
     - 0
     - 0 / 0
     - 9,351
     - closure.rst: SIGNOFF OPEN, only the throughput goal open; IR 1.36% and 1.55%
   * - balance-1
     - daee456
     - 2
     - timing sign-off
     - +39.4
     - 0
     - +5.5
     - 0
     - 0
     - 9,347
     - clock_balance.rst: ``cfg_clk`` tree balanced to ``clk``, placement optimism 140 to 29 ps
   * - grid-1
     - 4fe4fee
     - 2
     - partial sign-off
     - +39.3
     - 0
     - +4.7
     - 0
     - 0 / 0
     -
     - supply_grid.rst: M9 at 2.7 um, IR 0.99%, set aside for M9.S.8 spacing
   * - signoff-3
     - 72a4fba
     - 2
     - sign-off
     - +39.4
     - 0
     - +5.5
     - 0
     - 0 / 0
     - 9,347
     - signoff_4.rst: SIGNOFF FAIL, the views fault found no views
   * - refit L1 to L4
     - ceb000a to 8a8244a
     - 2
     - final
     - +28.2 to +37.8
     - 0
     - +5.3 to +9.7
     - 0
     - 0
     -
     - rc_fit.rst: M6 +6.8% on L1, table refitted over three layouts (flow's own timing)
   * - signoff-4
     - 8a8244a
     - 2
     - sign-off
     - +44.0
     - 0
     - +9.6
     - 0
     - 0 / 0
     - 9,314
     - signoff_4.rst: SIGNOFF PASS, every own check passes
   * - release-1.0
     - ed168ac
     - 2
     - release sign-off
     - +44.0
     - 0
     - +9.6
     - 0
     - 0 / 0
     - 9,314
     - release_1.0.rst: SIGNOFF PASS with the release bars, six fault tests, views built
   * - 8k-size
     - 950b44f
     - 4
     - scan stitched
     - +80.5
     - 0
     - +1.3
     - -
     - -
     - 10,246
     - first_synthesis_8k.rst: derivative kernite_rqt_8k, 66,941 placed cells, outline fixed from it
   * - 8k-L1
     - 2f8bd28
     - 4
     - sign-off
     - +52.1
     - 0
     - +9.9
     - 1
     - 0 / 0
     - 10,544
     - release 1.0's RC table; every sign-off check passes but record (no row yet) and one fault whose copy lacked views; IR 1.40% / 1.35%; check-rc fails M6 -12.8%, M7 -7.7%; check-slack fails placement (61.4 ps) and clock tree (33.0 ps)
   * - 8k-L2
     - 1c58346
     - 4
     - route
     - +49.3
     - 0
     - +8.5
     - 17
     - 0
     - 10,524
     - rc_fit_8k.rst: routed with L1's fit, check-rc fails M7 +5.7%
   * - 8k-L3
     - 1c58346, changed
     - 4
     - route
     - +32.8
     - 0
     - +7.8
     - -
     - 0
     - -
     - rc_fit_8k.rst: mean of L1 and L2, check-rc passes
   * - 8k-L4
     - 1f4415c
     - 4
     - final
     - +44.2
     - 0
     - +9.1
     - -
     - 0
     - 10,491
     - rc_fit_8k.rst: mean of L1 to L3, check-rc fails M6 +5.4%
   * - 8k-L5
     - 6795230
     - 4
     - final, sign-off timing
     - +53.0
     - 0
     - +8.6
     - 9
     - 0
     - 10,492
     - mean of L1 to L4 (kept); check-rc passes; margins_8k.rst: global-route slack 27.8 ps off, placement optimism 71.9 ps
   * - 8k-L6
     - 8231a5f
     - 4
     - final, sign-off timing
     - +33.8
     - 0
     - +7.1
     - -
     - 0
     - -
     - margins_8k.rst: estimate scaled, placement 80 ps; optimism 149 ps, hold margins missed
   * - 8k-L7
     - 5b8b44c
     - 4
     - final, sign-off timing
     - +45.7
     - 0
     - +6.0
     - -
     - 0
     - -
     - margins_8k.rst: global routing 30 ps; placement 84.6 ps, clock tree 56.2 ps
   * - 8k-L7b
     - 5b8b44c, changed
     - 4
     - final, sign-off timing
     - +50.8
     - 0
     - +6.7
     - -
     - 0
     - -
     - margins_8k.rst: placement 80 ps alone; optimism 160 ps, correlation 29.5 ps
   * - 8k-L8
     - d22fa7f
     - 4
     - final, sign-off timing
     - +67.0
     - 0
     - +10.1
     - 3
     - 0
     - 10,652
     - margins_8k.rst: repair after placement on failing paths alone, hold 15 ps; check-rc and check-slack pass; closing layout
   * - 8k-L8b
     - d22fa7f, changed
     - 4
     - final, sign-off timing
     - +62.1
     - 0
     - +13.4
     - -
     - 0
     - 10,686
     - margins_8k.rst: placement 90 ps; clock tree margin missed, check-rc fails M6 -5.3%
   * - signoff-5
     - 1399694
     - 2 and 4
     - sign-off, both configurations
     - +44.0 / +67.0
     - 0
     - +9.6 / +10.1
     - 6 / 3
     - 0 / 0
     - 9,314 / 10,652
     - signoff_5.rst: SIGNOFF PASS for kernite_rqt and kernite_rqt_8k, every own check passes on both; the derivative's rows added to signoff.csv
   * - release-1.1
     - 683b250
     - 2 and 4
     - release sign-off, both configurations
     - +44.0 / +67.0
     - 0
     - +9.6 / +10.1
     - 6 / 3
     - 0 / 0
     - 9,314 / 10,652
     - release_1.1.rst: SIGNOFF PASS for both with the release bars, 6 and 7 fault tests, record 16 of 16 each, views built
   * - hooks-1
     - 75ab880
     - 2 and 4
     - GDS, both configurations
     - +37.8 / +58.3
     - 0
     - +9.4 / +12.7
     - 6 / 3
     - 0 / 0
     - 9,314 / 10,652
     - flow_hooks.rst: the layout tool's own commands moved into hooks; both DEFs byte for byte those of signoff-5 (flow extraction)
   * - drop-8k
     - 75ab880
     - 4
     - sign-off ``ir`` read, derivative
     -
     -
     -
     -
     -
     - 10,652
     - supply_drop_8k.rst: VSS drop of 1.35% traced to u_bank0's place on the M9 strap pitch (two VSS stacks in place of three); grid unchanged
   * - eco1-a
     - aec7f4d
     - 2
     - ECO GDS, release 1.0
     - +43.9
     - 0
     - +7.9
     -
     - 0
     - 9,353
     - eco1_layout.rst: sign-off equiv of the ECO netlist ended in an error with 214 registers undecided against a separate synthesis; own proof out of budget
   * - eco1-b
     - 75d5998
     - 2 and 4
     - ECO GDS, both configurations
     - -85.0 / +50.8
     - -1,306 / 0
     - +6.6 / +12.1
     -
     - 0 / 0
     - 9,353 / 10,690
     - eco1_layout.rst: synthesis after the base's choices, sign-off equiv passes on both; the capture cone of release 1.0's ECO missed setup by 85 ps (flow extraction), its repair taken back for hold
   * - eco1-c
     - cfaf160
     - 2 and 4
     - ECO sign-off, both configurations
     - +44.0 / +58.9
     - 0
     - +7.7 / +10.3
     -
     - 0 / 0
     - 9,354 / 10,690
     - eco1_layout.rst: hold repair before setup; every sign-off check passes on both but record (rows not yet written), every own check passes (a0ba8dd: equivalence with the ECO's own stages)
   * - signoff-6a
     - 2761ab2
     - 2 and 4
     - sign-off, four configurations at once
     -
     -
     -
     -
     -
     -
     - signoff_6.rst: stopped; the sign-off runs of kernite_rqt_8k and kernite_rqt_8k_eco1 ran out of memory with four at once, so make signoff now runs at most three
   * - signoff-6
     - fc0fcb6
     - 2 and 4
     - sign-off, four configurations
     - +44.0 / +67.0 / +44.0 / +58.9
     - 0
     - +9.6 / +10.1 / +7.7 / +10.3
     - 6 / 3 / - / -
     - 0 / 0 / 0 / 0
     - 9,314 / 10,652 / 9,354 / 10,690
     - signoff_6.rst: SIGNOFF PASS for kernite_rqt, kernite_rqt_8k, kernite_rqt_eco1 and kernite_rqt_8k_eco1, every own check passes on all four; the ECO rows added to signoff.csv, the bases' unchanged
   * - release-1.2
     - 05efe39
     - 2 and 4
     - release sign-off, four configurations
     - +44.0 / +67.0 / +44.0 / +58.9
     - 0
     - +9.6 / +10.1 / +7.7 / +10.3
     - 6 / 3 / - / -
     - 0 / 0 / 0 / 0
     - 9,314 / 10,652 / 9,354 / 10,690
     - release_1.2.rst: SIGNOFF PASS for all four with the release bars, 6, 7, 5 and 6 fault tests, record 16 of 16 each, views built
   * - grade-synth-833
     - bd2e24b, variant
     - 4
     - floorplan
     - -
     - -
     - -
     -
     -
     - 10,706 (scan-twin size)
     - grade_synthesis.rst: 56.54% at the floorplan against 53.5%; the grade synthesizes at 1,000 ps (53.13%)
   * - grade-P2
     - e39df11, working tree
     - 4
     - clock tree
     - -61.8
     -
     -
     -
     -
     -
     - grade_layout.rst: clock gates' enables from rst_n miss by the gates' early clocks (56 to 164 ps against about 218)
   * - grade-C2
     - e39df11, working tree
     - 4
     - clock tree
     - -31.8
     -
     -
     -
     -
     -
     - grade_layout.rst: gates at their registers' centre
   * - grade-C3
     - e39df11, working tree
     - 4
     - clock tree
     - -32.0
     -
     -
     -
     -
     -
     - grade_layout.rst: gates split to 64 registers; 107 endpoints fail, 32 of them error_ctu
   * - grade-L1
     - 6427849
     - 4
     - routed
     - +12.3
     - 0
     - +12.9
     - 1
     - 0
     - 10,612
     - grade_layout.rst: SLVT budgets by stage, late error_ctu clocks; pins from the bands, not pin-compatible
   * - grade-L2
     - cab9142
     - 4
     - routed
     - -5.5
     - -23.7
     - +6.2
     - 23
     - 0
     - 10,835
     - grade_layout.rst, grade_pins.rst: pins from the derivative's DEF; supply pins differ
   * - grade-L3
     - bd2e24b
     - 4
     - routed
     - +8.0
     - 0
     - +13.3
     - 1
     - 0
     - 10,710
     - grade_layout.rst: the derivative's band edges; all 330 pins match; check-rc fails on clock R (+5.4%)
   * - grade-L3 sign-off
     - bd2e24b
     - 4
     - sign-off
     - +13.1
     - 0
     - +13.1
     -
     - 0
     - 10,710
     - grade_layout.rst: SIGNOFF FAIL on clocks (late error_ctu clocks, port skew 67.2 ps against 41.65), faults (SLVT fault builder) and record (no rows yet)
   * - grade-B
     - bd2e24b, variant
     - 4
     - routed
     - -20.0
     - -350.7
     - +14.4
     - 7
     -
     - 10,944
     - grade_layout.rst: L3 without the gate split and late clocks, the skew before
   * - grade-L4
     - 92292b7, working tree
     - 4
     - routed
     - +10.3
     - 0
     - +13.4
     - 1
     -
     - 10,799
     - grade_layout.rst: own RC table from three fits; check-rc fails on M6 (-5.7%)
   * - grade-L5
     - 5cc6baf
     - 4
     - routed, sign-off timing
     - +2.8
     - 0
     - +6.9
     - 11
     - 0
     - 10,819
     - grade_layout.rst: RC table from four fits, no late clocks; sign-off slack, electrical and clocks pass; placement and tree margins not covered
   * - grade-L6
     - 5cc6baf, working tree
     - 4
     - routed, sign-off timing
     - -3.5
     -
     - +12.4
     -
     -
     - 11,095
     - grade_layout.rst: margins of 140 and 85 ps; fails sign-off setup; dropped
   * - signoff-7a
     - 4c06ecb
     - 2 and 4
     - sign-off, five configurations
     -
     -
     -
     -
     -
     -
     - signoff_7.rst: stopped; the sign-off run of kernite_rqt_eco1 ran out of memory beside a CI run
   * - signoff-7
     - c444bcb
     - 2 and 4
     - sign-off, five configurations
     - +44.0 / +67.0 / +44.0 / +58.9 / +2.8
     - 0
     - +9.6 / +10.1 / +7.7 / +10.3 / +6.9
     - 6 / 3 / - / - / 11
     - 0 / 0 / 0 / 0 / 0
     - 9,314 / 10,652 / 9,354 / 10,690 / 10,818
     - signoff_7.rst: SIGNOFF PASS for all five; the grade's rows added to signoff.csv, the others unchanged; every own check passes, the grade's placement and tree margins OPEN as listed
   * - release-1.3
     - 1f1bbfb
     - 2 and 4
     - release sign-off, five configurations
     - +44.0 / +67.0 / +44.0 / +58.9 / +2.8
     - 0
     - +9.6 / +10.1 / +7.7 / +10.3 / +6.9
     - 6 / 3 / - / - / 11
     - 0 / 0 / 0 / 0 / 0
     - 9,314 / 10,652 / 9,354 / 10,690 / 10,818
     - release_1.3.rst: SIGNOFF PASS for all five with the release bars, 6, 7, 5, 6 and 8 fault tests, record 16 of 16 each, lock passes, views built; the same five DEFs as signoff-7
   * - grade-L7
     - 1f1bbfb, runs/patches/grade_L7.patch
     - 4
     - global route
     - -9.5
     - -129.0
     - +15.0
     - 10
     -
     - 10,823
     - grade_layout.rst: gate clocks 80 ps ahead at placement, hold before setup at the tree and global routing; no gate enable over the placement margin, the port paths still are; not routed
   * - grade-L8
     - 1f1bbfb, runs/patches/grade_L8.patch
     - 4
     - global route
     - -13.0
     - -255.4
     - +15.0
     - 1
     -
     - 10,714
     - grade_layout.rst: gate clocks 80 ps ahead and hold repair at placement; the tree still adds 1,806 hold buffers, placement optimism 158.6 ps; not routed
   * - spares-1
     - be03a67
     - 4
     - sign-off, all but record
     - +75.3
     - 0
     - +12.5
     - 3
     - 0
     - 10,845
     - spares_layout.rst: the production base with 62 spare clusters (67.8 um2, floorplan at 53.40%); stage checks failed: placement optimism 245.8 ps and global route 27.2 ps off sign-off at the row engine's gate enables, tree optimism 56.4 ps
   * - spares-2
     - working tree
     - 4
     - sign-off timing
     - -
     - -
     - -
     - 
     - 
     - 
     - spares_layout.rst: clock gates split into copies of at most 64 registers; placement 54.3 ps and global route 22.5 ps pass, tree optimism 38.5 ps against 30
   * - spares-3
     - working tree
     - 4
     - sign-off timing
     - +76.4
     - 0
     - +11.0
     - 6
     - 0
     - 10,777
     - spares_layout.rst: the global-route repair takes buffers of four or more drive; every stage check passes (placement 33.4, tree 12.7, global route 9.9 ps)
   * - eco2-1
     - working tree
     - 4
     - edit, before routing
     - -51.8
     - 
     - +10.4
     - 
     - 
     - 10,845
     - eco2_layout.rst: ECO 2 on spares-1, patch mapped for area; the write decode runs through four spare gates into the capture enable
   * - eco2-2
     - working tree
     - 4
     - sign-off, all but record
     - +22.3
     - 0
     - +12.5
     - 
     - 0
     - 10,845
     - eco2_layout.rst: ECO 2 on spares-1, mapping timed by the base's routes; frozen 10 of 10, 0 cells added, removed, moved or resized
   * - eco2-3
     - working tree
     - 4
     - route, flow's timing
     - -2.0
     - -5.9
     - +4.5
     - 
     - 0
     - 10,777
     - eco2_layout.rst: ECO 2 on spares-3; the capture enable's OAI22 on a spare 10 um away
   * - eco2-4
     - working tree
     - 4
     - route, flow's timing
     - +10.1
     - 0
     - +11.8
     - 
     - 0
     - 10,777
     - eco2_layout.rst: ECO 2 on spares-3, gates bound by the slack of the net they replace, two spare buffers for hold; proved equal to the ECO 2 RTL
   * - signoff-8
     - de51131
     - 2 and 4
     - sign-off, seven configurations
     - +44.0 / +67.0 / +44.0 / +58.9 / +2.8 / +76.4 / +11.1
     - 0
     - +9.6 / +10.1 / +7.7 / +10.3 / +6.9 / +11.0 / +8.6
     - 
     - 0
     - 
     - signoff_8.rst: SIGNOFF PASS for all seven, the five released DEFs unchanged; check-rc fails on the spare base and ECO 2, one fault case of the base's equivalence check cannot be built
   * - release-1.4
     - 4ce46aa
     - 2 and 4
     - release sign-off, seven configurations
     - +44.0 / +67.0 / +44.0 / +58.9 / +2.8 / +76.4 / +11.1
     - 0
     - +9.6 / +10.1 / +7.7 / +10.3 / +6.9 / +11.0 / +8.6
     - 
     - 0
     - 
     - release_1.4.rst: SIGNOFF PASS with the release bars for all seven, every fault test caught, lock and record 16 of 16, the same seven DEFs as signoff-8, every own check passing (the grade's two margins OPEN as listed); 169 minutes
   * - spares-4
     - working tree
     - 4
     - sign-off timing
     - 
     - 
     - 
     - 
     - 
     - 
     - spares_layout.rst: the base's own RC table; check-rc passes, the global-route correlation and both hold margins fail; not used
   * - spares-5
     - 4ce46aa
     - 8
     - final, check-rc
     - 
     - 
     - 
     - 
     - 
     - 
     - spares_layout.rst: the derivative's RC table with the clock wires' resistance of spares-3; the same DEF as spares-3 (4c3305e3b961), check-rc passes (clock wires -0.0%)
   * - lp-1
     - b7e281c
     - 4
     - sign-off power and timing
     - +56.7
     - 0
     - +12.2
     - 
     - 
     - 
     - lp_layout.rst: macro clock gates alone, 92.49 mW; electrical fails at 0.385 ns of slew on the twelve macro clock pins (ICGx1)
   * - lp-2
     - working tree
     - 4
     - sign-off timing
     - +68.1
     - 0
     - +9.6
     - 
     - 
     - 
     - lp_layout.rst: each macro gate an ICGx3; electrical passes
   * - lp-3
     - working tree
     - 4
     - sign-off power
     - 
     - 
     - 
     - 
     - 
     - 
     - lp_layout.rst: the 50 register gates, 89.52 mW; the sign-off of 6175e15 on these sources cannot read the RTL (arrays under several gated clocks)
   * - lp-4
     - 1e3a5c1
     - 4
     - sign-off
     - +53.2
     - 0
     - +13.0
     - 
     - 0
     - 10,743
     - lp_layout.rst: SIGNOFF FAIL on record alone, 89.83 mW; the floorplan check's spare fault case and the tree stage's margin (52.1 ps against 30) fail
   * - lp-6
     - 71e206f
     - 4
     - sign-off timing
     - +67.6
     - 0
     - +13.4
     - 
     - 
     - 
     - lp_layout.rst: tree-stage margin 60 ps; placement and tree-stage margins missed (138.4 and 62.7 ps), listed in signoff/pending; the closing layout (b3358fe607a3)
   * - signoff-9
     - 71e206f, b916509
     - 4
     - sign-off, eight configurations
     - +44.0 / +67.0 / +44.0 / +58.9 / +2.8 / +76.4 / +11.1 / +67.6
     - 0
     - +9.6 / +10.1 / +7.7 / +10.3 / +6.9 / +11.0 / +8.6 / +13.4
     - 
     - 0
     - 
     - signoff_9.rst: SIGNOFF PASS for all eight, the grade's after a second run in the same clone (the first was killed for lack of memory); the seven released DEFs unchanged; the low-power derivative at 89.79 mW; every own check passing but the four listed margins OPEN
   * - reset-gates
     - cdca2f9
     - 4
     - reset gates on the eight filled layouts
     - 
     - 
     - 
     - 
     - 0
     - 
     - reset_gates.rst: 12 cells and 14 routed nets per layout, no cell moved or resized; ``rst_n`` to ``coef_ready`` +185.5 to +195.2 ps by the flow's extraction (+17.1 ps on the grade) with ``rst_n`` at 100 ps; the eight filled DEFs are those of release 1.5
   * - signoff-10
     - c13c5e0
     - 4
     - sign-off, eight configurations
     - +44.0 / +67.0 / +43.0 / +58.5 / +2.2 / +76.4 / +10.4 / +67.6
     - 0
     - +9.6 / +9.9 / +7.7 / +10.2 / +6.9 / +11.0 / +11.0 / +13.4
     - 
     - 0
     - 
     - signoff_10.rst: SIGNOFF PASS for all eight with the reset gates, in 90 minutes; the eight filled DEFs those of release 1.5; every own check passing but the four listed margins OPEN
   * - release-1.6
     - ddda4bb
     - 4
     - release run, eight configurations
     - +44.0 / +67.0 / +43.0 / +58.5 / +2.2 / +76.4 / +10.4 / +67.6
     - 0
     - +9.6 / +9.9 / +7.7 / +10.2 / +6.9 / +11.0 / +11.0 / +13.4
     - 
     - 0
     - 
     - release_1.6.rst: SIGNOFF PASS for all eight with the release bars in 126 minutes; faults 6/7/5/6/8/8/7/8 caught; lock and record 16/16 each; the DEFs of signoff-10
   * - slack-readys
     - 188c440
     - 4
     - stage slack against timing-only sign-off, five layouts
     - +44.0 / +67.0 / +2.2 / +76.4 / +67.6
     - 0
     - +9.6 / +9.9 / +6.9 / +11.0 / +13.4
     - 
     - 
     - 
     - stage_slack.rst: every endpoint compared, the readys included; the grade's global routing +34.0 ps from sign-off at ``coef_ready`` against 25 ps and its 30 ps margin, listed OPEN; its placement and clock-tree optimism 129.7 and 62.7 ps as before; the other four unchanged
   * - release-1.7
     - 188c440
     - 4
     - release run, eight configurations
     - +44.0 / +67.0 / +43.0 / +58.5 / +2.2 / +76.4 / +10.4 / +67.6
     - 0
     - +9.6 / +9.9 / +7.7 / +10.2 / +6.9 / +11.0 / +11.0 / +13.4
     - 
     - 0
     - 
     - release_1.7.rst: SIGNOFF PASS for all eight with the release bars in 304 minutes; faults 6/7/5/6/9/8/7/8 caught; lock and record 16/16 each; the DEFs of release 1.6; check-slack prints the grade's four and the derivative's two listed items OPEN

Stages of route-2 (commit 3f2392e), setup at SS and hold at FF with the tree built:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Stage
     - WNS (ps)
     - Hold (ps)
     - Cells
     - Area (um2)
   * - place
     - +61.1
     - +0.1
     - 61,105
     - 9,145
   * - cts
     - +30.5
     - +10.0
     - 62,751
     - 9,331
   * - grt
     - +25.5
     - +10.1
     -
     -
   * - route, final
     - +31.6
     - +10.6
     - 64,029
     - 9,431

Overflow in the derivative's rows and in signoff-5 is the global router's final count in
the stage's log, which detailed routing then clears (for release 1.0's layout this count is
6, where the earlier rows give 0). WNS and hold of the derivative's layouts L2 to L4 come
from the flow's own extraction at the final stage. Those marked "sign-off timing" are from a timing-only sign-off
(``--only slack``, functional mode). The speed grade's rows (``grade-``) are at 833 ps: their
WNS, TNS and hold are the flow's own after routing, or the sign-off command's where the stage
says sign-off; the clock-tree rows give the flow's WNS after the tree; P2, C2 and C3 ran on an
uncommitted working tree whose reports are not kept (runs/grade_layout.rst).

Not every layout appears here: the flow reaches GDS in about 2.5 minutes, and the layouts
of the grid and RC experiments in closure.rst are summarized there.
