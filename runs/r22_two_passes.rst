R22: two passes of the global-route hook, the last at a wider slew margin
========================================================================

R21 left both open classes on a few register-file nets: data slew on five
nets of 15 to 39 loads (402.4 ps against 320 ps at SS) and clock slew on
one leaf (62.28 ps against 60 ps at TT, ``r21_fresh_route``). The trials
below read, on R21's own ``5_1_grt.odb``, what the global-route estimate
gives for those nets, and choose the changes for R22.

Trials
------

``make grt-layer-trial GRT_TRIAL_POST=1 POST_GRT_PASSES=1`` with
``FLOW_WORK`` at R21's clean clone: one more pass of the hook
(``flow/post_grt.tcl``) on the state that R21's stage left, a new route of
every net, repair and incremental route, at the margin given. Each trial
ran at five or seven threads, side by side. The last columns are the
estimated worst load slew at the slow corner on four of R21's five
sign-off nets, with the route length where it matters.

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
