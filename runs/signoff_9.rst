Sign-off run signoff-9
======================

One ``make signoff RECORD=1`` from a clean clone under /work, with an empty build folder, built
and signed off all eight configurations at most three sign-off runs at a time, in 114 minutes.
The clone was made at commit 71e206f and fast-forwarded to b916509 before the first sign-off
ended. That commit adds only the two margin rows of the low-power derivative to signoff/pending
and its run record, so every layout and every check before the own checks ran on the files of
71e206f. The seven released layouts rebuilt to their DEFs, and 14 record rows were added for
``kernite_rqt_8k_lp``.

The speed grade's sign-off was killed by the kernel for lack of memory 14 lines into its log,
while the sign-offs of both ECO 1 and ECO 2 configurations were starting beside it:

.. code-block:: text

   /bin/bash: line 3: 10032 Killed                  signoff run signoff/kernite_rqt_8k_1200.toml -j 4 --record
   [15022.419273] Out of memory: Killed process 10032 (python3) total-vm:13176056kB, anon-rss:9092372kB

It was run again in the same clone, with the same layout, by ``make CONFIG=kernite_rqt_8k_1200
signoff-config RECORD=1`` (35 minutes, exit 0), beside the low-power derivative's sign-off and
nothing else. The whole ``make signoff`` therefore ended with exit 2, and every one of the eight
configurations has SIGNOFF PASS from this clone.

.. list-table::
   :header-rows: 1
   :widths: 24 11 11 11 14 29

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
     - pass, with its two listed margins OPEN (run again, as above)
   * - ``kernite_rqt_8k_spares``
     - +76.4
     - +11.0
     - 104.2
     - 4c3305e3b961
     - pass
   * - ``kernite_rqt_8k_eco2``
     - +11.1
     - +8.6
     - 104.2
     - 9a9fd612e843
     - pass
   * - ``kernite_rqt_8k_lp``
     - +67.6
     - +13.4
     - 89.79
     - b3358fe607a3
     - pass, with its two listed margins OPEN

Setup is at SS and hold at FF, both modes, and power is the workload's at TT on the SRAMs'
typical views. Every configuration keeps 3,100 cycles per CTU (6,144 at two samples per cycle)
and 23 cycles of 4x4 latency. The low-power derivative meets its goal of 93.7 mW at 89.79 mW,
14.43 mW below ``kernite_rqt_8k_eco2`` in the same run, and drops 1.05% on VDD and 1.01% on VSS.
Its ``frozen`` check holds its ports, pins, pin order and outline to the derivative's DEF, its
``faults`` check passes 6 of 6, and its own checks print:

.. code-block:: text

   OPEN place setup margin: 80 ps against an optimism of +138.4 ps over 500 endpoints (needs 140 ps), largest at u_output_stage.res_data[14]$_DFFE_PP_/D (listed in signoff/pending as slack_margin_place_setup_kernite_rqt_8k_lp)
   OPEN cts setup margin: 60 ps against an optimism of +62.7 ps over 500 endpoints (needs 65 ps), largest at u_row_engine.finished_zero[2][10]$_DFF_P_/D (listed in signoff/pending as slack_margin_cts_setup_kernite_rqt_8k_lp)

Mutants of the sign-off command on the low-power derivative pass, with two survivors in the new
logic:

.. code-block:: text

   note: survivor 26 (all): .../lp/src/rtl/coef_buffer.sv:287: bit 0 of a constant inverted in '2'(entry) == fifo_count - 2'd1', in the logic of u_coef_buffer.g_fifo[1].behind (Yosys's $eq, pin A, bit 0 of 2)
   note: survivor 28 (all): .../lp/src/rtl/post_process.sv:156: u_post_process.horizontal stuck at 1 in 'scaled_valid & horizontal', in the logic of u_post_process.u_carry_gate.enable

The command runs its mutants without the RTL's assertions, so a widened gate enable such as
survivor 28 cannot fail there. ``scripts/mutant_trace.py`` with that mutant on the RTL stops the
workload run at ``carry_clock_only_on_load`` (post_process.sv:214), so the power intent catches
it. Survivor 26 could not be reproduced from its note: the same constant inverted in entry 1 of
the source fails the ``stalls`` run on a mismatched beat, so the command's mutant is another
node of that expression, and it stays listed without a trace.
