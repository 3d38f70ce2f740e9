Pins of the speed grade
=======================

The speed grade ``kernite_rqt_8k_1200`` is laid out again from synthesis at 833 ps inside
the outline of the derivative ``kernite_rqt_8k``, and must be pin-compatible with it. Its
bands and macros follow its own netlist, so the floorplan's pins from the band edges move
with them: on the grade's netlist they put 295 of the 328 signal pins elsewhere than the
derivative's floorplan does (``coef_data[15]`` at y = 47.532 um instead of 46.956 um,
``scan_in[0]`` at x = 8.172 um instead of 8.076 um). The west band ends at 43.439 um
instead of 46.475 um, and the transpose buffer's macros lie one track further west.

Pin table
---------

``scripts/pin_table.tcl`` is run by the layout tool (``make CONFIG=kernite_rqt_8k_1200
pin-table``). It reads the technology, cell and macro LEFs and the derivative's signed-off
DEF (SHA-256 019b02468efe), and writes every signal terminal's direction, layer, box and
status into ``flow/config/kernite_rqt_8k_1200_pins.txt``, in the order of the DEF. The first
line names the generator and the DEF's full SHA-256. The database reports a fixed pin as
FIRM, which the table writes as FIXED, as DEF does. The supply pins VDD and VSS (63 M9
straps each) are left out, since the power grid writes them from the outline and the mesh
settings.

.. list-table::
   :header-rows: 1
   :widths: 30 14 20 16 20

   * - Pins
     - Layer
     - Size (um)
     - Edge
     - Status in the DEF
   * - ``coef_*``, ``res_*``
     - M4
     - 0.084 x 0.024
     - west, east
     - PLACED
   * - ``s_axil_*``, ``cfg_clk``, ``rst_n``, ``cfg_rst_n``, ``scan_en``
     - M5
     - 0.024 x 0.084
     - south
     - PLACED
   * - ``clk``, ``scan_in[*]``, ``scan_out[*]``
     - M5
     - 0.024 x 0.084
     - south
     - FIXED

Of the 328 rows, 193 are on M4 and 135 on M5, and 33 are FIXED.

Floorplan
---------

The grade's settings name the table in ``flow(pin_table)``. The floorplan then places each
pin with ``place_pin`` on the row's layer, at the centre of its box and with its size, and
fixes it. It reads every pin back and stops where the layer, box or status differs from the
row, or where a port of the netlist has no row. The stage ends there, so the pins from the
bands run only for configurations without a table. The table is an input of the
floorplan's hash.

.. code-block:: text

   floorplan: band west      x    2.160 to   43.439
   floorplan: u_transpose_buffer.u_bank0.u_macro   MY at 98.368 86.208
   floorplan: 328 pins from flow/config/kernite_rqt_8k_1200_pins.txt, each fixed

Check
-----

``scripts/check_pins.py`` reads the PINS section of a layout DEF and a reference DEF, and
compares the ports, each with its direction, use, layers, rectangles, placement point and
orientation, and the order of the entries. Status must match the reference's, or with
``--fixed`` every pin must be FIXED. Since the derivative's flow leaves 295 of its pins
PLACED, the grade is checked with ``--fixed``. With ``--table`` it holds the pin table to
the reference's signal pins instead. An entry that it can't read, a count that differs
from the section's head, or a missing file fails the check.

``make CONFIG=kernite_rqt_8k_1200 check-pins`` runs the check on the grade's placed DEF and
on the committed table against ``PINS_REFERENCE`` (``build/flow_8k/final/kernite_rqt.def``
unless given), then both fault cases. ``make ci-pins`` runs it with the derivative's placed
DEF as the reference, which CI builds. ``tests/cases/pins_bad.py`` writes bad copies of the
placed DEF and the table, and each must fail naming ``coef_data[0]`` alone.
``tests/cases/pin_table_bad.py`` runs the floorplan from a copy of ``flow/`` whose table
lacks the row of ``coef_data[0]``, which must stop the stage.

.. code-block:: text

   pins_bad: the pin moved by one track fails the check, as it must: FAIL pin coef_data[0]: M4 (-42 -12) (42 12) FIXED (42 46428) N against M4 (-42 -12) (42 12) PLACED (42 46380) N
   pins_bad: the pin left placed fails the check, as it must: FAIL pin coef_data[0]: PLACED, not FIXED
   pins_bad: the unreadable entry fails the check, as it must: FAIL unparsed: build/flow_8k_1200/pins_bad/unread.def: pin coef_data[0] at 'MASK 1 ( -42 -12 )'
   pins_bad: the table row moved fails the check, as it must: FAIL pin coef_data[0]: row INPUT M4 (0 46416) (84 46440) PLACED against INPUT M4 (0 46368) (84 46392) PLACED in the reference
   pins_bad: the missing reference fails the check, as it must: FAIL inputs: build/flow_8k_1200/pins_bad/no_reference.def is missing
   pin_table_bad: the floorplan stops on the table without coef_data[0], as it must: floorplan: port coef_data[0] has no row in /work/pins/build/flow_8k_1200/pin_table_bad/table_dropped.txt

Results
-------

The layouts were built with 4 threads from the scripts as committed, and at commit 68ea31a
make found every layout stage of both configurations up to date and ran the checks:

.. code-block:: text

   make CONFIG=kernite_rqt_8k_1200 eco-source
   make CONFIG=kernite_rqt_8k_1200 scan_stitch
   make CONFIG=kernite_rqt_8k_1200 check-pins PINS_REFERENCE=build/kernite_rqt_8k_signed_off.def
   make CONFIG=kernite_rqt_8k scan_stitch
   make ci-pins

``build/kernite_rqt_8k_signed_off.def`` is a byte-identical copy of the derivative's
signed-off DEF. The left column is the grade's floorplan with the pins from the bands,
written from a copy of ``flow/`` without the table, against the derivative's floorplan.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Pins from the bands
     - Pins from the table
   * - signal pins where the derivative has them (floorplan)
     - 33 of 328
     - 328 of 328
   * - pins of the placed DEF that match the signed-off DEF
     - not placed
     - 330 of 330
   * - pins FIXED in the placed DEF
     - 33 (floorplan)
     - 330

.. code-block:: text

   PASS pins: 330 pins of build/flow_8k_1200/placed.def match build/kernite_rqt_8k_signed_off.def in direction, layer, rectangle, point, orientation and order, each FIXED
   PASS pins: 328 signal pins of flow/config/kernite_rqt_8k_1200_pins.txt match build/kernite_rqt_8k_signed_off.def (the DEF it was written from)
   PASS pins: 330 pins of build/flow_8k_1200/placed.def match build/flow_8k/placed.def in direction, layer, rectangle, point, orientation and order, each FIXED

The 330 pins include VDD and VSS, which the grade's own power grid wrote with the same 126
M9 straps as the derivative's. ``make pin-table`` from the rebuilt signed-off DEF wrote the
committed table again without a change.

The derivative's placed DEF carries exactly the pins of its signed-off DEF, each with its
own status, so CI can take it as the reference. Its floorplan and placed DEFs from this
branch are byte-identical to those of the rebuilt derivative, and the floorplan of
release 1.0 is byte-identical to its released one.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - DEF
     - SHA-256
     - Result
   * - ``kernite_rqt_8k`` signed off, rebuilt
     - 019b02468efe
     - as signed off
   * - ``kernite_rqt_8k`` floorplan
     - 21b5ff25d0e3
     - byte-identical
   * - ``kernite_rqt_8k`` placed
     - ee2aea87a615
     - byte-identical, 330 pins match the signed-off DEF
   * - ``kernite_rqt`` floorplan
     - ec652abb5f3e
     - byte-identical
   * - ``kernite_rqt_8k_1200`` placed
     - 1e8c9fcdaedc
     - 330 pins match, each FIXED

Not checked
-----------

The grade was taken only as far as placement, so the pins of its finished DEF and of its
hand-off LEF are not checked yet. No later stage of the flow places pins, and the grade's
are fixed.

The derivative's flow leaves 295 of its pins PLACED, and the grade fixes them all, so the
grade is checked with ``--fixed`` and the reference's status is not compared for it.

The supply pins come from the grade's power grid, not from the table. Their strap ends
differ by 31 nm from strap to strap in the derivative, so they depend on the grid around
the macros. They matched here, with the transpose buffer's macros one track off, and a
larger move of the macros may change them, which the check would report.

The ECO configurations start from their base's finished layout and run no floorplan, so
they were not floorplanned here.
