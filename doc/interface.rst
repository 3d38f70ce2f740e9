Kernite-RQT interface
=====================

Kernite-RQT (``kernite_rqt``) takes the syntax and scaled transform coefficients of a
coded video sequence from the entropy decoder on its west edge, and delivers residual
samples to intra and inter reconstruction on its east edge. Configuration and status are
read and written over an AXI4-Lite slave on the south edge. This page defines every port,
beat format and register, and the outcome wherever two requests meet on one address or
resource. Section numbers refer to ITU-T H.265, "High efficiency video coding".

Ports
-----

Every stream and AXI4-Lite input is captured in one register at the boundary, and every
output except ``scan_out`` and the four request readys comes straight from a register. Each
of ``coef_ready``, ``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` is a
register ANDed with its port's reset, so it is low from the moment the reset falls. The
backward handshakes ``res_ready``, ``s_axil_bready`` and ``s_axil_rready`` are the
exceptions among the inputs: each drives the load enable of its output register and valid
flag directly, because a registered ready would either repeat or lose a beat, or halve the
rate.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, synchronous, active low
   * - ``cfg_clk``
     - in
     - 1
     -
     - configuration clock, 500 MHz, rising edges coincident with every second ``clk`` edge
   * - ``cfg_rst_n``
     - in
     - 1
     - ``cfg_clk``
     - configuration reset, synchronous, active low
   * - ``coef_valid``
     - in
     - 1
     - ``clk``
     - west beat valid
   * - ``coef_ready``
     - out
     - 1
     - ``clk``
     - west beat accepted at a rising edge where both are high
   * - ``coef_kind``
     - in
     - 3
     - ``clk``
     - beat kind (table below)
   * - ``coef_data``
     - in
     - 64
     - ``clk``
     - four coefficients, or the fields of a syntax record
   * - ``coef_x``
     - in
     - 5
     - ``clk``
     - column of a coefficient quad within its block
   * - ``coef_y``
     - in
     - 3
     - ``clk``
     - quad row of a coefficient quad: rows ``4*coef_y`` to ``4*coef_y+3``
   * - ``coef_last``
     - in
     - 1
     - ``clk``
     - last coefficient quad of its block
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - east beat valid
   * - ``res_ready``
     - in
     - 1
     - ``clk``
     - east beat taken at a rising edge where both are high
   * - ``res_data``
     - out
     - 64
     - ``clk``
     - four residuals r[x+i][y], i = 0 to 3, in bits 16i+15 to 16i, two's complement
   * - ``res_x``
     - out
     - 5
     - ``clk``
     - first column x of the quad within the TU (a multiple of 4)
   * - ``res_y``
     - out
     - 5
     - ``clk``
     - row y of the quad within the TU
   * - ``res_tu_x``
     - out
     - 16
     - ``clk``
     - TU position in the picture, in samples of its own component
   * - ``res_tu_y``
     - out
     - 16
     - ``clk``
     - as ``res_tu_x``, vertical
   * - ``res_component``
     - out
     - 2
     - ``clk``
     - 0 luma, 1 Cb, 2 Cr
   * - ``res_log2_size``
     - out
     - 3
     - ``clk``
     - log2 of the TU width and height, 2 to 5
   * - ``res_first``
     - out
     - 1
     - ``clk``
     - first beat of the TU
   * - ``res_last``
     - out
     - 1
     - ``clk``
     - last beat of the TU
   * - ``s_axil_awvalid``, ``s_axil_awready``, ``s_axil_awaddr[7:0]``
     - 
     -
     - ``cfg_clk``
     - AXI4-Lite write address
   * - ``s_axil_wvalid``, ``s_axil_wready``, ``s_axil_wdata[31:0]``, ``s_axil_wstrb[3:0]``
     -
     -
     - ``cfg_clk``
     - AXI4-Lite write data
   * - ``s_axil_bvalid``, ``s_axil_bready``, ``s_axil_bresp[1:0]``
     -
     -
     - ``cfg_clk``
     - AXI4-Lite write response
   * - ``s_axil_arvalid``, ``s_axil_arready``, ``s_axil_araddr[7:0]``
     -
     -
     - ``cfg_clk``
     - AXI4-Lite read address
   * - ``s_axil_rvalid``, ``s_axil_rready``, ``s_axil_rdata[31:0]``, ``s_axil_rresp[1:0]``
     -
     -
     - ``cfg_clk``
     - AXI4-Lite read data
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, low in functional mode
   * - ``scan_in``
     - in
     - 16
     -
     - scan chain inputs, chain 15 on ``cfg_clk``
   * - ``scan_out``
     - out
     - 16
     -
     - scan chain outputs

The residual beat fields other than ``res_data`` are constant over a TU except ``res_x``,
``res_y``, ``res_first`` and ``res_last``. Beats of a TU leave in raster order (rows top to
bottom, quads left to right). A 4x4 TU therefore has four beats and a 32x32 TU 256.

West stream
-----------

A west beat is either one coefficient quad or one syntax record, as ``coef_kind`` says.
The entropy decoder sends the records of a coding tree unit (CTU) in the order in which
the standard's syntax has them, and the coefficients of each coded transform block
(block) after that block's BLOCK record.

The tree walker takes a beat at the ``clk`` edge after the west port takes it, or later
while an earlier beat is held. At that edge a CTU record samples SEQUENCE and TOOLS (their
reset values while ``cfg_rst_n`` is low). CTU_COUNT, and any ERROR bit that the beat sets,
change at the next edge.

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - Kind
     - Name
     - Content
   * - 0
     - QUAD
     - d[x][y..y+3] of the open block, x = ``coef_x``, y = 4 ``coef_y``, coefficient
       d[x][y+i] in ``coef_data`` bits 16i+15 to 16i; ``coef_last`` closes the block
   * - 1
     - CTU
     - start of a CTU: bits 15:0 its x and bits 31:16 its y in the picture, in luma samples
   * - 2
     - CU
     - one coding unit (table below)
   * - 3
     - NODE
     - one transform tree node (table below)
   * - 4
     - BLOCK
     - start of a coded block: bit 0 ``transform_skip_flag``, bit 1
       ``explicit_rdpcm_flag``, bit 2 ``explicit_rdpcm_dir_flag`` (0 horizontal, 1 vertical)
   * - 5
     - SCALE
     - cross-component prediction of one chroma component: bits 2:0
       ``log2_res_scale_abs_plus1`` (0 to 4), bit 3 ``res_scale_sign_flag``
   * - 6, 7
     -
     - reserved

``coef_x``, ``coef_y`` and ``coef_last`` are read only with a QUAD. Record bits that the
tables do not name are ignored. Coefficients are the scaled transform coefficients d of
the standard's scaling process (8.6.3), already clipped to 16 bits. Quads that are all
zero may be left out. Every block has at least one quad, the last of which carries
``coef_last``. Quads of a block may come in any order, and a quad sent twice keeps the
later value.

CU record fields:

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Bits
     - Field
     - Meaning
   * - 2:0
     - x
     - CU position in the CTU, in units of 8 luma samples
   * - 5:3
     - y
     - as x, vertical
   * - 7:6
     - size
     - log2 of the CU size minus 3
   * - 8
     - intra
     - ``CuPredMode`` is MODE_INTRA
   * - 11:9
     - ``part_mode``
     - 0 PART_2Nx2N, 1 PART_2NxN, 2 PART_Nx2N, 3 PART_NxN, 4 PART_2NxnU, 5 PART_2NxnD,
       6 PART_nLx2N, 7 PART_nRx2N
   * - 12
     - ``cu_transquant_bypass_flag``
     -
   * - 13
     - ``rqt_root_cbf``
     - 1 for intra CUs; 0 means that the CU has no transform tree and no NODE record
   * - 19:14, 25:20, 31:26, 37:32
     - luma mode 0 to 3
     - ``IntraPredModeY`` of each prediction block in z-order; only 0 for PART_2Nx2N
   * - 43:38, 49:44, 55:50, 61:56
     - chroma mode 0 to 3
     - ``IntraPredModeC`` as finally derived (8.4.3, with the 4:2:2 mapping); only 0
       unless 4:4:4 with PART_NxN

NODE record fields, one record for every call of ``transform_tree()`` in syntax order,
leaves included:

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Bit
     - Field
     - Meaning
   * - 0
     - ``split_transform_flag``
     -
   * - 1, 2
     - ``cbf_cb`` of the upper and lower chroma block
     - the lower one only in 4:2:2
   * - 3, 4
     - ``cbf_cr`` of the upper and lower chroma block
     -
   * - 5
     - ``cbf_luma``
     - read at a leaf only

A field is read only where the standard codes it (7.3.8.8). Elsewhere the tree walker
infers it as the standard does: a split where the node is larger than the maximum
transform block, at depth 0 of an intra PART_NxN CU, or at depth 0 of an inter CU with
``max_transform_hierarchy_depth_inter`` 0 and a partition other than PART_2Nx2N; chroma
flags from the parent node (the lower 4:2:2 flag too), or 0 at depth 0; ``cbf_luma`` 1.

At each leaf the records follow the order of ``transform_unit()``: the luma block, then
for each chroma component an optional SCALE record and its coded blocks, Cb ahead of Cr
and upper ahead of lower. In 4:2:0 and 4:2:2 the chroma blocks of four 4x4 luma blocks
come after the fourth of them, with the flags of their parent node. A SCALE record is
sent exactly where the standard codes ``cross_comp_pred()``, which is only in 4:4:4 with
cross-component prediction enabled; without one, ResScaleVal is 0.

TUs and residuals
-----------------

Every coded block becomes one TU on the east port. A chroma block of a 4:4:4 transform
unit whose coded block flag is 0 but whose ResScaleVal is not 0 becomes an all-zero TU,
to which the luma residual is added. Other uncoded blocks give no output. TUs leave in
the order of their blocks in the syntax, so a luma TU always leaves ahead of the chroma
TUs of its transform unit.

Each TU's residual follows clause 8.6.2 of the standard, with the sequence parameters
that were in the registers when its CTU record was taken:

* transform type: the 4x4 DST where the CU is intra, the block is luma, 4x4, and neither
  transform skip nor bypass applies; the DCT-like integer transform otherwise
* two-stage inverse transform (8.6.4.2): columns first, with (x + 64) >> 7 and a clip to
  16 bits, then rows, with a shift of 20 minus the component's bit depth
* transform skip (8.6.4.2): d << (5 + log2 size), then the second-stage rounding
* bypass (``cu_transquant_bypass_flag``): r = d; bypass takes precedence over
  ``transform_skip_flag``
* rotation (8.6.2): with ``transform_skip_rotation_enabled_flag``, an intra CU, a 4x4
  block and either transform skip or bypass, r[x][y] is taken from position (3 - x, 3 - y)
* RDPCM (8.6.8), for transform skip and bypass blocks only: implicit in intra CUs with
  ``implicit_rdpcm_enabled_flag``, horizontal at prediction mode 10 and vertical at 26;
  explicit in inter CUs with ``explicit_rdpcm_enabled_flag`` and ``explicit_rdpcm_flag``
  (the flag is ignored in intra CUs); the residual is accumulated along the row or down
  the column
* cross-component prediction (8.6.6): r += (ResScaleVal * ((rY << BitDepthC) >>
  BitDepthY)) >> 3, with rY the luma residual of the same transform unit as it leaves on
  the east port

Every residual is kept to 16 bits, two's complement, as the port carries it. Values
outside that range wrap.

Registers
---------

The registers are 32 bits wide at byte addresses below 0x20, little-endian, and sit in the
``cfg_clk`` domain except the status counters, the error flags and ERROR_CTU, which are held in the
core domain and read across. ``s_axil_wstrb`` selects the bytes written. A read of an
unmapped address returns 0 with SLVERR, and a write there is dropped with SLVERR.
The low two address bits are ignored. Writes to read-only registers are dropped with OKAY. ERROR_CTU is present from release
1.2 on (ECO 1). In releases 1.0 and 1.1 offset 0x1C is unmapped, so a read there returns
0 with SLVERR and a write there is dropped with SLVERR. ERROR bit 3 is present only in the
configurations ``kernite_rqt_8k_eco2`` (ECO 2) and ``kernite_rqt_8k_lp``. Every other configuration,
releases 1.0 to 1.3 included, reads it as 0 and ignores a write of 1 to it.

The low-power derivative ``kernite_rqt_8k_lp`` (release 1.5) has the ports, beat formats,
registers and outcomes of ``kernite_rqt_8k_eco2`` in every cycle. Its clock gates change no
port, register read or residual.

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 16 50

   * - Offset
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ID
     - RO
     - 0x4B525154
     - block identifier
   * - 0x04
     - SEQUENCE
     - RW
     - 0x11526881
     - bits 1:0 ``chroma_format_idc``; 7:4 luma bit depth; 11:8 chroma bit depth;
       14:12 log2 CTB size; 18:16 log2 minimum transform size; 22:20 log2 maximum
       transform size; 26:24 ``max_transform_hierarchy_depth_intra``; 30:28
       ``max_transform_hierarchy_depth_inter``
   * - 0x08
     - TOOLS
     - RW
     - 0
     - bit 0 ``implicit_rdpcm_enabled_flag``; 1 ``explicit_rdpcm_enabled_flag``; 2
       ``transform_skip_rotation_enabled_flag``; 3
       ``cross_component_prediction_enabled_flag``
   * - 0x0C
     - STATUS
     - RO
     - 0
     - bit 0 busy (a TU is in flight, an open block included, or a beat is held at either
       port)
   * - 0x10
     - ERROR
     - W1C
     - 0
     - bit 0 unexpected record; 1 block closed by a record; 2 quad outside its block; 3
       SCALE record with ``log2_res_scale_abs_plus1`` above 4 (``kernite_rqt_8k_eco2``)
   * - 0x14
     - TU_COUNT
     - RO
     - 0
     - TUs whose last beat has left the east port, each counted at the ``clk`` edge after
       the one that takes that beat, modulo 2^32
   * - 0x18
     - CTU_COUNT
     - RO
     - 0
     - CTU records taken, modulo 2^32
   * - 0x1C
     - ERROR_CTU
     - RO
     - 0
     - from release 1.2: CTU_COUNT, modulo 2^32, of the CTU in whose walk the first
       error since ERROR was last clear was seen

Bits that no field names read 0, and writes to them are ignored.

The reset value of SEQUENCE is 4:2:0, 8-bit luma and chroma, 64x64 CTBs, transform sizes
4 to 32 and hierarchy depths of 1. Bit depths are 8 to 12. Values outside the standard's
ranges give undefined residuals, but the block keeps running.

A write of 1 to an ERROR bit clears it at the ``clk`` edge that coincides with the
``cfg_clk`` edge at which the write takes effect, the edge that raises ``s_axil_bvalid``.
Call the bits that such a write clears at a ``clk`` edge ``clear`` (0 at every other
edge). At each ``clk`` edge ERROR becomes ``(ERROR & ~clear) | set``, where ``set`` holds
the bits that the core sets at that edge, so a set wins over a clear of the same bit.

ERROR_CTU takes the value of CTU_COUNT at a ``clk`` edge at which ``set`` is not 0 and
``(ERROR & ~clear) == 0``, that is, when the edge sets a bit and no bit is left set by
the edge's clear. It takes CTU_COUNT as it stands before the edge, and holds at every
other edge. An error in the walk of the CTU of the n-th CTU record taken since ``rst_n``
was released therefore gives n, and an error before the first CTU record gives 0. Bit 1
set by a CTU record that closes an open block gives the number of the CTU that the block
belongs to, the one before that record, because CTU_COUNT counts the record only after
that edge. Errors that follow while any ERROR bit is still set leave ERROR_CTU as it is.
As CTU_COUNT wraps, 0 also stands for the CTU at which the count passes 2^32 - 1.

Malformed input
---------------

The tree walker expects the records of one CTU in the order above, and after a core reset
only a CTU record. Its behaviour on other input is defined so that a stream error never
stops the block:

* A CTU record is always taken. It closes an open block (setting ERROR bit 1) and restarts
  the walk. It never sets bit 0.
* A record that arrives while a block is open closes the block as if its last quad had
  come and sets bit 1. It is then handled in the state that follows that block.
* A record of a kind that the walker does not expect at that point, a reserved kind (6 or
  7), or a QUAD with no open block sets bit 0 and is dropped, and every beat up to the
  next CTU record is dropped with it, without setting further bits.
* A QUAD whose position lies outside its block (``coef_x`` of N or more, or ``4*coef_y``
  of N or more, for an N x N block) sets bit 2 and is dropped. Its ``coef_last`` still
  closes the block.
* A SCALE record whose ``log2_res_scale_abs_plus1`` is above 4 (5, 6 or 7) is taken as if
  the field were 4, so its residuals are those of 4. In ``kernite_rqt_8k_eco2`` it also
  sets bit 3, with the same delay from the walker taking it as bit 0 has from an unexpected
  record. Only a SCALE record that the walker takes can set bit 3. An unexpected one sets
  bit 0 alone, and one dropped after an unexpected record sets no bit.

A beat of a reserved kind counts as a record. A block that is closed early keeps the
quads it received and leaves as a TU like any other. The walker checks neither CU positions nor CU sizes against the CTB: a CU record
is taken wherever a CU may start, and an intra CU with ``rqt_root_cbf`` 0 has no tree. A
SCALE record is taken wherever one may stand (4:4:4, cross-component prediction enabled,
``cbf_luma`` 1, ahead of a chroma component's blocks), without checking the chroma mode
condition of ``cross_comp_pred()``. A single SCALE record where the standard codes two, with
no Cb block after it, is taken as Cb's.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - AXI4-Lite read whose address is taken at or before the edge at which a write to the
       same register takes effect (the edge that raises ``s_axil_bvalid``)
     - the read returns the value before the write
   * - AXI4-Lite write address and data in different cycles
     - both are held until the other arrives; the write takes effect when both are held
   * - STATUS, TU_COUNT, CTU_COUNT or ERROR_CTU read while the value changes
     - the value at the ``cfg_clk`` edge that takes the read address; all 32 bits come
       from one edge
   * - ERROR_CTU read whose address is taken at the ``clk`` edge at which ERROR_CTU
       captures
     - the value before the capture; a read whose address is taken at a later edge
       returns the new value
   * - ERROR write of 1 at the edge at which the core sets the same bit (any of bits 0 to
       3, bit 3 in ``kernite_rqt_8k_eco2``)
     - the bit stays set
   * - ERROR write of 1 that clears every set bit, at an edge at which the core sets
       a bit (the same one or another)
     - ERROR_CTU captures: it takes the CTU of the new error
   * - new error while an ERROR bit is set that the same edge does not clear
     - ERROR_CTU holds
   * - a CTU record that closes an open block (ERROR bit 1) with ERROR clear
     - ERROR_CTU takes the number of the CTU before the record
   * - SEQUENCE or TOOLS write during a CTU
     - takes effect at the next CTU record; TUs already issued and the rest of the
       current CTU keep the values sampled at its CTU record
   * - access while ``rst_n`` is asserted
     - served normally; STATUS, TU_COUNT, CTU_COUNT, ERROR and ERROR_CTU read 0, and
       writes to ERROR are dropped
   * - west or east beat while ``cfg_rst_n`` is asserted
     - served normally; a CTU record taken then samples the reset values of the registers
   * - west beat or AXI4-Lite request presented in the cycle in which its port's reset falls
     - not taken at the edge that samples the reset low or while it is low; still presented
       at the release, it is taken then or later and handled once
   * - first cycle after ``rst_n`` is released
     - ``coef_ready`` may be high, and a beat then is taken and handled normally
   * - first cycle after ``cfg_rst_n`` is released
     - ``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` may be high, and a
       request then is taken and handled normally

Resets
------

Each reset acts on its own domain alone. No port takes a transfer while the logic behind it
is in reset, the edge that first samples the reset low included.

``coef_ready`` is low from the moment ``rst_n`` falls until it is released. ``res_valid``
is low after the first ``clk`` edge that samples ``rst_n`` low, so an east beat offered
before ``rst_n`` fell can still be taken at that edge, whole. While ``rst_n`` is low, every
TU in flight and every held beat is dropped, and the error flags, the counters and
ERROR_CTU clear. The configuration registers keep their values.

``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` are low from the moment
``cfg_rst_n`` falls until it is released. ``s_axil_bvalid`` and ``s_axil_rvalid`` are low
after the first ``cfg_clk`` edge that samples ``cfg_rst_n`` low, so a response offered
before it fell can still be taken at that edge. While ``cfg_rst_n`` is low, the registers
return to their reset values. TUs already issued keep the configuration in their
descriptors, and the core goes on, so the error flags, the counters and ERROR_CTU keep
counting and capturing and read as they stand once ``cfg_rst_n`` is released.
