First synthesis of the speed grade at 833 ps
============================================

The speed grade ``kernite_rqt_8k_1200`` synthesizes the patched sources of ECO 1 at four
samples per cycle, as ``kernite_rqt_8k_eco1`` builds them, and lays them out inside the
derivative's fixed outline (232.416 x 116.370 um, core 228.096 x 112.050 um = 25,558 um2).
The floorplan check holds the cells, counted at the size of their scan twins, and the
macros (3,745 um2) to at most 53.5% of the core at the floorplan, which leaves at most
9,928 um2 of cells.

The synthesis at 833 ps was run first, through the floorplan's utilization line, at commit
bd2e24b with the grade's synthesis period set to the core period (``make
CONFIG=kernite_rqt_8k_1200 floorplan``, 4 threads, in a work tree of its own whose only change
was an empty ``SYNTH_PERIOD``). The same sources synthesized at 1,000 ps come from the grade's
layout L3 at the same commit, and the derivative's from its rebuild at the same commit, whose
DEF is the signed-off one.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - grade, synthesized at 833 ps
     - grade, synthesized at 1,000 ps
     - ``kernite_rqt_8k`` (1,000 ps, no ECO)
   * - cells (synthesis's count, macros included)
     - 71,137
     - 63,268
     - 62,924
   * - registers
     - 10,065
     - 10,065
     - 10,001
   * - area as synthesized (um2, macros included)
     - 13,641.8
     - 12,770.1
     - 12,725.1
   * - cells at scan-twin size (um2, no macros)
     - 10,706
     - 9,835
     - 9,786
   * - utilization at the floorplan
     - 56.54%
     - 53.13%
     - 52.94%
   * - synthesis's own estimate of the clock
     - 833 ps missed by 8 ps
     - 1,000 ps met with 2 ps
     - 1,000 ps met with 1 ps
   * - column band cells (um2)
     - 3,527.1
     - 3,080.5
     - 3,069.9
   * - row band cells (um2)
     - 4,186.1
     - 3,772.3
     - 3,771.1

At 833 ps the synthesis grows the engines by 14% and 11% (column and row bands) and the whole
netlist by 871 um2 at scan-twin size, 778 um2 over what the outline holds: 56.54% against the
check's 53.5%. It does not fit. The grade therefore keeps the structure of the netlist
synthesized at 1,000 ps (``SYNTH_PERIOD := 1000`` in flow/config/kernite_rqt_8k_1200.mk), which
fits at 53.13%, 64 registers and 49 um2 above the derivative for ECO 1's logic, and buys its
slack after the floorplan, by sizing, buffering and SLVT on the failing cones (runs/grade_layout.rst).
The constraints of every layout stage and of sign-off are at 833 ps; only synthesis takes
1,000 ps.

Synthesis reads the configuration's RC table, so the grade's own table (runs/grade_layout.rst)
changes the netlist a little: with the table of the closing layout L5 (commit 5cc6baf) the
synthesis at 1,000 ps gives 64,025 cells (10,065 registers, 12,810.8 um2), 53.29% at the
floorplan, still inside the 53.5%.
