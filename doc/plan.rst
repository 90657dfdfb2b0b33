Dalea-IFS implementation plan
=============================

Dalea-IFS searches the nine AV1 dual-filter pairs for one 8x8 luma block and
motion vector, costs each pair in the reconstruction domain, and sends the
winner's quantized levels and reconstruction to mode decision. It sits between
motion estimation and mode decision in each of the four 4K60 encoder pipelines
of the transcoding chip. The block is one flat ASAP7 hard macro, ``dalea_ifs``,
clocked at 833 ps (1.2 GHz) at SS, 0.63 V, 100 C. What is seen at the ports is
defined in the interface specification (``doc/interface.rst``); this note
covers the pipeline, memories, clocking, floorplan and the budgets behind them.

Requirements
------------

The specification's targets, which the sign-off configuration holds:

=======================================  =========================================
item                                     target
=======================================  =========================================
clock                                    833 ps at SS with 5% OCV, 25 ps setup and
                                         8 ps hold uncertainty; scan shift 10 ns
throughput                               one block per 154 cycles at 4 lanes
                                         (308 at 2 lanes)
latency                                  40 cycles from a block's last residual to
                                         its first result word
register-file read                       one cycle from registered address to
                                         registered data, at every port
hold                                     met at SS and FF
SLVT share                               at most 35% of cells
hold buffers                             under 8% of cell area
static IR drop                           at most 2% on each rail, SRAMs at 2 mW
routing                                  signals on M1 to M7, supply on M8 and M9
=======================================  =========================================

Throughput follows from the pixel rate. 4K60 luma is 7.776 million 8x8 blocks
a second, and 1.2 GHz / 7.776 M gives 154 cycles a block.

Pipeline
--------

A block moves through four block-level stages, each working on a different
block and handing memories over by ping-pong:

* intake writes the window into a reference bank, the block header into the
  three-entry header queue, and the source words into one of two source
  buffers
* the horizontal pass filters the window with all three horizontal filters
  into an h-pass bank (3 x 15 x 8 outputs, ``LANES`` a cycle)
* the vertical pass and the costing chain cost the nine pairs, one tile column
  a cycle at 4 lanes
* the result stage drains the winner's packet from the winner memories

The vertical filter keeps two window buffers of 15 x 8 intermediates. One
serves the three vertical filters of the current horizontal filter while the
other loads the next 30 words from the h-pass bank. The loader takes the next
block's h-pass bank during the current block's last 48 cycles, so the vertical
pass runs without a gap between blocks. At 4 lanes the nine pairs take
9 x 16 = 144 column cycles, at 2 lanes 288. ``LANES`` is 2, set from the first
synthesis count (runs R01), and the bench's ``workload`` run measures 289
cycles a block against the limit of 308.

Costing chain
~~~~~~~~~~~~~

From the forward transform on, the chain works on whole tile rows or columns,
one a cycle. The register file holds eight 4x4 tiles of 16-bit values, with
three write and four read ports:

====  ======================  ===========
port  user                    orientation
====  ======================  ===========
W0    forward column pass     column
W1    quantizer levels        row
W2    inverse row pass        row
R0    forward row pass        row
R1    rate estimator          row
R2    dequantizer             row
R3    inverse column pass     column
====  ======================  ===========

One tile slot follows a residual tile through all three phases. W2 overwrites
the level rows in place 9 cycles after W1 wrote them, so R1 reads each level
row inside that window, and the rate estimator builds the tile's skip context
from the rows as they arrive. An assertion in ``dalea_regfile`` checks that no
tile is written by two ports in one cycle and that R1 never reads a row that
W2 has already written in the same tile life.

A tile's slot is ``{slot_parity, t}`` for tile ``t`` of the pair. The parity
flop in ``dalea_forward`` toggles at column 15 of every pair, so that
consecutive pairs use opposite halves of the register file. Only the
register-file addresses and selects carry the top bit, and every other user
takes the tile number from the low two bits. At two lanes the halves are not
needed, and the parity then changes no output. The table gives a tile's
register-file accesses at two lanes, in edges from the edge that writes its
column 0. They are counted through the RTL stages, and a trace of the
register-file ports in the ``workload`` run shows the same offsets for every
tile.

==================  ====================
access              edges after column 0
==================  ====================
W0 column c         2c
R0 rows 0 to 3      7 to 10
W1 rows 0 to 3      13 to 16
R1, R2 rows 0 to 3  14 to 17
W2 rows 0 to 3      22 to 25
R3 column c         26 + c
==================  ====================

The argument runs as follows:

* Every stage from the column stream to R3 is a fixed delay. Each valid flop
  copies the one before it, the R0 sequence starts from W0 column 3 and the
  R3 sequence from W2 row 3. Nothing can hold them, so the offsets hold for
  every tile under any input timing. A reset clears all of these valid flops
  and the parity flop at the same edge.
* A pair's 16 columns leave the vertical pass on every second cycle without a
  break (``vs_active`` stays high from column 0 to ``pair_end``). The next
  pair's column 0 comes no earlier than 32 cycles after this pair's, and later
  if the pair is held or a block boundary falls between them. Tile ``t`` of
  the next pair therefore writes column c at edge 32 + 2c or later, at least
  6 edges after this tile's last read of that column (R3) and 7 after its
  last write (W2 row 3).
* Every read comes after the tile's own write of the entries it reads (W0
  before R0, W1 before R1 and R2, W2 before R3). A read therefore returns a
  value of the same tile, whichever half the previous pair used.

The mutant of the sign-off check that inverts the parity flop's condition
toggles the flop in every cycle except column 15 of a pair. In every cycle
exactly one of the two versions toggles, so the mutant's parity is the correct
one XOR the parity of the cycle count since reset. A tile's four columns lie
on cycles of one parity, so the tile still keeps a single slot, and two
consecutive pairs share a half when the gap between them is odd. By the
argument above that changes no output at two lanes with ``scan_en`` low, and
the mutant survives every bench run. At four lanes a pair takes 16 cycles, and
the next pair would write a tile's column 0 before that tile's W2 and R3
accesses, which is why the parity flop exists.

Every 16-bit entry has its own clock gate, whose clock arrives well before
that of the write-port registers. Its enable is therefore decoded a cycle ahead
from the values that the port registers take at the next edge, and registered
beside the gate. An assertion checks each registered enable against the port
hit it stands for.

Each read port takes a registered one-hot select of 32 bits, one for each
tile and row (column for R3), which its producer decodes a cycle ahead. The
read is then an AND-OR tree from the select flops to the data flops, with no
decode in between, and the select flops can sit next to the register file. An
assertion checks each select against the binary address it stands for.

Latency budget
~~~~~~~~~~~~~~

The budget counts pipeline stages from the cycle in which the last tile column
of pair 8 is on the column stream. Every multiplier and every wide sum has a
stage of its own, because an ASAP7 SS ripple adder of 16 to 30 bits takes 250 to
350 ps of the 780 usable.

=====================================================  ======
step                                                   cycles
=====================================================  ======
residual, column butterfly and products, W0 write      2
tile complete, R0 reads rows 0 to 3                    5
forward row pass                                       2
quantizer: digit products, rounded sum, sign, W1       3
R2 read into a local register                          2
dequantizer: digit products, masked sum and sign       3
inverse row pass (four stages), W2 write               4
tile complete, R3 reads columns 0 to 3                 4
inverse column pass (four stages)                      4
reconstruction, error, squares, distortion sum         3
cost and compare                                       3
first header word register                             1
total                                                  36
=====================================================  ======

The measured latency is 36 cycles against the limit of 40 (bench figure
``latency_cycles``), at both lane counts. The rate is summed as levels leave
the quantizer, so lambda times rate is ready before the distortion.

Winner memories
~~~~~~~~~~~~~~~

A slot holds the best pair so far, an open candidate, or an earlier winner
whose result words are still being read. A pair takes the lowest free slot at
its first write (11 cycles after issue for levels, 27 for the reconstruction at
4 lanes). Each decision of pairs 1 to 8 frees the loser's slot. The vertical
pass issues a pair only when, counting the slots that already scheduled
decisions will free before the pair's first write, both memories have a slot
for it. A drain is counted only once it has happened, because it depends on
``res_ready``. With ``res_ready`` high the hold never fires, and with
``res_ready`` low the back-pressure reaches the inputs only through it.

Decided blocks wait for the result stage in a queue of four packets. A packet
frees its level slot at the read of word 17 but leaves the queue at the read
of word 25. While ``res_ready`` is low between those reads, the three other
level slots let three more blocks be decided, and a fifth cannot be, since a
block needs two level slots to reach its decision.

Memory map
----------

All seven memories are the platform's abstracts behind wrappers, with the
project's own behavioural models. Their Liberty is typical only, so SRAM timing
figures are estimates.

==================================  =================  =====================================
instance                            macro              contents
==================================  =================  =====================================
``u_ref_bank0``, ``u_ref_bank1``    fakeram7_128x64    window row r at words 2r and 2r + 1
``u_hpass_bank0``,                  fakeram7_128x64    horizontal filter h, row r at words
``u_hpass_bank1``                                      32h + 2r and 32h + 2r + 1, four 16-bit
                                                       intermediates a word
``u_delay_mem``                     fakeregfile_64x64  one tile column a word, circular:
                                                       prediction and source per row
``u_level_mem``                     fakeregfile_64x64  four slots of 16 words, one tile row
                                                       of levels a word
``u_recon_mem``                     fakeregfile_64x64  eight slots of 8 words, two tile
                                                       columns a word by write mask
==================================  =================  =====================================

The reference and h-pass banks are single-port, and ping-pong keeps the writer
and the reader of one bank in different blocks. Each SRAM read is registered
next to its macro, because the access takes 218 ps of the 833.

Clocking, reset and test
------------------------

There is one clock, ``clk``. The tree is built on LVT buffers with clock wire
on M5, and the SRAM clock pins are hung on the register tree after it is
built, so that they are balanced with the flops: each macro gets a buffer
beside its clock pins, fed from the tree level nearest the leaves at which the macro's
clock arrives within 15 ps of the mean arrival at the flops
(``flow/post_cts.tcl``). Clock gates are ICG cells
behind the ``dalea_clock_gate`` wrapper, with the test enable on ``scan_en``.
They gate the window buffers, source buffers, configuration tables,
register-file entries and idle pipeline stages.

``rst_n`` is synchronized for both assertion and release by two flops with no
asynchronous clear; the first stage feeds only the second. The port enable,
read from the second stage, falls first: every ready and ``res_valid`` fall
on a clock edge, and one edge later ``rst``, delayed by a third flop, resets
the control registers. Datapath flops have no reset. A clock gate whose registers
take a reset has the reset ORed into its enable, so gated tables reach their
defaults. In ``test_mode`` the synchronizer is bypassed and the pin drives the
reset directly.

Scan uses eight chains stitched by location and clock domain after global
placement, with
``scan_in[7:0]``, ``scan_out[7:0]``, ``scan_en`` and ``test_mode`` on the south
edge. Plain flops are mapped to DFFHQN and swapped for SDFH scan flops after the
floorplan. No chain ends on a synchronizer stage.

Port budgets
------------

Port delays count from the mean clock arrival at the registers. The minimum
input and output delay is 0 ps on every port.

========  ==============  ===================================================
port      budget          margin left inside the block
========  ==============  ===================================================
``ref_``  542 ps in/out   833 - 542 - 25 uncertainty - 30 port-register skew
                          - about 20 setup and 10 OCV = about 200 ps
``src_``  375 ps in/out   about 370 ps
``res_``  333 ps in/out   about 410 ps
========  ==============  ===================================================

On the west side only about 200 ps remain, and hold padding for the 0 ps
minimum delay must fit in them too. The ``ref_`` inputs are therefore
registered on entry. The ``ref_ready`` flop registers the ready condition
together with the value the port enable takes at the next edge, so the pin is
that flop and one AND gate, which only passes ``rst_n`` through in
``test_mode``. ``src_ready`` is built the same way. The capture and ready flops
are placed within about 10 um of the pins.

Floorplan
---------

Until RTL freeze the outline was derived from the synthesized netlist by
``flow/floorplan.py``. For commit ``6a40dbb`` the netlist has 88,521 standard cells. Their area with
every flop counted as its SDFH scan twin is 12,920 um2, and the seven macros add
2,147 um2 (4 x 16.72 x 21.60 and 3 x 8.36 x 28.00). At 54% utilization the core
needs 27,900 um2, which at 1.4:1 gives 198.72 x 140.40 um on the placement grid,
inside a die of 203.04 x 144.72 um. The outline is fixed only at RTL freeze,
so it follows the netlist until then.

At RTL freeze (commit ``7520371``) synthesis gives 89,667 cells, and the
generator gives the same outline: core 198.72 x 140.40 um (2.16 um margins)
in a die of 203.04 x 144.72 um (29,384 um2). That is the block's outline from
then on. The generator now takes the core size as a constant, so a later
netlist change cannot move it, and ``scripts/check_floorplan.py`` fails on any
other die or core.

Data flows from west to east through a middle band that holds no macro. The
macros sit flush with the core edges, with their pin edge facing the logic
that uses them. The fakeram pins are all on one vertical edge, so only R0 and
MY are used:

* ``u_ref_bank0`` in the north-west and ``u_ref_bank1`` in the south-west
  corner, MY, pins facing east
* ``u_hpass_bank0`` on the north and ``u_hpass_bank1`` on the south edge, about
  28 um east of the reference banks, R0, pins facing west. The horizontal
  filter and the window loader sit in the channel between each pair
* ``u_delay_mem`` on the south edge between the forward and inverse regions, R0
* ``u_level_mem`` and ``u_recon_mem`` on the east edge, north and south of the
  ``res_`` pins, R0, pins facing west

The ``ref_`` pins take the middle of the west edge between the two reference
banks. The ``src_`` pins sit on the north edge east of ``u_hpass_bank0``, above
the source buffers and configuration tables. ``clk``, ``rst_n`` and the test
pins are on the south edge, and the ``res_`` pins on the east edge between the
winner memories.

Intake and the interpolator fill the west half. The forward transform,
quantizer, register file and dequantizer form one cluster centred on the
core's centre line, with the register file in its middle and a lower placement
density there to give its read buses room. The cluster's fence is sized for 50%
density, against 62% for the rest of the core. At 45% the forward transform
did not fill it and left an empty region at its south-west corner (R13). The
inverse passes, reconstruction and rate and select lie east of it.

Power
-----

The grid has M1 and M2 rails, M5 and M6 straps at 5.4 um, M7 straps at
10.8 um, and M8 and M9 straps at 10.8 um, with the block's VDD and VSS pins on
M9. Signals use M1 to M7, so the straps on M8 and M9 take no routing and stand
at half their first pitch. Over each macro the M5 straps stand 1.08 um apart
and meet every one of its M4 supply bars several times; with the core's 5.4 um
mesh alone one VDD strap crossed each register file, and the first whole
sign-off run (R10) found the register files' current node 23 mV below their
pins. For IR analysis each SRAM draws 2 mW on top of its Liberty power (8.6 mW in all
for a register file on the R10 workload). With this grid the first whole run
of the frozen RTL (R13) read a static drop of 1.69% on VDD and 1.63% on VSS,
worst at the reconstruction register file, on the 77.5 mW workload.
