ECO 1 bench
===========

ECO 1 adds the read-only register ERROR_CTU at 0x1C, which holds CTU_COUNT as it stood at
the first error since ERROR was last clear (Kernite-RQT interface, Registers). Its logic in
``config_regs`` is the capture in the core domain, the copy that a read takes in the
``cfg_clk`` domain, the read mux and the address decode, which now maps 0x1C for reads and
writes.

Runs
----

The sign-off runs, the mutant sets and the survivor traces ran on commit f45ad37, the fault
runs and the four-state bench on 7e30d99, which changes no file that the bench reads. Each
configuration was run on its own, with 4 threads.

.. code-block:: text

   make eco-source
   make CONFIG=kernite_rqt_eco1 check-eco-cases
   python3 build/eco1/src/model/test_model.py
   signoff run signoff/kernite_rqt_eco1.toml --only design,bench,coverage,mutants -j 4 --out build/so_bench_eco1
   signoff run signoff/kernite_rqt_8k_eco1.toml --only design,bench,coverage,mutants -j 4 --out build/so_bench_8k_eco1
   python3 scripts/mutant_trace.py --eco1 --out build/mutant_eco1
   python3 scripts/mutant_trace.py --design designs/kernite_rqt_eco1.json --design designs/kernite_rqt_8k_eco1.json \
       --out build/mutant_trace_eco1
   tests/faults/error_ctu.sh designs/kernite_rqt_eco1.json
   tests/faults/error_ctu.sh designs/kernite_rqt_8k_eco1.json
   DESIGN=designs/kernite_rqt_eco1.json tools/bench_four_state.sh
   DESIGN=designs/kernite_rqt_8k_eco1.json tools/bench_four_state.sh

The ECO cases were written again as committed (6 files), the patched model passed its 35
tests, and every sign-off run ended SIGNOFF PARTIAL with design, bench, coverage and mutants
passed.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 2 samples per cycle (``kernite_rqt_eco1``)
     - 4 samples per cycle (``kernite_rqt_8k_eco1``)
   * - bench runs passed
     - 12 of 12
     - 12 of 12
   * - four-state bench runs passed
     - 12 of 12
     - 12 of 12
   * - lines covered
     - 100% (976 of 976)
     - 100% (969 of 969)
   * - branches covered
     - 99.59% (482 of 484)
     - 99.57% (465 of 467)
   * - mutants caught, all
     - 30 of 30 (1 more proved equivalent)
     - 30 of 30 (1 more proved equivalent)
   * - mutants caught, control
     - 18 of 20 (1 more set aside)
     - 18 of 20
   * - ECO 1 mutants caught
     - 41 of 43
     - 41 of 43
   * - ``bench_ctu_cycles``
     - 6,144
     - 3,100
   * - ``bench_tu4_latency_cycles``
     - 23
     - 23
   * - ``axi`` run, cycles and register reads checked
     - 13,458 and 324
     - 12,126 and 324

The two branches not taken are both in ``right_amount`` of ``cross_component`` (line 184),
as in the release. The ``axi`` run gave the same ECO 1 lines
at both configurations:

.. code-block:: text

   bench: clear of bit 0 and a bit 0 error, offsets -18 to 6, ERROR_CTU captures from -2 on
   bench: clear of bit 0 and a bit 1 error, offsets -18 to 6, ERROR_CTU captures from -2 on
   bench: ERROR 010, clear of 010 and a bit 0 error, 1 of 7 at the coincident edge
   bench: ERROR 100, clear of 100 and a bit 0 error, 1 of 7 at the coincident edge
   bench: ERROR 011, clear of 001 and a bit 0 error, 1 of 7 at the coincident edge
   bench: 1 ERROR_CTU reads taken at the capture edge, 14 after it
   bench: 1 of 9 ERROR_CTU reads taken at the edge at which rst_n fell

Mutants
-------

The sign-off's draw holds four mutants in ``config_regs``, all in the write handshake and the
SEQUENCE write, which the ECO leaves alone, so none of its mutants falls in the new logic. Its
two survivors are the release's: 92 (``u_input_stage.tu4_cover`` stuck at 0) and the stuck
read enable of coefficient bank 0 (``bank_read[0]`` stuck at 1 in ``rtl/coef_buffer.sv`` line
112, numbered 102 at two samples per cycle and 101 at four). ``scripts/mutant_trace.py``
traced both on the ECO configurations, and neither changes any output port in any cycle of the
twelve runs at either configuration.

The new logic was mutated by its own set of 43 (``scripts/mutant_trace.py --eco1``), each one
bit or one operator of the patched text, plus the release's decode that leaves 0x1C unmapped.
A mutant is caught when a bench run fails.

.. list-table::
   :header-rows: 1
   :widths: 34 12 27 27

   * - Logic
     - Mutants
     - Caught at 2
     - Caught at 4
   * - write decode
     - 5
     - 5
     - 5
   * - read decode
     - 5
     - 5
     - 5
   * - read mux
     - 5
     - 4
     - 4
   * - copy taken for a read
     - 4
     - 4
     - 4
   * - reset of ERROR_CTU
     - 2
     - 2
     - 2
   * - capture condition
     - 17
     - 17
     - 17
   * - count taken at capture
     - 5
     - 4
     - 4

In the first pass ``ar_address[7]`` stuck at 0 in the read decode (``read_map_a7``) survived
too, because no read went to 0x80 to 0x9F. The ``axi`` run now reads back every unmapped
alias that it writes, 0x9C among them, and fails on it:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Bench
     - ``read_map_a7``
     - ECO 1 mutants caught, 2 and 4
   * - before (79baf00)
     - identical in all 12 runs
     - 40 and 40 of 43
   * - after (f45ad37)
     - ``FAIL edge 1418: read of 0x84: response 00, expected 10``
     - 41 and 41 of 43

The two left are bit 31 stuck at 0 in the count that the capture takes (``take_b31_0``) and
in the read mux (``mux_b31_0``). Either changes a value only once CTU_COUNT has reached 2^31,
and both traces are identical to the original's in all 12 runs at both configurations. The
ERROR_CTU values that the bench reads stay at or below 192, so bit 31 stands in the set for
every bit from 8 up, whose stuck-at-0 mutants are out of reach in the same way.

Faults of the capture rule
--------------------------

Five patches in ``tests/faults`` each break one rule in a copy of the patched sources, and
``tests/faults/error_ctu.sh`` runs the bench on each (Test cases, Faults of the capture rule).
All five fail at both configurations, in the same runs:

.. list-table::
   :header-rows: 1
   :widths: 26 26 48

   * - Fault
     - Runs that fail
     - First line at 2 samples per cycle
   * - a clear wins over a set of the same bit
     - ``axi``
     - ``clear of bit 0 and a bit 0 error -2 edges after it: ERROR 00000000, ERROR_CTU 34, expected 33``
   * - capture on every error
     - ``reset_core``, ``reset_cfg``, ``axi``, ``malformed``
     - ``read of 0x1c: 00000001, expected 00000000`` (``malformed``)
   * - cleared by ``cfg_rst_n``
     - ``reset_cfg``
     - ``read of 0x1c: 00000000, expected 00000004``
   * - not cleared by ``rst_n``
     - ``reset_core``, ``axi``
     - ``read of 0x1c: 00000002, expected 00000000`` (``reset_core``)
   * - count taken after the edge
     - ``malformed``
     - ``read of 0x1c: 00000007, expected 00000006``

With a clear that wins, the bit 0 sweep finds its coincident edge one later, and the bit 1
sweep, whose error a clear of bit 0 does not hide, no longer agrees with it:

.. code-block:: text

   FAIL edge 3117: clear of bit 0 and a bit 0 error -2 edges after it: ERROR 00000000, ERROR_CTU 34, expected 33
   FAIL edge 6049: clear of bit 0 and a bit 1 error -2 edges after it: ERROR 00000002, ERROR_CTU 84, expected 2 and 83
   FAIL edge 7221: bit 1 error captured from offset -2, the coincident edge is at -1
   FAIL edge 12133: ERROR_CTU read taken 1 edges after its capture edge: 171, expected 172
   BENCH FAIL: 7 checks failed in test=axi

Cases and checks
----------------

Every case that the change must cover is checked at both configurations. An ``E`` line reads
ERROR_CTU and then ERROR and compares both with the model (Test cases, Cases of ECO 1).

.. list-table::
   :header-rows: 1
   :widths: 34 20 46

   * - Case
     - Run
     - Check
   * - error in the first CTU
     - ``malformed``, ``reset_core``
     - ``E 1 1`` in ``eco1_malformed``, ``E 4 1`` after a core reset in ``eco1_reset_core``
   * - error in a later CTU
     - ``malformed``, ``reset_core``, ``reset_cfg``
     - ``E 4 3`` in ``eco1_malformed``, ``E 1 2`` in both reset cases, ``E 1 7`` in
       ``eco1_reset_cfg``
   * - error before the first CTU record
     - ``malformed``, ``reset_core``
     - ``E 1 0`` at the start of ``eco1_malformed``, ``E 5 0`` after a core reset
   * - second error while the first is flagged
     - ``malformed``, ``axi``
     - ``E 5 0``, ``E 5 3`` and ``E 3 3`` in ``eco1_malformed``; clears of bit 1, bit 2 and
       of bit 0 with bit 1 left set, swept against a bit 0 error
   * - bit 1 error, block closed by a CTU record
     - ``malformed``
     - ``E 2 6``, the CTU before the record; a block closed by a record of its own CTU gives
       ``E 2 7``
   * - W1C clear of bit 0 and a new bit 0 error at one edge
     - ``axi``
     - bit 0 sweep, 25 offsets; bit 0 stays set and ERROR_CTU captures from the coincident
       offset on
   * - W1C clear of bit 0 and a new bit 1 error at one edge
     - ``axi``
     - bit 1 sweep, 25 offsets; ERROR_CTU must capture from the bit 0 sweep's coincident
       offset on
   * - read of ERROR_CTU at the edge at which it captures
     - ``axi``
     - read sweep; the read taken at the capture edge returns the old value and the next read
       the new one
   * - ``rst_n`` alone in mid-traffic, 0x1C read in the first cycle after it
     - ``reset_core``
     - two ``E`` lines right after core resets in mid-TU and mid-CTU; the read address must be
       taken in the first ``cfg_clk`` cycle after ``rst_n`` rises
   * - ``cfg_rst_n`` alone in mid-traffic, 0x1C read in the first cycle after it
     - ``reset_cfg``
     - ``E 1 4`` after a reset during which an error was taken, ``E 5 4`` after one with an
       error flagged; the read address must be taken in the first ``cfg_clk`` cycle after
       ``cfg_rst_n`` rises
   * - unmapped address at 0x20 or above
     - ``axi``
     - reads of 0x20, 0x3C and 0xFC, writes to 0x3C and 0x40, and every alias written and read
       back, 0x9C among them: 0 with SLVERR, and no register changes

Unchecked
---------

Gate-level simulation was not part of these runs, so the ECO netlists' ERROR_CTU is checked
here only through the RTL. Each of the coincident meetings is hit by one trial of its sweep
(one offset of 25 or of 7) with one seed. The 43 mutants of the new logic are a chosen set
and not the sign-off's draw, and bits 8 to 31 of ERROR_CTU are never read as 1 in the twelve
runs, so a stuck-at-0 there and the wrap of CTU_COUNT at 2^32 are not seen by them. The
``ctu_wrap`` run reads both (section Wrap of CTU_COUNT).

Wrap of CTU_COUNT
-----------------

The two mutants left above change ERROR_CTU only once CTU_COUNT has reached 2^31, and the wrap
at 2^32 (design review E6) had never been run. The run ``ctu_wrap`` sets the count by a deposit
into ``ctu_count`` and its carry flag ``ctu_low_full`` in ``config_regs``, first to 2^31 - 1 and
then to 2^32 - 3, and reads ERROR_CTU, ERROR and CTU_COUNT against the model around both (Test
cases, The CTU_COUNT wrap). Its bench and model are a second patch on the ECO 1 copy
(eco/ctu_wrap.patch), so the ECO configurations' sources, runs and record rows are unchanged.
The deposit names RTL registers, so the run cannot run on the ECO netlists.

``make bench-wrap`` ran on commit 4c59398 from an empty build folder, the mutant trace on
54a9356 and the fault runs on 25c4ec3. No commit between them changes a file that the runs
read. Each command ran alone, with at most 4 threads.

.. code-block:: text

   make bench-wrap
   python3 scripts/mutant_trace.py --eco1 --bench build/eco1/wrap/tb/kernite_rqt_tb.sv --run +test=ctu_wrap \
       --out build/mutant_wrap
   tests/faults/ctu_wrap.sh designs/kernite_rqt_eco1.json
   tests/faults/ctu_wrap.sh designs/kernite_rqt_8k_eco1.json

``make bench-wrap`` passed the wrap model's 37 tests and the cases as generated, and then 4 of 4
runs in 38 s, both Verilator builds side by side on 2 threads each and then both four-state
runs. The run gave the same lines at both configurations, except that the second deposit came
before edge 284 at four samples per cycle:

.. code-block:: text

   bench: test=ctu_wrap seed=1 period 1.000 ns, 146 west beats, 16 TUs, 160 east beats
   bench: CTU_COUNT set to 7fffffff before edge 29
   bench: CTU_COUNT set to fffffffd before edge 316
   BENCH PASS

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 2 samples per cycle (``kernite_rqt_eco1``)
     - 4 samples per cycle (``kernite_rqt_8k_eco1``)
   * - ``ctu_wrap`` passed, Verilator and four-state
     - 2 of 2
     - 2 of 2
   * - cycles of the run
     - 1,623
     - 1,375
   * - ERROR_CTU and ERROR checks, CTU_COUNT checks
     - 9 and 7
     - 9 and 7
   * - ECO 1 mutants caught by ``ctu_wrap`` alone
     - 23 of 43
     - 23 of 43
   * - ECO 1 mutants caught, twelve runs and ``ctu_wrap``
     - 43 of 43
     - 43 of 43
   * - wrap faults that fail ``ctu_wrap``
     - 2 of 2
     - 2 of 2

The trace took 23 minutes for both configurations and ended ``86 of 86 caught``. Every
original run passed, and the twelve runs still catch the other 41 at each configuration. The
two survivors are now caught by ``ctu_wrap`` alone, at the first read of ERROR_CTU
after the count passed 2^31:

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Bench
     - ``take_b31_0`` and ``mux_b31_0``
     - ECO 1 mutants caught, 2 and 4
   * - twelve runs (f45ad37)
     - identical in all 12 runs
     - 41 and 41 of 43
   * - with ``ctu_wrap`` (54a9356)
     - ``FAIL edge 210: read of 0x1c: 00000000, expected 80000000`` (edge 178 at 4)
     - 43 and 43 of 43

Both wrap faults in ``tests/faults`` (bit 31 of the captured count and of the read mux stuck at
0) fail ``ctu_wrap`` at both configurations with the same first line as the mutants, and go on
to fail at 0xFFFFFFFE and 0xFFFFFFFF:

.. code-block:: text

   FAIL edge 210: read of 0x1c: 00000000, expected 80000000
   FAIL edge 290: read of 0x1c: 00000000, expected 80000000
   FAIL edge 562: read of 0x1c: 7ffffffe, expected fffffffe
   FAIL edge 730: read of 0x1c: 7fffffff, expected ffffffff
   BENCH FAIL: 6 checks failed in test=ctu_wrap

The deposit itself was checked once by leaving out the carry flag. The count then stepped from
0x7FFFFFFF to 0x7FFF0000 and the run failed at its first ERROR_CTU and CTU_COUNT reads
(``read of 0x18: 7fff0000, expected 80000000``). The four-state simulator warns at the deposit
that ``ctu_count`` has a second writer, and the run passes there with the same reads.

Not checked: the run uses one seed without stalls, each deposit follows a drain, so no deposit
meets a CTU record, and the carry into bit 31 from a count reached through the port is seen
only from the deposited 2^31 - 1. The ECO netlists' wrap rests on their equivalence with the
patched RTL, since the run cannot be simulated at gate level.
