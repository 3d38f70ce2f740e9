Layouts of the low-power derivative
===================================

``kernite_rqt_8k_lp`` is laid out from the ECO 2 sources with eco/low_power.patch, with the
spare base's settings, pin table, spare plan and RC table (Kernite-RQT specification,
Low-power derivative). Each layout below ran the whole flow from synthesis at four threads.
Power is sign-off's ``power`` check on the locked workload at TT, and the table before is
``kernite_rqt_8k_eco2`` of signoff-8 at 104.21 mW.

.. list-table::
   :header-rows: 1
   :widths: 8 11 31 10 10 10 20

   * - Layout
     - Commit
     - Sources and settings
     - Flow WNS (ps)
     - Sign-off setup, hold (ps)
     - Power (mW)
     - Result
   * - lp-1
     - b7e281c
     - macro clock gates (ICGx1) and read-register gates only
     - +47.8
     - +56.7, +12.2
     - 92.49
     - ``electrical`` fails: 12 macro clock pins at up to 0.385 ns of slew against 0.32
   * - lp-2
     - working tree
     - lp-1 with each macro gate swapped to ICGx3 at placement
     - +60.9
     - +68.1, +9.6
     - 
     - timing, electrical and clocks pass
   * - lp-3
     - working tree
     - the 50 register gates added
     - +57.7
     - 
     - 89.52
     - sign-off of 6175e15 on the same sources: ``rtl`` cannot read the RTL
   * - lp-4
     - 1e3a5c1
     - gated entries as registers of their own
     - +45.9
     - +53.2, +13.0
     - 89.83
     - sign-off passes all but ``record``; two own checks fail
   * - lp-6
     - 71e206f
     - tree-stage margin 60 ps, the output gate's assertions completed
     - +61.2
     - +67.6, +13.4
     - 
     - the closing layout; placement and tree-stage margins missed, listed in signoff/pending

Macro gates (lp-1, lp-2). The macro gates alone took the workload from 104.21 to 92.49 mW,
under the goal of 93.7 mW. An ICGx1 driving a macro clock pin gave 0.385 ns of slew at SS on
all twelve pins, so the placement stage now swaps each gate whose only sink is a macro clock
pin to ``flow(macro_gate_cell)`` (ICGx3), and lp-2 passes ``electrical``. The tree stage feeds
each macro gate from the input of the leaf buffer nearest its pin:

.. code-block:: text

   cts: 0 macro clock pins and 12 macro clock gates held back
   cts: gate u_coef_buffer.u_bank1.u_macro_gate.u_cell of u_coef_buffer.u_bank1.u_macro/clk from clknet_5_1__f_clk, 5.6 um from the leaf buffer

Register gates (lp-3, lp-4). The register gates took the workload to 89.52 mW and removed
5,320 cells from synthesis (57,948 against the spare base's 63,268). Sign-off of 6175e15 on
these sources failed ``rtl``: each gated fifo, queue and store entry was written as an element
of an array under its own gated clock, which the sign-off's RTL reader takes as a memory with
write ports on several clocks and cannot map (``$mem_v2`` in ten arrays). Each entry is now a
register of its own generate block, read through a wire array, and lp-4 passes ``rtl`` and
every other sign-off check but ``record``, which has no row for a new configuration before a
record run.

Own checks of lp-4. Two failed. The floorplan check's spare fault case placed each spare gate
six times more and stayed under the bound, at 53.02% against 53.5%, because this synthesis is
358 um2 smaller than the spare base's. The fault case now places each spare gate twelve times
more, which fails at 54.05% here and at 55.52% on the spare base. The stage-slack check failed
the tree stage's margin:

.. code-block:: text

   FAIL cts setup margin: 30 ps against an optimism of +52.1 ps over 500 endpoints (needs 55 ps), largest at u_row_engine.finished_zero[2][10]$_DFF_P_/D
   PASS place setup margin: 80 ps against an optimism of +78.7 ps over 500 endpoints (needs 80 ps), largest at u_row_engine.finished_zero[3][23]$_DFF_P_/D
   PASS grt setup margin: 30 ps against an optimism of +14.3 ps over 500 endpoints (needs 15 ps), largest at u_output_stage.tail_busy$_SDFF_PP0_/D

The worst endpoint had 140.8 ps at the tree stage, 78.1 ps at global routing and 88.7 ps at
sign-off, so the loss is global routing's wires on the engines' ``finished_zero`` paths, which
the tree stage's placement estimate does not see. The configuration's tree-stage margin is
60 ps. check-rc passes with the spare base's table, fitted on other layouts (K2):

.. code-block:: text

   PASS M3  22.7%  0.03128  0.03128    +0.0%   0.17502  0.18365    -4.7%
   PASS M4  25.9%  0.01803  0.01803    +0.0%   0.15789  0.16437    -3.9%
   PASS M6   9.8%  0.01188  0.01188    +0.0%   0.13476  0.13088    +3.0%

Power of lp-4 against ECO 2 by unit, macro and kind (``make power-report``), in mW:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Item
     - ECO 2
     - lp-4
     - Difference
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
   * - units with new register gates (transpose, post-process, coefficient, output, input, cross-component, walker)
     - 8.58
     - 5.45
     - -3.13
   * - transform engines
     - 21.65
     - 22.24
     - +0.59
   * - clock tree
     - 4.73
     - 5.06
     - +0.34
   * - hold buffers
     - 0.64
     - 1.34
     - +0.70
   * - repair buffers and other top-level cells
     - 6.77
     - 5.96
     - -0.81
   * - configuration registers, ports, scan and spares
     - 0.43
     - 0.44
     - +0.01
   * - power_mw
     - 104.21
     - 89.83
     - -14.38

By kind, internal power fell from 55.35 to 41.43 mW and switching from 19.79 to 19.33 mW,
leakage stayed at 1.07 mW and the clock cells rose from 4.88 to 5.41 mW, with 28.00 mW of fixed
macro power in both. Each macro clock pin's rising edges on the workload (25,459 cycles):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Pins
     - Edges
     - Share
   * - coefficient banks, ``clk`` (each)
     - 24,576
     - 96.5%
   * - luma bank 0, ``clk``
     - 9,664
     - 38.0%
   * - luma bank 1, ``clk``
     - 9,152
     - 35.9%
   * - transpose banks, ``rclk`` and ``wclk`` (each)
     - 15,360
     - 60.3%

Which measure paid. The locked workload runs dense 32x32 TUs in 4:4:4 with cross-component
prediction on and no 4x4 TUs. The macro gates pay 12.1 mW, most of it on the transpose banks,
whose eight pins idle 40% of the cycles. The luma banks idle 62% and 64%, more than the one
bank of the pair that the plan expected, because a bank is written or read only while a luma
TU is stored or a chroma TU reads it. The coefficient banks are busy 96.5% and give 0.2 mW. The
register gates pay 3.1 mW in their units. The luma rule (measure 3) already held in ECO 2, so
it adds nothing on this workload. The hold buffers doubled to 1.34 mW, and the transform
engines rose by 0.6 mW with a different placement. Operand holding (measure 4) was not made,
because the goal is met with 3.9 mW to spare and the report by unit was not read per cycle for
units that compute with no valid data.

The macro saving is only as large as the macro models make it. Their Liberty charges each
clock edge about 2.69 mW per pin at 1.0 GHz whether or not the macro is enabled, so a compiled
SRAM that draws less when disabled would give a smaller saving.

IR drop of lp-4 at its power: VDD 1.05% (7.36 mV at ``u_transpose_buffer.u_bank2.u_macro``) and
VSS 1.01%, against 2%.

Margins of lp-6. The tree stage's margin of 60 ps did not cover its optimism, which rose with it,
and the repair at 60 ps moved cells of the east band, so the placement margin failed as well
(sign-off timing of lp-6, ``make check-slack``):

.. code-block:: text

   OPEN place setup margin: 80 ps against an optimism of +138.4 ps over 500 endpoints (needs 140 ps), largest at u_output_stage.res_data[14]$_DFFE_PP_/D
   OPEN cts setup margin: 60 ps against an optimism of +62.7 ps over 500 endpoints (needs 65 ps), largest at u_row_engine.finished_zero[2][10]$_DFF_P_/D
   PASS grt setup margin: 30 ps against an optimism of +2.3 ps over 500 endpoints (needs 5 ps), largest at u_config_regs.error_ctu[25]$_SDFFE_PP0P_/D

The east port register's path from ``u_post_process.post_data[3]`` lost 85 ps to the tree and
66 ps to global routing's wires, and the engines' ``finished_zero`` paths about 60 ps to global
routing, which the tree stage's estimate does not see and its repair does not reach. Sign-off
keeps 83.8 ps and 88.7 ps on the two endpoints. Both misses stay in signoff/pending with these
figures, and lp-6 stays the closing layout, since a third layout could not be judged before the
record run.

