Mutants of the low-power gates
==============================

The low-power derivative ``kernite_rqt_8k_lp`` clocks its macros and register groups through
the gates that eco/low_power.patch adds to the ECO 2 sources (Kernite-RQT specification,
Low-power derivative). These mutants test only that new logic: the enable of every
``clock_gate`` instance in the patch, the ``fifo_active`` assigns of the coefficient and
transpose buffers, and ``reset_history`` in the output stage. Every run used commit 1e3a5c1
with build/lp/src made from its patch.

Method
------

tests/faults/low_power_mutants.py reads the added lines of the patch, leaving out comments and
the power-intent blocks. Each gate enable and each ``fifo_active`` expression is stuck at 1 and
at 0, and an expression with a top-level ``|`` or ``&`` also loses each operand in turn. Each
bit of ``reset_history`` is stuck at 1 and at 0 at its input. A gate inside a generate loop is
a single source line, so its mutant changes every entry of the loop at once. This gives 105
mutants, with the stuck-at ones run first.

The script copies build/lp/src/rtl once into build/lp_mut/unchanged and makes every mutant
from that copy. Each mutant is a copy with one line changed and a design description naming
it, run by tb/run_bench.sh with the twelve runs. A mutant is caught when any run fails (a
bench check, an assertion, a crash or the watchdog). The unchanged copy must pass all twelve
runs first. A copy that does not build, or whose line no longer holds the expected text,
counts as an error and makes the script exit with 1.

.. code-block:: text

   python3 tests/faults/low_power_mutants.py

Four mutants ran at a time, each bench building on two threads, and the 105 mutants took
26.0 minutes.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Unit
     - Mutants
     - Caught
     - Survived
     - Errors
   * - ``coef_buffer``
     - 17
     - 16
     - 1
     - 0
   * - ``cross_component``
     - 4
     - 4
     - 0
     - 0
   * - ``input_stage``
     - 6
     - 6
     - 0
     - 0
   * - ``output_stage``
     - 14
     - 8
     - 6
     - 0
   * - ``post_process``
     - 17
     - 17
     - 0
     - 0
   * - ``sram_single_port_256x64``
     - 4
     - 4
     - 0
     - 0
   * - ``sram_two_port_64x64``
     - 6
     - 6
     - 0
     - 0
   * - ``transpose_buffer``
     - 22
     - 22
     - 0
     - 0
   * - ``tree_walker``
     - 15
     - 15
     - 0
     - 0
   * - Total
     - 105
     - 98
     - 7
     - 0

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Kind
     - Mutants
     - Caught
     - By power intent
     - Survived
   * - stuck at 1
     - 35
     - 33
     - 33
     - 2
   * - stuck at 0
     - 35
     - 33
     - 13
     - 2
   * - operand dropped
     - 35
     - 32
     - 30
     - 3

The power-intent assertions caught 76 of the 98. The other 22 narrow a gate and were caught
by the bench, 15 by a mismatched east beat, 4 by the watchdog and 3 by the units' own
assertions. For example:

.. code-block:: text

   CAUGHT coef_buffer.fifo_active2.stuck0: +test=latency, [13984000] %Error: coef_buffer.sv:330: Assertion failed in kernite_rqt_tb.dut.u_coef_buffer.g_fifo_intent[2].fifo_clock_on_load: 'assert' failed.
   CAUGHT post_process.u_carry_gate.stuck0: +test=reset_core, FAIL edge 527: mismatch at beat 1 of TU 0 (tu 0,0 component 0 size 32): data fff8000000000000 expected fff0fff8fff8fff8
   CAUGHT tree_walker.u_ctu_gate.stuck0: +test=workload, FAIL edge 44811: time-out: no progress; west line 24789 of 24789, 24788 beats accepted; east beat 0 of 24576; configuration command 2 of 2 done

Survivors
---------

Each survivor was traced with scripts/mutant_trace.py against the unchanged copy. The trace
samples all 20 output ports of ``kernite_rqt`` at both edges of ``clk`` in each of the twelve
runs and compares them line by line. A cycle number is the testbench's ``edge_count``.

.. code-block:: text

   python3 scripts/mutant_trace.py --design build/lp_mut/unchanged/lp_mut.unchanged.json \
       --out build/lp_mut/trace --mutant history1_stuck0 rtl/output_stage.sv 133 \
       '{reset_history[0], ~rst_n}' "{1'b0, ~rst_n}" ...

A monitor written for this record and not kept was then bound into ``output_stage`` and
``coef_buffer`` of the unchanged copy. It counted, in each run, the edges at which a single term opens a gate and whether the register would
change there. The traces took 3.7 minutes on four threads.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Mutant
     - Place and change
     - Ports in the 12 runs
   * - ``output_stage.reset_history1.stuck1``
     - output_stage.sv:133, ``{1'b1, ~rst_n}``
     - identical
   * - ``output_stage.reset_history0.stuck1``
     - output_stage.sv:133, ``{reset_history[0], 1'b1}``
     - identical
   * - ``output_stage.reset_history1.stuck0``
     - output_stage.sv:133, ``{1'b0, ~rst_n}``
     - identical
   * - ``output_stage.reset_history0.stuck0``
     - output_stage.sv:133, ``{reset_history[0], 1'b0}``
     - ``res_data`` and ``res_x`` differ in ``reset_core`` with ``res_valid`` low
   * - ``output_stage.u_output_gate.drop_reset_history``
     - output_stage.sv:137, ``(|reset_history)`` dropped
     - as ``reset_history0.stuck0``
   * - ``output_stage.u_output_gate.drop_not_rst_n``
     - output_stage.sv:137, ``~rst_n`` dropped
     - identical
   * - ``coef_buffer.u_pending_gate.drop_rst_n``
     - coef_buffer.sv:137, ``rst_n`` dropped
     - identical

**reset_history stuck at 1.** Either bit stuck at 1 holds ``|reset_history`` high from the
second edge on, so the east port register (113 flip-flops) is clocked at every edge as in
ECO 2. The function is that of the unchanged copy, and only the power differs. The assertion
``output_clock_within_superset`` reads ``reset_history`` itself, so the widened superset
passes it, and no other assertion states the value of ``reset_history``.

**reset_history0 stuck at 0, and the history term dropped.** Both leave the gate closed after
a reset unless ``res_valid`` or ``cross_valid`` is high, and their traces are the same. The
only one-cycle reset of the twelve runs is in ``reset_core``, at the edge that opens cycle
4508. At that edge the post-process register took a beat, which reaches the east register at
the next edge only through ``reset_history[0]``. The unchanged copy reloads that beat, and the
mutant keeps the beat before it:

.. code-block:: text

   lp_mut.unchanged 4  mutant history0_stuck0 +test=reset_core          16231 cycles  pass  cycle 4509, first half, res_data, res_x

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Cycles 4509 to 4834
     - ``res_valid``
     - ``res_data``
     - ``res_x``
   * - unchanged copy
     - 0
     - ``ffce003afffdffb8``
     - 12
   * - mutant
     - 0
     - ``ffe0001efff1ffb0``
     - 8

The ports agree again when ``res_valid`` rises in cycle 4835. The testbench reads the east
port only with ``res_valid`` high, so it passes. The specification states that the gate
leaves the port's value unchanged in every cycle, and these two mutants break that in 326
cycles. No assertion or bench check covers it, and only the trace sees it. A reset of three
or more cycles cannot show it, because ``~rst_n`` holds the gate open at both edges after its
first. After a two-cycle reset the bit is needed only for a chroma beat with a cross-component
scale (see below), and the five two-cycle resets of ``reset_core`` had none. With both valid
bits low, ``reset_history[0]`` opened the gate at 50 edges of the runs, and only the one above
changed the register.

**reset_history1 stuck at 0.** The gate stays open for one edge after a reset instead of two.
Bit 1 alone opened the gate at 50 edges of the twelve runs, and none of them changed the
register. In the RTL, bit 1 is needed only after a one-cycle reset whose edge finds a chroma
beat with a non-zero ``res_scale`` in the scaled stage (``scaled_cross`` high). The ungated
``cross_addend`` then clears one edge after the reset with ``cross_valid`` low, and
``cross_data`` moves once more. The one-cycle reset in ``reset_core`` has no such beat, so the
runs do not reach the case. Where they did, ``res_data`` would change with ``res_valid`` low,
as above.

**~rst_n dropped from the east gate.** From the second edge of a reset, ``reset_history[0]``
is already high, so ``~rst_n`` alone opens the gate only at the first edge of a reset. The
synchronous reset has cleared nothing before that edge, so the register loads there as at any
edge, and the ``res_valid`` and ``cross_valid`` terms already cover every change. ``~rst_n``
alone opened the gate at 46 edges of the runs, and none changed the register. The mutant is
equivalent in function and removes those clock edges, and no assertion asks for them.

**rst_n dropped from the descriptor gates.** ``tu_issue`` is reset at the first edge of a
reset, so the mutant can clock ``pending_desc`` only at that edge, and only if a TU is issued
there. That never happened in the runs (0 edges in each). Even then the ports would not move,
because the same edge clears ``pending``, every later issue writes the descriptor of its bank
at the edge that sets ``pending``, and ``desc`` is taken only under ``pending``. The mutant
therefore differs in power and in the descriptor that ECO 2 holds through reset. The
specification closes these gates while ``rst_n`` is low, but ``pending_clock_only_on_load``
ORs in ``!rst_n``, so no assertion states that rule.

Unchecked
---------

A first pass ran on the patch before 1e3a5c1, and build/lp/src was rebuilt from the new patch
during it. Its later copies no longer held their lines and were counted as errors. Every
count above comes from the second pass, which copied all mutants from one snapshot. The
mutants ran in Verilator alone, with one seed for the random initial values, and not in the
four-state simulator. A fault on one entry of a generate loop (one ``column_sum`` quad, for
example) was not tried, and the power of the survivors was not measured. The traces cover the
bench's stimulus only and prove no mutant equivalent. The equivalence of the two stuck-at-1
survivors and of the two dropped reset terms rests on the RTL reasoning above, and
``reset_history1`` stuck at 0 changes a port only in a case that the runs do not reach.

Better tests for the survivors
------------------------------

The two survivors that changed the east port while ``res_valid`` was low showed that the
assertions did not state the output gate's superset in full. The output stage's power intent
now also asserts a clock edge at every cycle of the superset (``output_clock_on_superset``), and
that ``reset_history`` holds ``rst_n`` low at the last two edges (``reset_history_set``,
``_clear``, ``_older_set`` and ``_older_clear``). The design is unchanged. The 19 mutants of the
output stage and of the descriptor gates were run again on the new patch:

.. code-block:: text

   python3 tests/faults/low_power_mutants.py --jobs 4 --only 'output_stage.*' 'coef_buffer.u_pending_gate.*'

   CAUGHT output_stage.u_output_gate.drop_reset_history: +test=workload, [10000] %Error: output_stage.sv:195: Assertion failed in kernite_rqt_tb.dut.u_output_stage.output_clock_on_superset: 'assert' failed.
   CAUGHT output_stage.reset_history0.stuck0: +test=workload, [2000] %Error: output_stage.sv:198: Assertion failed in kernite_rqt_tb.dut.u_output_stage.reset_history_set: 'assert' failed.
   SURVIVED coef_buffer.u_pending_gate.drop_rst_n

   unit                      mutants   caught  survived  errors
   coef_buffer                     5        4         1       0
   output_stage                   14       14         0       0
   total                          19       18         1       0

All six survivors of the output stage are now caught. The one left is ``rst_n`` dropped from the
descriptor gates, which changes no port and which no run can reach, since no TU is issued at an
edge with ``rst_n`` low. It stays listed as a survivor. The other 86 mutants were not run again,
since their units' assertions did not change.
