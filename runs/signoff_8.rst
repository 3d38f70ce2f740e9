Sign-off run signoff-8
======================

One ``make signoff RECORD=1`` of commit de51131 from a clean clone under /work, with an empty
build folder, built and signed off all seven configurations in 107 minutes, at most three
sign-off runs at a time. The sign-off command gave SIGNOFF PASS for every one, and added 28
record rows (14 each for ``kernite_rqt_8k_spares`` and ``kernite_rqt_8k_eco2``). The five
released layouts rebuilt to the DEFs of release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 24 12 12 12 14 26

   * - Configuration
     - Setup (ps)
     - Hold (ps)
     - Power (mW)
     - DEF SHA-256
     - Own checks
   * - ``kernite_rqt``
     - +44.0
     - +9.6
     - 92.5
     - ef383c3f19c1
     - pass
   * - ``kernite_rqt_8k``
     - +67.0
     - +10.1
     - 103.9
     - 019b02468efe
     - pass
   * - ``kernite_rqt_eco1``
     - +44.0
     - +7.7
     - 92.6
     - 685b7fedfdb7
     - pass
   * - ``kernite_rqt_8k_eco1``
     - +58.9
     - +10.3
     - 104.0
     - 9b5647e1263a
     - pass
   * - ``kernite_rqt_8k_1200``
     - +2.8
     - +6.9
     - 126.3
     - 0c8664806173
     - pass, with the two listed margin items OPEN
   * - ``kernite_rqt_8k_spares``
     - +76.4
     - +11.0
     - 104.2
     - 4c3305e3b961
     - ``check-rc`` and one fault case of ``check-equivalence`` fail
   * - ``kernite_rqt_8k_eco2``
     - +11.1
     - +8.6
     - 104.2
     - 9a9fd612e843
     - ``check-rc`` fails

Setup is at SS and hold at FF, both modes; power is the workload's at TT and rests on the SRAMs'
typical views. ECO 2's ``frozen`` check held ports, pins, pin order, outline, placement, base
layers, clock tree and the M8, V8 and M9 layers to the spare base, with 0 cells added, removed,
moved and resized. Every configuration keeps 3,100 cycles per CTU (6,144 at two samples per
cycle) and 23 cycles of 4x4 latency.

Failed own checks. ``make check-rc`` on both new layouts:

.. code-block:: text

   FAIL wire clock: R 0.02223 against 0.02075 (+7.1%), C 0.14594 against 0.14358 (+1.6%)

The table is the derivative's, and the split clock gates of spares-3 changed the clock wires.
A table fitted from spares-1 to spares-3 passes (spares-4, runs/spares_layout.rst) but its new
layout fails the stage checks, so it is not in use. The fault case of the spare base's
equivalence check that moves a gate copy's enable one inverter earlier stopped with
``merge_gates_bad: no copy's enable comes from an inverter``; the proof itself passed. All three
items are in signoff/pending. The release run of release 1.4 has not been made.
