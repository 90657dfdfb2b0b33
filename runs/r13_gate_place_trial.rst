R13g entry clock gates placed before the tree
=============================================

Each of the 128 register-file entries has 16 flops behind its own
ICGx1. After placement the gates sit 32.6 um (median) and up to 55.0 um
from the centroid of their flops.
``flow/gate_place.tcl``, sourced at the start of ``flow/pre_cts.tcl``,
moves every gate in ``u_regfile`` that clocks registers to that centroid
and places an enable register that drives nothing but the gate beside it,
then runs detailed placement. The current RTL drives every ``ENA`` from an
OR3x1, so no enable register moves yet.

R13g takes R13's ``3_place.odb`` (placement of ``84db198``) through the
tree and global route with the flow of ``e59f370``, which also splits wide
clock leaves in one round (``CLOCK_SPLIT_ROUNDS`` = 1). ORFS ``do-cts``
and ``do-5_1_grt`` ran at four threads, 13.5 min for the tree and 29 min
for global route with the measurement. The comments of
``flow/gate_place.tcl`` were edited after the run, and its code was not
changed.

How the leaves were measured
----------------------------

A scratch script, not committed, walks the subtree under each entry gate
and reads for every clock net the half-perimeter of its pins, the global
router's wire length and the slew at its loads with global-route
parasitics. The slow-corner figures come from the flow's own OpenROAD
run, and the TT figures from a second OpenROAD run that reads the written
SPEF with the TT Liberty of the same cells. For R13g the script ran as
``POST_GLOBAL_ROUTE_TCL`` (set on the command line only), after repair.
Guides read back from a file carry no parasitics, so R13's ``5_1_grt.odb``
was routed globally once more, without repair. R13g was measured that way
as well, to compare like with like.

Gate placement
--------------

* 132 gates moved (the 128 entries and the four gates
  ``u_regfile/u_gate_r0`` to ``r3``). Detailed placement then moved no
  cell more than 1.2 um.
* The tree builder moves each gate to the middle of its sinks as well. In
  R13's own ``4_cts.odb``, built without this step, the entry gates are
  2.5 um (median) and at most 7.3 um from their flop centroid, against
  32.6 um in ``3_place.odb``, and R13g ends at 2.5 and 7.4 um. The step
  therefore changes the tree very little. What it adds is the enable
  register, which the tree builder does not move.
* Each entry gate drives one BUFx12 beside it (the entry root), which
  drives the leaf buffers. The leaves are the tree builder's clusters of 8
  or 9 flops, and the gate position does not change them.

The split after the tree still triggers. It took 292 leaves (252 of them
entry leaves), against 294 on R13's tree in R13c.

Entry leaves at global route
----------------------------

==========================================  ==============  ==============  ==============
entry subtrees                              R13, again      R13g, flow      R13g, again
==========================================  ==============  ==============  ==============
leaf nets                                   256             508             508
flops per leaf (median)                     8               4               4
leaf half-perimeter, median / max (um)      57.9 / 76.2     33.4 / 72.6     33.4 / 72.6
leaf wire, median / max (um)                112.3 / 189.2   47.9 / 137.4    47.3 / 164.7
leaf wire over half-perimeter (sum)         1.96            1.46            1.47
root net half-perimeter, median (um)        27.2            69.6            69.6
root net wire, median / max (um)            33.6 / 87.8     121.4 / 255.9   136.8 / 246.8
leaf buffer input slew, worst SS / TT (ps)  33.7 / 27.3     233.5 / 226.2   183.6 / 176.4
register clock pin slew, worst SS (ps)      111.8           77.4            81.6
register clock pin slew, worst TT (ps)      105.0           70.9            74.7
register clock pins over 60 ps at TT        140             2               2
==========================================  ==============  ==============  ==============

"Flow" is the routed state inside the R13g global-route step after repair.
"Again" is the written database routed globally once more. Every register clock
pin over 60 ps is an entry flop. R13 read 111.75 ps at TT on 273 entry
clock pins at sign-off, after detailed routing and extraction, so this
global-route estimate reads low by about 7 ps on the worst pin.

The split halves the leaves, and their wire falls from twice to 1.5 times
their half-perimeter. The two pins still over 60 ps at TT hang on
``clknet_split_200``, whose four flops span 72.6 um of half-perimeter
(137 um of wire) because the cut was made along one axis only. The long
wire now sits one level up. Each entry root BUFx12 drives four leaf buffers
spread over the whole entry, through 121 um of wire on the median net, and
the slew at the leaf buffer inputs reaches 226 ps at TT.

Timing at global route
----------------------

The tree and global-route rows are the repair's own closing figures
(10 ps hold margin). The final row is ORFS's metric after power recovery.

==========================================  =================  =================
                                            R13                R13g
==========================================  =================  =================
hold endpoints before repair, tree          1,527              1,634
hold buffers, tree                          2,798              3,278
setup / hold after repair, tree (ps)        +0.0 / +10.0       +0.1 / +9.9
setup / hold endpoints before repair, GRT   312 / 461          347 / 576
worst hold before repair, GRT (ps)          -18.2              -67.5
setup / hold after repair, GRT (ps)         +0.020 / +10.007   +0.047 / +10.003
hold buffers, GRT                           499                899
setup / hold, GRT final metric (ps)         +0.020 / +6.4      -1.3 / +7.9
overflow, GRT                               0                  0
design area, GRT (um2)                      15,868.3           16,016.1
==========================================  =================  =================

Timing meets at global route after repair, as it did in R13c. The cost is
in hold: the worst hold path before repair ends in entry
``g_tile[6].g_row[2].g_column[1]``, whose root net reads the worst leaf
buffer input slew, and repair needs 400 more hold buffers than in R13.
When the same databases were routed globally once more, without repair,
R13 read -36.9 ps setup at SS and -25.7 ps hold at FF, and R13g read
-70.8 ps and -44.5 ps. R13g's margins therefore depend more on how the
router happens to route the entry root nets.

Spread of an entry
------------------

The 16 flops of an entry span 56.0 x 33.5 um (median), up to
71.2 x 43.5 um, which is 89.4 um of half-perimeter (median) and up to
107.4 um. Each bit sits by its own read multiplexer and write data, so the
flops of one entry are interleaved with those of the others. One gate
position cannot give short leaves over such a box, and the tree's own
clusters of eight flops already span 58 um. A gate per half-entry (an RTL
change, not made) would only repeat these clusters. The split's leaves of four
flops are what bring all but two pins under 60 ps at TT.

Recommendation
--------------

* We keep the one-round split. Gate placement does not shorten the
  leaves, and without the split R13 reads 105 ps at TT at global route.
* The split's parent net needs its own buffering: one buffer per half of
  the entry under the root, instead of hanging the copy on the root net.
  This should bring the leaf buffer input slew and the hold cost back
  towards R13's. It was not tried.
* A split cut on both axes, or a second cut for a leaf of four flops over
  more than about 60 um, should take the last two pins under 60 ps (not
  tried).
* We keep ``flow/gate_place.tcl`` for the enable register that the RTL is
  about to add. Placed beside its gate, the enable register should shorten
  the ``ENA`` paths, which are R13's sign-off setup misses.

Not checked
-----------

* No detailed route or extraction was made. The slews above are
  global-route estimates, which read about 7 ps under R13's sign-off figure
  on the worst pin.
* The FF corner and the shift and capture modes were not timed. Sign-off
  was not run.
* The enable-register branch was tried on a copy of ``3_place.odb`` with an
  added register (DFFHQNx1) driving one entry gate's ``ENA`` from 80 um
  away. The register moved to 0.97 um from its gate. With a second gate on
  the same net, the register stayed within 0.3 um of its place. This is
  not yet tried on the new RTL.
* The extra scan hop that a moved enable register adds to its chain was
  not measured.
