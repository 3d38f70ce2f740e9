Surviving mutants at four samples per cycle
===========================================

The mutation check of the sign-off leaves the same two control mutants alive in both
configurations. At two samples per cycle neither changes any port of ``kernite_rqt`` in any
cycle of the twelve bench runs (runs/rtl_freeze.rst). The same trace was run for the
derivative ``kernite_rqt_8k`` (``KERNITE_SAMPLES_PER_CYCLE=4``), with release 1.0 as the
control, on commit a26c96b.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Mutant
     - Place
     - Change
   * - 92
     - rtl/input_stage.sv:129
     - ``u_input_stage.tu4_cover`` stuck at 0 in ``tu4_ok | tu4_cover``, the logic of
       ``u_input_stage.tu4_covered``
   * - 101
     - rtl/coef_buffer.sv:112
     - ``u_coef_buffer.bank_read[0]`` stuck at 1 in ``bank_write[0] | bank_read[0]``, the
       enable of ``u_coef_buffer.u_bank0``

Method
------

scripts/mutant_trace.py builds the bench in Verilator with the options of tb/run_bench.sh,
the configuration's defines, the design files of its description and the three models,
once on the RTL and once for each mutant on a copy of the RTL in the build folder. A small
monitor module is bound into ``kernite_rqt`` and samples all 20 output ports (172 bits)
ahead of every rising and every falling edge of ``clk``. The falling edge is included
because the testbench drives and reads the ports there. The edges of ``cfg_clk`` fall on
rising edges of ``clk``, so the configuration port is covered as well. Each of the twelve
runs in the description's bench plusargs gets ``+verilator+seed+1`` and ``+period_ns=1``,
and the trace of each mutant is compared line by line with the original's. A cycle number
is the testbench's ``edge_count`` during that cycle.

.. code-block:: text

   python3 scripts/mutant_trace.py

The script takes 4 threads (two builds of ``-j 2``, then four runs at a time) and ran for
4 minutes for both configurations. It generated the tables below. It exits with 1 when a
trace differs and stops when a build fails, a trace is missing or unclosed, or the bench
fails without a mutant.

Result
------

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Mutant
     - 2 samples per cycle (release 1.0)
     - 4 samples per cycle (``kernite_rqt_8k``)
   * - 92
     - identical in all 12 runs
     - identical in all 12 runs
   * - 101
     - identical in all 12 runs
     - identical in all 12 runs

Every run passed the bench with and without the mutants. The runs are shorter at 4, and the
workload figure ``ctu_cycles`` was 3,100 at 4 against 6,144 at 2.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - Cycles at 2
     - Cycles at 4
   * - ``+test=workload``
     - 50,083
     - 25,459
   * - ``+test=latency``
     - 51,899
     - 33,771
   * - ``+test=single``
     - 83,915
     - 42,795
   * - ``+test=sizes``
     - 130,943
     - 75,411
   * - ``+test=stalls +seed=1``
     - 5,611
     - 3,979
   * - ``+test=config``
     - 11,983
     - 7,543
   * - ``+test=reset_core``
     - 17,247
     - 10,339
   * - ``+test=reset_cfg``
     - 11,447
     - 6,789
   * - ``+test=axi``
     - 1,517
     - 1,517
   * - ``+test=malformed``
     - 5,695
     - 3,543
   * - ``+test=random``
     - 6,251
     - 3,743
   * - ``+test=crosscomp``
     - 22,023
     - 11,903

Neither survivor changes a port at four samples per cycle, so the bench has no weakness at
4 that these two mutants expose. The RTL agrees with this. Between two TU issues ``tu4_ok``
never falls, because its finish count only counts down and its count of unmodelled TUs only
falls, so once high it stays high until the next issue, which is what ``tu4_cover``
remembers. Bank 0's read register loads two edges after its enable, and the buffer takes ``bank_data[0]`` only at the second read stage of a real read of that
bank, so an idle read changes no word that is taken.

The comparison was seen to fail on a mutant that the bench kills. Bank 1's read enable held
low (rtl/coef_buffer.sv:121, ``bank_read[1]`` stuck at 0) differs in all 12 runs at 4, first on
``res_data`` in cycle 824 of the workload run, where the bench reports its first failure at
edge 824 as well. The script exits with 1:

.. code-block:: text

   python3 scripts/mutant_trace.py --design designs/kernite_rqt_8k.json --out build/mutant_trace_bad \
       --mutant bank1_read_off rtl/coef_buffer.sv 121 'bank_write[1] | bank_read[1]' "bank_write[1] | 1'b0"

.. code-block:: text

   kernite_rqt_8k   4  mutant bank1_read_off +test=workload            25459 cycles  FAIL  cycle 824, first half, res_data
   kernite_rqt_8k   4  mutant bank1_read_off +test=latency             33771 cycles  FAIL  cycle 121, first half, res_data
   ...
   bank1_read_off 4        12 of 12 runs differ, first +test=workload: cycle 824, first half, res_data

Unchecked
---------

The traces cover the bench's stimulus only, with one seed for the random initial values,
and do not prove the mutants equivalent. Values are sampled once per clock phase, so a
glitch inside a phase is not compared. ``scan_out`` is tied to 0 in the RTL and the scan
chains of the netlist were not traced.
