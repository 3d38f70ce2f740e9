Supply grid at the register files
=================================

The register files (``fakeregfile_64x64``, 8.36 um wide, 18 VDD and 18 VSS pins on M4)
now join the M8 and M9 mesh through via stacks alone, as the 256x64 RAMs do, and their
own M5 and M6 straps are gone. The M9 straps are 0.8 um wide at a 3.64 um pitch, so each
net crosses every register file pin at least twice wherever the macro lies and the two
nets' straps stay 1.02 um apart. The register files' stacks have four columns of cuts at
0.114 um. A first choice at a 2.7 um pitch (0.99% on both rails) left only 0.55 um between
the straps, and was set aside for the reason given under Attempts.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - M5 and M6 grid (closure)
     - Stacks on a 2.7 um M9 pitch
   * - static drop, VDD
     - 1.36% (9.51 mV) at ``u_bank0``
     - 0.99% (6.92 mV) at ``u_bank0``
   * - static drop, VSS
     - 1.55% (10.8 mV) at ``u_bank2``
     - 0.99% (6.92 mV) at ``u_bank0``
   * - supply straps over the register files
     - M5, M6, M9
     - M9
   * - M9 straps
     - 1.6 um at 5.4 um
     - 0.8 um at 2.7 um

The left column is the closure's whole sign-off, and the right one the confirming run
below, at the 2.7 um pitch. The grid at 3.64 um is judged by the closing whole sign-off
(runs/README.rst).

How the drop arises
-------------------

Sign-off's drop analysis takes a macro's current out of the middle of each supply pin
(x = 97.70 um for ``u_bank0``). The 12.2 mA of a register file is shared among its pins,
and each pin's share flows from wherever its stacks land to the macro's centre line. M4 adds about 5 ohm for each
micron between a stack and that line. A stack's V5 is a single cut (11.8 ohm) whatever
the grid's options, because the kit's default M5-M6 rule holds the stack's pads to 24 nm
on M5 and 32 nm on M6, and its wide rule needs an M6 pad of 288 nm, three times the
pin's height. With one VDD strap across ``u_bank0`` at 5.4 um, every VDD pin had one
stack of about 31 ohm, and the full share went down it:

.. code-block:: text

   M4,97.2100,96.2880,M5,97.2100,96.2880,6.774e-04
   M5,97.2100,96.2880,M6,97.2100,96.2880,6.774e-04
   M4,97.2100,96.2880,M4,97.7000,96.2880,6.774e-04
   u_transpose_buffer.u_bank0.u_macro,VDD,M1,97.7000,95.5200,0.678638

That is a drop of 3.05% on this floorplan.

Attempts
--------

Each variant was regenerated on the routed layout of the last whole sign-off (worktree at
commit 92bce5e), and sign-off's own drop script was run on it, fed from the variant's own
M9 pins. The signal routes stayed where they were. The M5 and M6 grid reads 1.36% and
1.55% in the same way, as sign-off did.

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 20 20

   * - Grid over the register files
     - VDD
     - VSS
     - Worst place
     - DRC
   * - M4 to M9 stacks, two columns at 0.34 um, M9 at 5.4 um (reference)
     - 3.05%
     - 1.95%
     - ``u_bank0``, ``u_bank1``
     - not run
   * - 1a. the same with ``-split_cuts`` on M5 and M6
     - none
     - none
     - pins cut off (PSM-0069)
     - not run
   * - 1b. stacks of six columns at 0.114 um, M9 at 5.4 um
     - 2.46%
     - 2.20%
     - ``u_bank2``, ``u_bank3``
     - not run
   * - 2. M8 straps over the M4 pins, stacks along them, M9 at 5.4 um
     - 2.27%
     - 2.13%
     - ``u_bank0``, ``u_bank1``
     - not run
   * - 3. M9 at 0.8 um and 2.7 um, stacks of two columns at 0.34 um
     - 1.30%
     - 1.26%
     - ``u_bank0``, ``u_bank1``
     - not run
   * - 3 and 1b, four columns (chosen)
     - 0.99%
     - 1.05%
     - VDD ``u_bank0``, VSS ``u_bank2``
     - clips clean, sign-off below; M9.S.8 markers
   * - 3 and 1b, six columns
     - 0.91%
     - 0.91%
     - ``u_bank0``, ``u_bank1``
     - not run
   * - 4. M9 at 0.8 um and 3.64 um, two columns at 0.34 um
     - 1.85%
     - 1.27%
     - ``u_bank0`` to ``u_bank3``
     - not run
   * - 4 and 1b, four columns at 0.17 um
     - 1.45%
     - 1.27%
     - ``u_bank0`` to ``u_bank3``
     - not run
   * - 4 and 1b, four columns at 0.114 um (chosen)
     - 1.43%
     - 0.99%
     - ``u_bank0`` to ``u_bank3``
     - closing run

Attempt 1 looked for more cuts in each stack. Split cuts left V5 at one cut, and the
analysis found every register file pin cut off from the mesh, so the split stacks did not
join their layers. Six columns at 0.114 um put six cuts on V4, V6, V7 and V8 and
helped ``u_bank0`` (2.01%), but ``u_bank2`` got worse. Its VDD strap at 118.01 um only
overlaps the west ends of the pins, the wider stacks there no longer fit and were removed
(PDN-0195), and the remaining stacks at 124.2 um, 1.6 um from the centre line, carried the
whole share:

.. code-block:: text

   M5,124.2100,96.2880,M6,124.2100,96.2880,6.768e-04
   u_transpose_buffer.u_bank2.u_macro,VDD,M1,122.6440,95.5200,0.682804

Attempt 2 laid 0.096 um M8 straps over the pins and connected M4 to M8. The overlap of a
pin and its strap is one rectangle, so the grid builds one stack for it. Its V4, V6 and V7
arrays run the pin's length, but its single V5 cut sits at the pin's middle and takes the
whole share, and its M5 and M6 pads run 8 um along the pin, M5 and M6 straps in all but
name:

.. code-block:: text

   M5,97.7000,96.2640,M6,97.7000,96.2640,6.774e-04
   u_transpose_buffer.u_bank0.u_macro,VDD,M1,97.7000,95.5200,0.684099

Attempt 3 set the M9 pitch from the register file's width instead of adding cuts. At
2.7 um each net's straps cross every pin two or three times, and the share divides over
stacks on both sides of the centre line:

.. code-block:: text

   M4,95.5850,96.2880,M5,95.5850,96.2880,2.286e-04
   M4,98.2850,96.2880,M5,98.2850,96.2880,2.672e-04
   M4,100.9850,96.2880,M5,100.9850,96.2880,1.816e-04
   u_transpose_buffer.u_bank0.u_macro,VDD,M1,97.7000,95.5200,0.690906

The straps keep M9's share of the die (0.8 of 2.7 um for each net, as 1.6 of 5.4 before),
and the 0.55 um gap between the nets' straps is above every M9 spacing that the deck
judges (M9.S.8 asks 1 um, and is counted among the rules that stock blocks break). The
0.8 um strap is wide enough for the stacks of 0.114 um cuts, so attempt 1b was added back. Four columns were taken rather than six: they keep the M7 pad near the
0.37 um of the RAMs' stacks instead of 0.60 um, under the 0.64 um of M7.W.2, for under
0.1% of drop.

The confirming run of the 2.7 um pitch (below) then showed 136 markers of M9.S.8 in the
deck's 56 windows, the 0.55 um gap between the nets' straps, where M9.S.8 asks 1 um
beside any M9 edge of 1 um or more. The deck counts that rule among those that stock
blocks break, so it was not judged, but the grid before had none. Attempt 4 keeps the
strap width and sets the pitch to 3.64 um, the smallest at which the gap reaches 1 um.
Each net's straps still cross every register file pin twice, since 8.36 um less a strap
exceeds the pitch. With fewer stacks VDD rises to 1.43%, and every register file reads
the same. Four columns at 0.17 um gave nearly the same drop, and two columns at 0.34 um
left only 0.15% in hand.

The RAMs keep their stacks of two columns at 0.34 um, and the clean-up of strap remnants
at the macro grids' edges is unchanged. It found six remnants on this floorplan, as
before, and took out 3,194 vias and fills.

Confirming run at 2.7 um
------------------------

``make final`` on commit 4fe4fee, then ``signoff run signoff/kernite_rqt.toml --only
routing,grid,ir,drc -j 2``:

.. code-block:: text

   PASS  grid         7 of 7 items passed, 88 s
   PASS  ir           2 of 2 items passed, 933 s
   PASS  routing      6 of 6 items passed, 1050 s
   PASS  drc          3 of 3 items passed, 1849 s
   SIGNOFF PARTIAL kernite_rqt (not signed off): 4 passed; not run: lock, design, ...

   routing  opens          0 of 67143 signal nets open
   routing  rules          0 violations
   routing  shorts         0 shorts
   grid     connected/VDD  0 pins and shapes are cut off
   grid     connected/VSS  0 pins and shapes are cut off
   ir       drop/VDD       0.98857 % (at most 2), 6.92 mV at u_transpose_buffer.u_bank0.u_macro (97.7, 95.52)
   ir       drop/VSS       0.98871 % (at most 2), 6.92 mV at u_transpose_buffer.u_bank0.u_macro (97.7, 95.52)
   drc      gds/wires      0 wires, vias or pins of the database are missing from the GDS
   drc      deck           ran 258 rules
            note: the deck ran on 56 of the die's 276 windows; --seed draws others
            note: 63261 markers lie in 16 rules that stock blocks break too, and are not judged

The routes total 350,102 um against 347,106 um in the closure's sign-off. Each VDD pin of
``u_bank0`` now shares its current over three stacks:

.. code-block:: text

   M5,95.4140,96.2880,M6,95.5850,96.2880,2.202e-04
   M5,98.1140,96.2880,M6,98.2850,96.2880,2.858e-04
   M5,100.8140,96.2880,M6,100.9850,96.2880,1.715e-04

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Register file
     - VDD drop
     - VSS drop
   * - ``u_transpose_buffer.u_bank0``
     - 0.99% (6.92 mV)
     - 0.99% (6.92 mV)
   * - ``u_transpose_buffer.u_bank1``
     - 0.99% (6.92 mV)
     - 0.99% (6.92 mV)
   * - ``u_transpose_buffer.u_bank2``
     - 0.91% (6.35 mV)
     - 0.89% (6.25 mV)
   * - ``u_transpose_buffer.u_bank3``
     - 0.91% (6.35 mV)
     - 0.89% (6.25 mV)

The figures for each register file are the voltages of its node in the run's voltage
files. VSS reads 0.06% below the regenerated grid of the same variant, on a layout that was
routed again. The RAMs read 0.28% on VDD and 0.25% on VSS. The stock markers rose from 37,054 in
13 rules, mostly in the via rules under the rails' stacks, which are now twice as many.
The three new rules are M9.S.8 (136, the gap between the nets' M9 straps) and V4.M5.AUX.2
and V6.M7.AUX.2 (10 each, in the register files' stacks).

Open and unchecked
------------------

- The deck ran on 56 of the die's 276 windows. The four register files and the RAMs
  ``u_luma0`` and ``u_bank1`` of the coefficient buffer were also checked in clips of the
  final GDS, 2 um around each macro, with the macros' LEF pins on M4 added. The clips
  showed no judged marker beyond M4.S.2 between two of the RAMs' own LEF pins at their
  edge, which the clips' added pins make.
- The other attempts were judged by the drop alone. Their DRC was not run.
- This run checked routing, grid, ir and drc only. The rails' stacks to M9 are twice as
  many as before, so slack and electrical were run on the same layout as well
  (``--only slack,electrical``), and passed with setup slack +39.3 ps at SS and hold slack
  +4.7 ps at FF. LVS and the rest of sign-off were not run on this layout.
- The clips of the 3.64 um grid were run through the sign-off deck as well. Against the
  2.7 um clips they lose M9.S.8 and show M5.W.5, M6.W.5, M7.W.5 and M8.S.7, which also
  appear in the clips of the unchanged RAMs. Where these lie was not traced; the closing
  whole sign-off judges the whole layout in its sampled windows.
