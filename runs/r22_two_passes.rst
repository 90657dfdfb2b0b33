R22: two passes of the global-route hook, the last at a wider slew margin
========================================================================

R21 left both open classes on a few register-file nets: data slew on five
nets of 15 to 39 loads (402.4 ps against 320 ps at SS) and clock slew on
one leaf (62.28 ps against 60 ps at TT, ``r21_fresh_route``). The trials
below read, on R21's own ``5_1_grt.odb``, what the global-route estimate
gives for those nets, and choose the changes for R22.

Trials
------

``make grt-layer-trial GRT_TRIAL_POST=1 POST_GRT_PASSES=1``
(``runs/scripts/grt_layer_trial.tcl``) with ``FLOW_WORK`` at R21's clean
clone: one more pass of the hook (``flow/post_grt.tcl``) on the state that
R21's stage left, a new route of every net, repair and incremental route, at
the margin given. Each trial ran at five or seven threads, side by side. The
last columns are the estimated worst load slew at the slow corner on four of
R21's five sign-off nets, with the route length where it matters.

=========================  =======  ====  ======  ======  =====  ===========================
trial                      buffers  data  setup   hold    clock  R21 nets, estimate after the
                           (nets)   pins  ps      ps      ps     pass (sign-off in R21)
=========================  =======  ====  ======  ======  =====  ===========================
margin 36% (as R21)        53 (36)  0     +17.1   +15.0   53.2   net8723 118.5 ps, 129 um
                                                                 (402.4, 219 um);
                                                                 net8587 163.6 ps, 170 um
                                                                 (337.4, 179 um);
                                                                 net21459 180.4 ps, 223 um
                                                                 (331.9, 226 um);
                                                                 net10934 155.2 ps (322.6)
margin 50%                 1,336    0     +15.9   +13.7   53.2   net8587 and net21459 split
                           (724)                                 (53.8 and 15.7 ps); the
                                                                 other three as at 36%
margin 55%                 1,909    31    -25.5   +13.5   65.2   its buffers, routed
                           (1,034)  (386.2)                      incrementally, detoured
fanout limit 12 or 16      n/a      n/a   n/a     n/a     n/a    stopped with signal 11 at
(``set_max_fanout``)                                             its first fanout count
=========================  =======  ====  ======  ======  =====  ===========================

Data pins are pins over the 320 ps limit at the slow corner in the
estimate; clock is the worst register clock pin there. Hold buffers: 86,
108 and 130.

Reading
-------

* Two of R21's nets kept about the length they had routed (net21459 223
  against 226 um, net8587 170 against 179 um), and the estimate read them
  at 180.4 and 163.6 ps where sign-off had read 331.9 and 337.4 ps: routed
  slew on these long multi-load nets is about twice the estimate, where
  R13 had read at most 1.56 times (``r13_data_slew``). The flow's 36%
  margin, a 204.8 ps target, leaves them.
* The other three took about half their R21 length on the new route
  (net8723 129 against 219 um): the second pass takes them out of the
  incremental detours.
* At 50% (a 160 ps target) the pass split both long nets and kept slack;
  at 55% it inserted so many buffers that their incremental routes
  detoured and cost 42 ps of setup.
* R21's worst clock leaf read at most 53.2 ps at the slow corner in every
  estimate and 68.5 ps at SS at sign-off: the estimate does not find it,
  so a clock repair chosen at global route (larger leaf drivers over 45 ps,
  tried once: five leaves, none of them this one) was dropped. On R21's
  routed database its BUFx12 driver took the leaf from 68.5 to 65.8 ps in
  SLVT, 64.1 ps as a BUFx16f and 61.3 ps as a BUFx24 in SLVT.

Changes
-------

* ``flow/post_grt.tcl`` runs its new route and repair in
  ``POST_GRT_PASSES`` passes, each on the state the one before it left;
  the first repairs at the flow's 36% and the later ones at
  ``POST_GRT_SLEW_MARGIN`` = 50%, so that the second pass is the 50% trial
  above. R22 ran it with two passes; R23 with three (below). Each report
  now also gives register clock pins over 60 ps at the slow corner.
* The ECO stage (``flow/eco_edits.tcl``) swaps to its SLVT twin the driver
  of each leaf clock net with a register clock pin over
  ``ECO_CLOCK_LEAF_PS`` = 55 ps at the slow corner, and the driver of each
  net with a pin over the Liberty slew limit, where the worst load slew
  falls and no slack falls below zero. It runs even where timing is met.
  On a copy of R21's routed database it made six swaps: the clock leaf
  68.5 to 65.8 ps, and the five data nets 402.4 to 390.5, 379.0 to 378.4,
  337.4 to 326.1, 335.4 to 334.7 and 322.6 to 314.4 ps at SS, slack
  unchanged. These are small: the slews are the wire's.

R22, stopped in detailed route
------------------------------

R22 is ``make signoff SIGNOFF_ARGS=--record NUM_CORES=14`` in a clean
clone of ``d0dbcbe`` (two passes), started at 13:35. Its ``3_place.odb``
has the checksum of R21's, and the hook's reports up to the second pass's
new route equal R21's and the trial's:

============================  ==========  ======  ======  ===========
hook report (estimate)        data pins   setup   hold    clock worst
                              over limit  ps      ps      ps at SS
============================  ==========  ======  ======  ===========
before                        73          +18.2   +8.4    74.0 (4 over
                                                          60 ps)
pass 1, new route             51          +17.9   +4.0    56.8
pass 1, after repair at 36%   27          +17.9   +10.4   56.8
pass 2, new route             13          +17.1   +7.0    53.2
pass 2, after repair at 50%   39          +1.0    -0.7    67.9 (1 over)
============================  ==========  ======  ======  ===========

The second pass's repair was the trial's (1,338 buffers in 725 nets, 107
hold buffers, against 1,336, 724 and 108), but its incremental route
detoured them, as the 55% trial's had: 39 pins over the limit where the
trial read none. A route of this many new nets one by one, each round the
others, is not repeatable enough to end the stage on. R22 was stopped
seven minutes into detailed route, since its estimate already missed
hold and both slew classes, and it gave no sign-off figure.

The change for R23 (``POST_GRT_PASSES`` = 3): a third pass routes every
net again with the second pass's buffers in place and repairs what that
route shows, at 50% as well.

R23: three passes
-----------------

R23 is ``make signoff SIGNOFF_ARGS=--record NUM_CORES=14`` in a clean
clone of ``1101d7b``, started at 14:47. Up to the second pass's repair its
hook reports equal R22's; the third pass:

============================  ==========  ======  ======  ===========
hook report (estimate)        data pins   setup   hold    clock worst
                              over limit  ps      ps      ps at SS
============================  ==========  ======  ======  ===========
pass 2, after repair at 50%   39          +1.0    -0.7    67.9 (1 over
                                                          60 ps)
pass 3, new route             6           +13.0   +7.2    65.2 (1 over)
pass 3, after repair at 50%   0           +13.0   +15.0   65.2 (1 over)
============================  ==========  ======  ======  ===========

The third pass's repair was small (139 buffers in 89 nets, 57 hold
buffers) and its incremental route left no pin over the limit. One
register clock pin stayed over 60 ps at the slow corner in the estimate
from the second pass on; the ECO's leaf swap is the only clock measure
after it.

R23 ran from 14:47 to about 18:00; its detailed route started at about 16:10 and ended
with 0 violations (38,922 after the first pass, 10,280 after the second;
R21 38,723 and 9,593). Overflow at global route was 0.

ECO stage on R23's routed database (extracted, slow and fast corners)::

  ECO before slow  max worst    -26.1 ps  total     -250.6 ps
  ECO setup round 1: 24 endpoints under 5 ps, 8 cells changed, worst 6.9 ps
  ECO clock: 4 leaf drivers with a register clock pin over 55 ps
  ECO slew: 0 pins over the slew limit, 0 drivers
  ECO clock: ...g_tile[4].g_row[1].g_column[3].entry_clk_3 BUFx12_ASAP7_75t_L
    -> BUFx12_ASAP7_75t_SL, worst load slew 78.0 to 74.8 ps at the slow corner
  ECO after  slow  max worst      6.9 ps,  fast  min worst     10.1 ps
  ECO: 12 Vt swaps applied to the routed database

The other three leaves went from 64.0 to 61.2, 57.3 to 54.7 and 56.0 to
53.1 ps. No data pin was over the limit at the extraction.

Sign-off
--------

In the run, sign-off failed ``electrical`` only on its pending row, since
no data-slew pin failed any more::

  FAIL  electrical   19 of 20 items passed, 418 s
        fail pending/*: nothing fails under the pending row dalea_ifs:electrical: remove the row
  OPEN  clocks       12 of 15 items passed, 732 s
        fail slew/func/TT: 69.414 ps (at most 60), u_regfile/g_tile[4].g_row[1].g_column[3].value[7]$_DFF_P_/CLK; 1 of 13843 pins over
  SIGNOFF FAIL dalea_ifs (not signed off): 25 passed; failed: electrical; open: clocks

so ``make signoff`` failed (its recipe's status 1, make's exit 2) after
the own checks, all of which passed, and every bad case failed as it
should (21 of them); the run took 190 minutes. The data-slew row was removed from
``signoff/pending`` and the clock row brought up to R23, the new
``signoff/pending`` copied into R23's clone, and ``signoff run
signoff/dalea_ifs.toml --out <clone>/signoff2 --record`` run again on
R23's own build (same databases and views). Its verdict::

  PASS  electrical   19 of 19 items passed, 443 s
  OPEN  clocks       12 of 15 items passed, 811 s
  SIGNOFF OPEN dalea_ifs (not signed off): 26 passed; open: clocks

``runs/signoff.csv`` is that second run's ``--record`` output.

=====================  ==================  ==================
class                  R21                 R23
=====================  ==================  ==================
setup at SS            +6.02 ps            +6.86 ps
setup at TT, FF        +102.0, +141.3 ps   +100.5, +140.0 ps
hold at SS, TT, FF     +28.4, +13.4,       +32.7, +19.2,
                       +6.5 ps             +10.1 ps
port skew at SS        31.9 ps             30.4 ps
clock slew at TT       62.28 ps, 2 pins    69.41 ps, 1 pin
data slew              402.4 ps at SS,     pass, no pin over
                       50 pins
routing, DRC, LVS      pass                pass
power at TT            80.93 mW            81.13 mW
static IR drop         1.69%               1.69%
cell area              14,549 um2          14,859 um2
routed wire            689,419 um          691,728 um
=====================  ==================  ==================

Own checks
----------

========================================  ====================================
check                                     R23
========================================  ====================================
SLVT share                                16.0% of 103,025 cells
hold buffers                              3.84% of cell area (7,834)
utilization after routing                 61.3%
macro clock pins against the flop mean    -18.6 ps worst
register-file reads, worst setup at SS    R3 +79.3 ps; writes +6.9 ps
register-file hold at FF                  R1 +12.9 ps; writes +22.8 ps
scan shift                                13,843 flops in 8 chains
views against the routed block            2.89 ps at SS, 1.48 ps at FF
========================================  ====================================

The clock leaf
--------------

``make clock-slew CLOCK_SLEW_PS=55`` (``runs/scripts/clock_slew.tcl``) on
R23's ``6_final.odb`` (two threads): three register clock pins over 55 ps at
the slow corner on two leaves, both BUFx12 in SLVT after the ECO: one of
four flops over 15.2 x 29.4 um at 61.2 ps, and
``clknet_0_u_regfile/g_tile[4].g_row[1].g_column[3].entry_clk_3``, two flops
at (128, 60) and (150, 78) um, whose route is 131.6 um for a 40 um
half-perimeter: 1.9 um on M2, 4.5 on M3, 3.8 on M4, 25.8 on M5, 53.8 on M6
and 41.9 on M7, with 26.4 fF of wire. The near flop reads 39.6 ps and the
far one 74.8 ps. R21's worst leaf was the same kind (four flops, 99.3 um
routed, 76 um on M6 and M7). The global-route estimate reads these leaves
under 60 ps at the slow corner, so the stage's repair cannot see them; a
detour of a short clock leaf over the upper layers in detailed routing is
what is left of this class.
