ECO 2 bench
===========

ECO 2 adds bit 3 to ERROR in ``kernite_rqt_8k_eco2``. The tree walker sets it when it takes a
SCALE record whose ``log2_res_scale_abs_plus1`` is 5, 6 or 7, still taken as 4, and it counts
for ERROR_CTU like bits 0 to 2 (Kernite-RQT interface, Registers and Malformed input). The
RTL and model change is ``eco/scale_error.patch`` and the testbench change
``eco/scale_error_bench.patch``, both applied in ``build/eco2/src`` on top of the ECO 1 copy.

The sign-off command allows twelve bench runs, and the description already lists twelve. A
trial with a thirteenth failed its design check (``fail bench/runs: 13 runs (at most 12)``), so
the ECO 2 cases run inside the ``malformed``, ``reset_core``, ``reset_cfg`` and ``axi`` runs, as
the ECO 1 cases do (Test cases, Cases of ECO 2). The bench plusargs of
``designs/kernite_rqt_8k_eco2.json`` are those of ``kernite_rqt_8k_eco1``.

Runs
----

Every run used the working tree on top of be03a67, with the two ECO 2 patches, the cases, the
generator and the fault patches not yet committed. The sign-off command ran on a copy of the
``kernite_rqt_8k_eco1`` configuration under ``build/`` with the design description replaced,
because ``signoff/kernite_rqt_8k_eco2.toml`` was not there yet. That file names the same macro
models and held inputs. Each command ran alone, with at most 4 threads.

.. code-block:: text

   make CONFIG=kernite_rqt_eco1 eco2-source
   python3 build/eco2/src/model/test_model.py
   python3 tests/cases/generate_eco2.py --out build/eco2/cases
   DESIGN=designs/kernite_rqt_8k_eco2.json tb/run_bench.sh
   DESIGN=designs/kernite_rqt_8k_eco2.json tools/bench_four_state.sh
   signoff run build/eco2_trial/kernite_rqt_8k_eco2.toml --only lock,design,bench,coverage,mutants -j 4 \
       --out build/eco2_trial/so
   signoff run build/eco2_trial/eco1_on_eco2.toml --only design,bench -j 4 --out build/eco2_trial/so_eco1_on_eco2
   tests/faults/scale_error.sh designs/kernite_rqt_8k_eco2.json

The second sign-off call ran a copy of the ``kernite_rqt_8k_eco1`` description whose RTL and
model paths name ``build/eco2/src`` and whose bench is still the ECO 1 one. The patched model
passed its 42 tests, and the cases written again matched the committed six files. The ECO 2 model also writes the 15 release and ECO 1 expected files unchanged, because
no earlier case takes a SCALE field above 4.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - ``kernite_rqt_8k_eco2``
   * - bench runs passed, Verilator and four-state
     - 12 of 12 and 12 of 12
   * - ECO 1 bench on the ECO 2 RTL, sign-off ``bench``
     - 12 of 12
   * - time of the twelve runs in the sign-off ``bench``
     - 1.35 s (budget 40 s)
   * - ECO 2 cases, checks and clamp pairs
     - 3 cases, 34 ``E`` checks, 6 pairs
   * - lines covered
     - 100% (969 of 969)
   * - branches covered
     - 99.57% (465 of 467)
   * - sign-off mutants caught, all
     - 30 of 30 (1 more proved equivalent)
   * - sign-off mutants caught, control
     - 18 of 20
   * - ECO 2 mutants caught
     - 43 of 43
   * - faults of bit 3 that fail the bench
     - 9 of 9
   * - ``axi`` run, cycles and register reads checked
     - 24,062 and 475
   * - ``bench_ctu_cycles`` and ``bench_tu4_latency_cycles``
     - 3,100 and 23

The two branches not taken are those of ECO 1, both in ``right_amount`` of
``cross_component`` (line 184). The ECO 2 part of the ``axi`` run printed:

.. code-block:: text

   bench: ERROR 0001, clear of 0001 and a bit 3 error, offsets -18 to 6, 1 at the coincident edge
   bench: ERROR 1000, clear of 1000 and a bit 3 error, offsets -18 to 6, 1 at the coincident edge
   bench: ERROR 1001, clear of 1000 and a bit 3 error, offsets -5 to 1, 1 at the coincident edge
   bench: ERROR 1000, clear of 1000 and a bit 0 error, offsets -5 to 1, 1 at the coincident edge
   bench: ERROR 1001, clear of 0001 and a bit 0 error, offsets -5 to 1, 1 at the coincident edge
   bench: 1 of 9 ERROR reads with bit 3 set taken at the edge at which rst_n fell

The coincident offset is -2, as for bits 0 and 1, so bit 3 is set with the same delay as bit 0.

First-cycle read after a core reset
-----------------------------------

In the first bench run ``reset_core`` failed on its own case:

.. code-block:: text

   FAIL edge 15955:     ERROR read taken at edge 15943, not in the first cycle after rst_n rose at edge 15940

An idle read channel raises ``s_axil_arready`` every second ``cfg_clk`` cycle, and the
2-cycle core reset in mid-CTU ended with it low, so the read waited a cycle. The DUT does as
the interface allows. Resets of 3 and 4 cycles both put the read in the first cycle, and the
case now uses 4. The check depends on that phase, so a change in the stream's timing ahead of
the reset can move the read out again, and the run then fails.

Mutants
-------

The sign-off's draw holds no mutant in the ECO 2 logic, and its two survivors are those of
ECO 1 (92, ``u_input_stage.tu4_cover`` stuck at 0, and 101, ``bank_read[0]`` stuck at 1 in
``rtl/coef_buffer.sv`` line 112). The new logic was therefore mutated by a set of its own, 43
mutants of one bit or one operator each, run by a copy of ``scripts/mutant_trace.py`` with an
ECO 2 list. A mutant is caught when a bench run fails. Every original run passed, and the trace
ended ``43 of 43 caught``.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Logic
     - Mutants
     - Caught
     - Fewest runs
   * - flag condition in the walker (``scale_clamped``)
     - 17
     - 17
     - 4
   * - walker register and port width
     - 4
     - 4
     - 4
   * - ERROR update, bit 3
     - 5
     - 5
     - 4
   * - W1C clear decode, bit 3
     - 4
     - 4
     - 3
   * - reset of ERROR, bit 3
     - 2
     - 2
     - 1
   * - ERROR_CTU capture terms, bit 3
     - 4
     - 4
     - 1
   * - read copy
     - 3
     - 3
     - 1
   * - read mux
     - 4
     - 4
     - 4

Four are caught by one run alone. Two of them fail only in the ECO 2 part of ``axi``, one in
the accesses of that run's prologue while ``rst_n`` is low, and one in ``reset_core``:

.. code-block:: text

   capture_clear_b3_0  FAIL edge 18449: ERROR 1000, clear of 1000 and a bit 3 error -2 edges after it: ERROR 00000008, ERROR_CTU 83, expected 8 and 84
   copy_rst_b3         FAIL edge 24021: ERROR read taken 0 edges after rst_n fell: 00000008, expected 00000000
   copy_zero_b3        FAIL edge 38: read of 0x10 while rst_n is low: 00000008, expected 0
   reset_b3_lost       FAIL edge 15422: read of 0x10: 00000008, expected 00000000

Faults of bit 3
---------------

Nine patches in ``tests/faults`` each break one rule of bit 3 in a copy of the patched sources
(Test cases, Faults of ERROR bit 3). ``tests/faults/scale_error.sh`` ran the bench on each, and
all nine fail with the line that it names:

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Fault
     - Run
     - First line
   * - never set
     - ``malformed``
     - ``read of 0x10: 00000000, expected 00000008``
   * - set at field 4 too
     - ``malformed``
     - ``read of 0x10: 0000000f, expected 00000007`` (release stimulus)
   * - set by dropped and unexpected records
     - ``malformed``
     - ``read of 0x10: 00000009, expected 00000001``
   * - clear wins over set
     - ``axi``
     - ``ERROR 1000, clear of 1000 and a bit 3 error -2 edges after it: ERROR 00000000, ERROR_CTU 84, expected 8 and 84``
   * - no capture on bit 3
     - ``malformed``
     - ``read of 0x1c: 00000000, expected 00000002``
   * - bit 3 does not hold ERROR_CTU
     - ``malformed``
     - ``read of 0x1c: 00000005, expected 00000004``
   * - kept through ``rst_n``
     - ``reset_core``
     - ``read of 0x10: 00000008, expected 00000000``
   * - cleared by ``cfg_rst_n``
     - ``reset_cfg``
     - ``read of 0x10: 00000000, expected 00000008``
   * - read through while ``rst_n`` is low
     - ``axi``
     - ``ERROR read taken 0 edges after rst_n fell: 00000008, expected 00000000``

The field 4 fault already fails the release's own ``malformed`` and ``workload`` stimulus, whose
SCALE records reach field 4, so the ECO 2 case of that run is not reached. The same script on
a copy of the description that names the ECO 1 bench failed, with 8 of the 9 faults passing
that bench, and the patched bench rejected an ``E`` line of 0x10 and a ``C`` line of 0x10
(``bad check line``, ``bad clear line``). The generator stopped on the ECO 1 model.

Not checked
-----------

Gate-level simulation, equivalence and the layout were not part of these runs, and the
sign-off figures above come from a trial copy, not from ``signoff/kernite_rqt_8k_eco2.toml``. The runs use one seed. Each coincident meeting is hit by one trial of
its sweep, and the read at the fall of ``rst_n`` by one of nine. The 43 mutants are a chosen
set and not the sign-off's draw. ``scripts/mutant_trace.py`` holds no ECO 2 list, and the
make targets that would write the ECO 2 cases again and run the faults do not exist yet, so
these checks ran by hand.
