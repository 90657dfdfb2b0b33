Dalea-IFS interface
===================

Dalea-IFS takes one reference window and one block packet for each 8x8 luma
block, searches the nine dual-filter pairs, and returns one result packet with
the winning pair's levels and reconstruction. This note defines what is seen at
the ports: the streams, the packets and their fields, the arithmetic that gives
every result bit, the configuration defaults, what a reset does, and the
outcome wherever two requests meet on one resource. The testbench and the
reference model (``model/dalea_model.py``) are written from it.

Ports
-----

Every data port is a valid/ready stream. A word is transferred on a rising
edge of ``clk`` where valid and ready are both high. No ready depends
combinationally on any input of the same stream. A sender must hold valid,
last and data stable from the cycle it raises valid until the transfer.

=================  ====  =====  ======  ==========================================
port               dir   width  edge    use
=================  ====  =====  ======  ==========================================
``clk``            in    1      south   the only clock, 833 ps in ``func``
``rst_n``          in    1      south   reset, active low, asynchronous to ``clk``
``ref_valid``      in    1      west    reference window stream
``ref_last``       in    1      west    last word of a window packet
``ref_data``       in    64     west    window words
``ref_ready``      out   1      west    window word accepted
``src_valid``      in    1      north   source and configuration stream
``src_last``       in    1      north   last word of a packet
``src_data``       in    64     north   packet words
``src_ready``      out   1      north   packet word accepted
``res_valid``      out   1      east    result stream
``res_last``       out   1      east    last word of a result packet
``res_data``       out   64     east    result words
``res_ready``      in    1      east    result word taken
``scan_en``        in    1      south   scan shift enable
``test_mode``      in    1      south   scan test mode
``scan_in``        in    8      south   scan chain inputs
``scan_out``       out   8      south   scan chain outputs
=================  ====  =====  ======  ==========================================

In functional operation ``scan_en`` and ``test_mode`` are held low. The scan
outputs are tied low in the RTL and are connected to the chains by the flow.

Packets
-------

Every packet ends with its last bit set. Fields are unsigned unless stated,
and bit 0 is the least significant bit of a word. Reserved bits are sent as
zero and ignored on receipt.

Window packet (west)
~~~~~~~~~~~~~~~~~~~~

A window packet is 31 words: a header, then 15 rows of the reference window,
two words a row. The window covers the block's 8x8 integer-pixel area widened
by three pixels above and to the left and four below and to the right, so row
0, column 0 is the pixel three rows up and three columns left of the block's
top-left integer position.

==========  ===========  ===================================================
word        bits         field
==========  ===========  ===================================================
0           15:0         block tag
0           63:16        reserved
1 + 2r      8i+7:8i      window row r, column i (i = 0 to 7)
2 + 2r      8i+7:8i      window row r, column 8 + i (i = 0 to 6)
2 + 2r      63:56        unused (column 15)
==========  ===========  ===================================================

Source stream packets (north)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every packet on the north stream opens with a header word that carries its
type and its length, the number of words after the header.

============  =======  ======  =====================================
type code     name     length  payload
============  =======  ======  =====================================
0             sync     0       none (see Reset)
1             block    8       8 source words
2             lambda   1       lambda
3             quant    1       quantizer steps and reciprocals
4             rate     5       level and tile rate table
5             filter   3       filter signalling cost table
6 to 15       unknown  any     dropped
============  =======  ======  =====================================

=======  ========  ===========================================================
word     bits      field
=======  ========  ===========================================================
header   3:0       type
header   11:4      length
header   63:12     type-specific, below; reserved in every other type
=======  ========  ===========================================================

Block packet. The header carries the block's fields, and the eight source
words carry the 8x8 source block in raster order, one row a word, pixel i of
the row in bits 8i+7:8i.

=======  ========  ===========================================================
word     bits      field
=======  ========  ===========================================================
header   27:12     block tag
header   31:28     horizontal phase ``phase_x`` (sixteenths of a pixel)
header   35:32     vertical phase ``phase_y``
header   43:36     rounding offset ``round_offset`` (1/256 of a step)
header   63:44     reserved
1 + r    8i+7:8i   source row r, pixel i
=======  ========  ===========================================================

Lambda packet. Payload word bits 19:0 hold ``lambda``; bits 63:20 are reserved.

Quant packet. One payload word:

========  ==================================
bits      field
========  ==================================
15:0      ``q_dc``, DC quantizer step
31:16     ``q_ac``, AC quantizer step
47:32     ``recip_dc``, DC reciprocal
63:48     ``recip_ac``, AC reciprocal
========  ==================================

The reciprocals are taken as given. The sender normally sends
``floor(65536 / q)``, and a step below 2 has no 16-bit reciprocal.

Rate packet. Eighteen 12-bit entries, each in a 16-bit slot, four slots a
word, slot j of payload word w holding entry 4w + j in bits 16j+11:16j (bits
16j+15:16j+12 reserved). Entries 0 to 15 are ``rate_level[0..15]``, the cost of
a level of magnitude 0 to 14 and of any magnitude of 15 or more. Entry 16 is
``rate_skip`` (a tile whose levels are all zero) and entry 17 is
``rate_coded`` (a tile with a nonzero level). Slots 18 and 19 are reserved.

Filter packet. Nine 12-bit entries ``filter_cost[0..8]``, one for each pair
index, packed as in the rate packet (slots 9 to 11 reserved).

Result packet (east)
~~~~~~~~~~~~~~~~~~~~

One result packet of 26 words is sent for each block that was costed, in the
order the blocks were costed, which is the order their block packets arrived.

===========  ===========  ======================================================
word         bits         field
===========  ===========  ======================================================
0            15:0         block tag
0            19:16        winning pair index ``k``
0            41:20        distortion ``D`` of the winner
0            63:42        rate ``R`` of the winner
1            39:0         cost ``J`` of the winner
1            63:40        zero
2 + 4t + r   16c+15:16c   level of tile t, row r, column c (two's complement)
18 + 2t + m  8i+7:8i      reconstruction of tile t, column 2m, row i (i = 0..3)
18 + 2t + m  8i+39:8i+32  reconstruction of tile t, column 2m + 1, row i
===========  ===========  ======================================================

The block is split into four 4x4 tiles in raster order: tile 0 is the top
left, tile 1 the top right, tile 2 the bottom left and tile 3 the bottom right.
Rows and columns inside a tile count from its top-left sample.

After every reset the first packet on the east stream is a one-word abort
packet with last set: word 0 with ``k`` = 15 and every other bit zero. A
receiver discards it, together with any result packet that it cuts short.

Arithmetic
----------

The arithmetic follows the AV1 Bitstream and Decoding Process Specification
for 8-bit video with a single reference. ``Round2(x, n)`` is
``(x + 2^(n-1)) >> n`` with an arithmetic shift, ``Clip3(lo, hi, x)`` clamps,
and ``sign(x)`` is -1, 0 or 1.

Pair index ``k = 3h + v``, with horizontal filter ``h`` and vertical filter
``v`` numbered regular 0, smooth 1, sharp 2. These are the 8-tap rows 0, 1
and 2 of the specification's ``Subpel_Filters`` table (section 7.11.3.4,
block inter prediction process). ``F[f][p][t]`` is tap t of phase p of filter
f. The tables are typed into the model and the RTL.

Prediction. For window ``W`` (15 x 15 pixels used), for each pair:

* horizontal pass, rows r = 0..14, columns c = 0..7:
  ``H_h[r][c] = Round2(sum_t F[h][phase_x][t] * W[r][c + t], 3)``
* vertical pass, rows and columns 0..7:
  ``P_k[r][c] = Clip3(0, 255, Round2(sum_t F[v][phase_y][t] * H_h[r + t][c], 11))``

These are the specification's rounding variables for 8-bit single reference
prediction (``InterRound0`` 3, ``InterRound1`` 11, ``InterPostRound`` 0,
section 7.11.3.2). ``H_h`` lies within -1,785 to 5,865.

Residual. ``E[r][c] = S[r][c] - P_k[r][c]`` for source ``S``, one tile at a time.

Forward transform. Each tile is transformed by columns and then by rows with
the four-point integer DCT below. The column pass takes ``4 * E`` as input.

.. code-block:: none

   s0 = a0 + a3     s1 = a1 + a2     d1 = a1 - a2     d0 = a0 - a3
   X0 = Round2((s0 + s1) * 2896, 12)
   X2 = Round2((s0 - s1) * 2896, 12)
   X1 = Round2(d1 * 1567 + d0 * 3784, 12)
   X3 = Round2(d0 * 1567 - d1 * 3784, 12)

The constants are the specification's ``cos128(32)``, ``cos128(48)`` and
``cos128(16)``. There is no rounding between the column and the row pass. The coefficients ``Y[r][c]`` are eight times the orthonormal
DCT of the residual, which is the scale that the decoder's 4x4 inverse
transform expects. Every intermediate and coefficient fits 16 bits.

Quantization. With ``q`` and ``recip`` the DC pair at ``r = c = 0`` and the
AC pair elsewhere:

``L = sign(Y) * ((|Y| * recip + 256 * round_offset) >> 16)``

Dequantization, as the specification's dequantization functions (section
7.12.3) with a flat quantizer matrix (``dqDenom`` is 1 for a 4x4 transform):

``Q = sign(L) * ((|L| * q) & 0xFFFFFF)``, then ``Q = Clip3(-32768, 32767, Q)``.

Inverse transform, as the specification's 2D inverse transform process
(section 7.13.3) for a 4x4 ``DCT_DCT`` block: the inverse DCT of section
7.13.2.3 with n = 2 on each row, row shift 0, the clamp of every row output to
16 bits, the inverse DCT on each column, and column shift 4. Its output is
``Ehat``. The butterfly products are kept at full precision, and the sums of
the last butterfly stage are clamped to 16 bits in both passes, as the
specification's ``H`` does. In the column pass that clamp never changes
``Rc``, because a clamped sum still reconstructs to 0 or 255.

Reconstruction and distortion:

``Rc[r][c] = Clip3(0, 255, P_k[r][c] + Ehat[r][c])``,
``D = sum over the 64 samples of (S - Rc)^2``

Rate. Each tile costs ``rate_skip`` if its 16 levels are all zero, else
``rate_coded`` plus ``rate_level[min(|L|, 15)]`` summed over its 16 levels.
``R = filter_cost[k] +`` the four tile costs.

Cost. ``J = 256 * D + lambda * R``, exact in 40 bits. The winner has the least
``J``. Of two pairs with equal ``J`` the lower index wins.

Field ranges. ``D`` is at most 64 x 255\ :sup:`2` = 4,161,600 (22 bits), ``R``
at most 282,555 (19 bits) and ``J`` below 2\ :sup:`39`.

Configuration
-------------

The configuration registers take these values after every reset.

=================  ==========================================================
register           value after reset
=================  ==========================================================
``lambda``         1,024
``q_dc``           32
``q_ac``           40
``recip_dc``       2,048
``recip_ac``       1,638
``rate_level``     16, 80, 112, 136, 152, 168, 180, 192, 204, 214, 224, 234,
                   244, 252, 260, 320
``rate_skip``      8
``rate_coded``     24
``filter_cost``    0, 32, 32, 32, 48, 48, 32, 48, 48
=================  ==========================================================

A configuration packet takes effect only when it has been received whole and
correct. A cancelled or dropped block counts as decided once its window has
been consumed or dropped. It applies to every block whose block packet arrives
after it, and to no block whose block packet arrived before it. Intake accepts
the packet and then holds ``src_ready`` low until every earlier block has been
decided or dropped, which waits for the windows of those blocks, so a change
costs about two block times.

Pairing and dropping
--------------------

Both senders number blocks consecutively modulo 65,536, and the block tag
carries the number. Intake pairs a window with the block packet of the same
tag. When the oldest complete window and the oldest block packet carry
different tags, the one whose tag is behind, by the signed 16-bit difference
of the two tags, is dropped, whatever the order of arrival. At a difference
of exactly 32,768 the window is dropped. A dropped block gives no result. A
reset empties pairing, so after it both senders may start from any one number.

A packet is dropped through its last word, and has no other effect, when:

* its type is unknown (north)
* its length field differs from the type's length (north)
* its last word comes before or after the length that its header or type sets
  (a window is exactly 31 words)

A block header whose length field is wrong is dropped with its packet and
never enters the header queue. A block packet with a correct header that ends
early or late is cancelled: it keeps its place in the header queue and in
pairing, so its window is consumed, but it is never costed and gives no
result. The block whose source words arrive next is unaffected. A sender must
not reuse the tag of a cancelled block. A one-word
packet on the west stream is dropped as a wrong length, and a sync packet on
the north stream has no effect outside a reset.

Shared resources
----------------

Where two requests can meet, the outcome is fixed as follows.

* Register-file tiles: a tile is never written by two ports in one cycle, and
  the rate estimator reads each level row before the inverse row pass writes
  over it. A read and a write of one row in one cycle return the old value.
  The testbench asserts both rules.
* Winner-memory slots: the vertical pass issues a pair only when both winner
  memories will have a free slot by the time the pair first writes them. A
  free slot is one that holds neither the block's best pair so far, an open
  candidate, nor an earlier winner whose result words have not all been read
  from it. A winner's level-memory slot is free once the read of word 17 has
  issued, and its reconstruction slot once the read of word 25 has issued.
  Reads run up to three words ahead of the word on ``res_data``, so the read
  of word 17 has issued once 14 words of the packet have been taken. A pair
  that ties the best keeps the lower index.
* SRAM and register-file macros: a read and a write of one address in one
  cycle read the old data. The design never relies on it.
* Header queue: holds three block headers. A fourth header waits at intake.
* North input buffer: two words. A word that must wait is held there, and
  ``src_ready`` falls when both places are taken.
* Source buffers: two. Source words of a block wait at intake until the
  costing chain frees a buffer at the last residual of an earlier block.
* Reference banks and h-pass banks: ping-pong. A window waits at intake while
  both reference banks are full; the horizontal pass of a block waits for a
  free h-pass bank.
* Configuration: a configuration packet never applies to a block whose block
  packet came before it.

Throughput and latency
----------------------

With ``LANES`` = 4, windows and block packets offered back to back and
``res_ready`` high, the unit accepts one block every 154 cycles or fewer (308
with ``LANES`` = 2), measured as the spacing of result headers in steady
state. Intake may hold ``ref_ready`` low between windows even while a bank is
free, so the order of acceptance between the two streams is free within that
bound. Both reference banks are empty after a reset, so ``ref_ready`` stays
high through the first two window packets that follow the sync packet.

While ``res_ready`` is low the unit goes on costing until two decided blocks
wait behind the packet at the port, or three if 14 or more words of that
packet had been taken when ``res_ready`` fell. Once ``res_ready`` returns, the
rest of that packet and their result packets leave back to back. From the last residual of a block to the first word of
its result packet on ``res_data`` is at most 40 cycles. The last residual is
the cycle in which the final tile column of pair 8 enters the forward
transform.

Reset
-----

``rst_n`` is asynchronous to ``clk`` and is synchronized for both assertion
and release, and ``clk`` must run while it is low. It must stay low for at
least four clock cycles. At the third rising edge after ``rst_n`` falls (the
fourth if the fall comes too close to an edge), every ready and ``res_valid``
fall together, and one edge later the rest of the logic enters reset. A word
transferred on the edge where a ready falls is discarded. After ``rst_n`` rises
the logic leaves reset within five rising edges, and no ready rises before the
edge after that. ``ref_ready`` and ``src_ready`` rise at the fifth rising edge
after ``rst_n`` rises (the sixth if the rise comes too close to an edge).

A reset returns every unit to idle, drops every block in flight, cuts a result
packet in progress short without its last word, and sets the configuration
registers to the values above.

After a reset each sender must finish any packet that the reset interrupted,
then send one sync packet before its next real packet: on the north stream a
header word of type sync with length 0 and last set, on the west stream any
one word with last set. Intake discards each stream through the first packet
of exactly one word that it sees after the reset, so it restarts on a packet
boundary whether or not the sender was mid-packet. The first word after the
sync packet may be sent in the cycle after it.

In ``test_mode`` the synchronizer is bypassed, so that ``rst_n`` acts on the
logic directly. The readies and ``res_valid`` are then low while ``rst_n`` is
low and may change when ``rst_n`` changes, and the abort packet still follows
every reset. ``test_mode`` changes only while ``rst_n`` is low.
