First synthesis of the derivative at four samples per cycle
============================================================

The derivative ``kernite_rqt_8k`` is the frozen RTL of release 1.0 with
``SAMPLES_PER_CYCLE`` at 4, set by the define ``KERNITE_SAMPLES_PER_CYCLE`` in its design
description. The figures at four samples per cycle in runs/first_synthesis.rst come from
commit 002519e, before the RTL freeze, so the released RTL was synthesized, placed and run
on the bench again at 4 (commit 2f8bd28, ``make CONFIG=kernite_rqt_8k scan_stitch report``,
4 threads; bench from ``signoff run signoff/kernite_rqt_8k.toml --only design,bench``).
Release 1.0's figures from the same commit are beside them.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 4, released RTL
     - 4, commit 002519e
     - 2, released RTL
   * - synthesized cells
     - 63,070
     - 63,357
     - 56,857
   * - registers
     - 10,001
     - 10,001
     - 9,477
   * - synthesized area (um2, with macros)
     - 12,748
     - 12,773
     - 11,678
   * - placed cells (no taps or macros)
     - 66,941
     - 67,498
     - 61,105 (at 002519e)
   * - die by the plan's rule (um)
     - 232.416 x 116.370
     - 232.8 x 116.4
     - 223.344 x 111.780 (fixed at the freeze)
   * - utilization at the floorplan
     - 53.03%
     - 53%
     - 52.88%
   * - placed setup WNS at SS, ideal clocks
     - +80.5 ps
     - +86.1 ps
     - +60.8 ps (at 002519e)
   * - bench ``ctu_cycles``
     - 3,100
     - 3,100
     - 6,144
   * - bench ``tu4_latency_cycles``
     - 23
     - 23
     - 23

The released RTL at four samples per cycle synthesizes 287 cells fewer than commit 002519e
did and places 557 fewer. The derivative's planned size is therefore 67,000 placed cells,
34% above the requirements' 50,000 and well inside the sign-off size bar (1.5 times the
100,000 cells of the limits). The bench passes all twelve runs at 4 with 3,100 cycles per
CTU against the limit of 3,200, and the 4x4 latency stays at 23 cycles, because the engines
take a 4-point line whole at either lane count.

The outline follows the plan's rule (cell area with scan twins plus 3,745 um2 of macros,
over 53%, die twice as wide as tall, 2.16 um core margin) and is fixed in the derivative's
floorplan settings at 232.416 x 116.370 um (27,046 um2), which also bounds its die area in
its sign-off configuration.
