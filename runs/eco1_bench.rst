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
and not the sign-off's draw, and bits 8 to 31 of ERROR_CTU are never read as 1, so a
stuck-at-0 there and the wrap of CTU_COUNT at 2^32 are not seen by the bench.
