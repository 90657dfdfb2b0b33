R21: clock layers and a new route at the end of the global-route stage
=======================================================================

Both open classes of R19 and R20 sit on register-file nets whose routes
run 2 to 5 times their half-perimeter (``r19_closing``, ``r20_slew_eco``).
The records so far took the detours for the register file's placement
density. This record reads the global-route stage itself: the trials below
route R20's ``5_1_grt.odb`` again, and show that the detours come from the
stage's incremental routes and from clock nets routed on M2 and M3, not
from a lack of room.

Trials
------

``make grt-layer-trial`` (``runs/scripts/grt_layer_trial.tcl``) on the
``5_1_grt.odb`` of R20's clean clone, whose stages up to global route gave
R19's figures. Each trial loads the stage's database, applies the stage's
own rules (``flow/route_rules.tcl``), routes and estimates the parasitics
from that route, and reads register clock pins over 60 ps at the slow
corner (sign-off's limit is 60 ps at TT, which reads lower), pins over the
Liberty slew limit, worst setup at the slow and hold at the fast corner,
and the global-route length of seven of R19's data-slew nets. The trials
ran at four, seven or eight threads side by side and are not repeats of a
stage; a figure is each trial's own.

=====================================  ==========  ===========  ======  ======  =========
trial                                  clock pins  data pins    setup   hold    net10406
                                       > 60 ps     over limit   ps      ps      um
=====================================  ==========  ===========  ======  ======  =========
stage's own last report (R20 log)      n/a         84           +13.4   +8.4    320 (R19
                                                                                routed)
new route, clocks on M2-M7             2 (102.6)   20 (397.5)   +17.4   -5.0    155.0
new route, clocks on M4-M7             0 (55.7)    23 (393.5)   +18.8   +4.1    152.8
the same with ``-resistance_aware``    0 (51.2)    26 (403.6)   +7.0    +3.7    153.3
M4-M7, new route, repair, new route    2 (75.4)    52 (430.4)   +20.2   -1.6    154.5
the same without hold repair           1 (65.5)    7 (449.5)    +18.6   +3.4    155.6
M4-M7, new route, repair, incremental  0 (55.7)    0            +18.8   +6.9    152.8
=====================================  ==========  ===========  ======  ======  =========

The worst slew of each class is in brackets, in ps. ``net10406`` is
``u_regfile/net10406``, an ``r1_select[12]`` branch of 77 um
half-perimeter and the worst data-slew net of R19 (660.6 ps at sign-off).
The other six named nets behaved the same way: 119 to 205 um in the last
trial, against 229 to 309 um routed in R19 (``r19_closing``).

Reading the stage's own guides back (``GRT_TRIAL_GUIDES=1``) gave an
estimate that does not match the stage's own last report (0 pins over the
limit and hold -54.0 ps, against 84 pins and +8.4 ps), so its figures are
left out of the table; the guide length it reported for ``net10406``,
428 um, counts guide boxes and overstates the route.

Reading
-------

* The detours come from the incremental routes. A route of every net at
  once gave the read-select and decode nets about half the wire that the
  stage's guides and detailed route gave them, on the same placement. The
  stage's repairs after its first route (754 buffers for slew, 578 for hold
  and the post-route repair's 76) are each routed incrementally with all
  other nets held, so they go round congested tiles, and the nets they split
  come out longer than they went in.
* Clock nets on M2 and M3 were the other half. The tree is built and
  repaired with the M5 clock wire estimate (``set_wire_rc -clock -layer
  M5``, ``flow/post_cts.tcl``), but global route put clock wire on M2 and
  M3 as well, which have 1.9 to 2.4 times M5's resistance in the platform's
  layer figures. Held to M4-M7, no register clock pin read over 60 ps at the
  slow corner, and hold at the fast corner rose by 9.1 ps.
* ``-resistance_aware`` took 11.8 ps of setup and changed neither slew
  class.
* A second route from scratch after the repair moved every route again and
  gave back more pins over the limit than the repair had taken (52). The
  repair's own nets routed incrementally on top of one new route left none
  at the estimate.

Changes
-------

* ``flow/route_rules.tcl``: clock nets are routed on ``CLOCK_MIN_LAYER``
  (M4) to M7.
* ``flow/post_grt.tcl``: at the end of the global-route stage the whole
  design is routed again from scratch, slew and hold are repaired on that
  route (``repair_design`` at the flow's slew margin, ``repair_timing
  -hold`` at its hold margin), and the repaired nets are routed
  incrementally (``POST_GRT_HOLD = 1``, ``POST_GRT_FINAL_ROUTE =
  incremental``; ``fresh`` routes everything once more).

What the estimate shows is not what sign-off reads: in R13 the routed slew
of these nets was up to 1.56 times the global-route estimate
(``r13_data_slew``), and the repair aims 36% under the limit. The full run
of this flow is R21, recorded below.

The full run
------------

R21 is ``make signoff SIGNOFF_ARGS=--record NUM_CORES=14`` in a clean
clone of ``d72e0ec``, every stage from synthesis to sign-off, the views,
the own checks and all their bad cases. It ran from 07:22 to 10:03, 2 h 41
min, and the target exited 0. Its ``3_place.odb`` has the checksum of
R20's, so the flow up to the global-route stage's hook gave R19's and R20's
figures.

==================  =======  =====================================================
stage               minutes  figures
==================  =======  =====================================================
synthesis to place  20       90,579 cells, placement as R19 and R20
clock tree          11       6,929 hold buffers, as in R19
global route        25       stage's own repair as R19 (754 slew buffers, 578 hold
                             buffers); then the new hook: "before" 73 pins over
                             the slew limit, setup +18.2 ps, hold +8.4 ps;
                             "rerouted" 51 pins, +17.9, +4.0; repair 129 buffers
                             in 80 nets, 22 resized, 150 hold buffers; "after"
                             27 pins, +17.9, +10.4
detailed route      44       0 violations (38,723 after the first pass, 9,593
                             after the second; R19 40,923 and 10,688), peak
                             36.0 GB
ECO (Vt swaps)      3        extracted setup at SS -18.0 ps before, +6.0 ps after
                             7 swaps; hold at FF +6.5 ps
fill to own checks  58       SIGNOFF OPEN: 25 passed, clocks and electrical open;
                             every own check and view check passes, every bad
                             case fails as it should
==================  =======  =====================================================

The stage's hook ran on the stage's own state, where the trials ran on the
state after R20's older hook (76 more buffers): the new route read 51 pins
over the limit here against 23 in the trial, and 27 were left after the
repair against none. Those 27 are the first sign that a repair routed
incrementally still detours.

Sign-off
--------

The tool's lines for the open classes::

  OPEN  electrical   10 of 19 items passed
        fail slew/func/SS: 50 pins over; worst u_regfile/_23676_/B1 0.4024 ns (at most 0.32)
        fail slew/func/TT: 33 pins over; worst u_regfile/_23676_/B1 0.3814 ns (at most 0.32)
        fail slew/func/FF: 37 pins over; worst u_regfile/g_tile[2].g_row[0].g_column[1].u_gate/u_cell/SE 0.379 ns (at most 0.32)
  OPEN  clocks       12 of 15 items passed
        fail slew/func/TT: 62.28 ps (at most 60), u_regfile/g_tile[4].g_row[3].g_column[1].value[6]$_DFF_P_/CLK; 2 of 13843 pins over
  SIGNOFF OPEN dalea_ifs (not signed off): 25 passed; open: clocks, electrical

=====================  ==================  ==================
class                  R19                 R21
=====================  ==================  ==================
setup at SS            +3.90 ps            +6.02 ps
setup at TT, FF        +103.3, +140.8 ps   +102.0, +141.3 ps
hold at SS, TT, FF     +31.7, +18.1,       +28.4, +13.4,
                       +9.0 ps             +6.5 ps
port skew at SS        32.3 ps             31.9 ps
clock slew at TT       81.08 ps, 5 pins    62.28 ps, 2 pins
data slew at SS        660.6 ps, 106 pins  402.4 ps, 50 pins
routing, DRC, LVS      pass                pass
power at TT            80.96 mW            80.93 mW
static IR drop         1.69%               1.69%
cell area              14,529 um2          14,549 um2
routed wire            693,423 um          689,419 um
=====================  ==================  ==================

Own checks
----------

========================================  ====================================
check                                     R21
========================================  ====================================
SLVT share                                16.2% of 101,384 cells
hold buffers                              3.84% of cell area (7,670)
utilization after routing                 60.2%
macro clock pins against the flop mean    -19.3 ps worst
register-file reads, worst setup at SS    R2 +87.0 ps (R19: +16.0); writes
                                          +6.0 ps
register-file hold at FF                  R1 +14.5 ps; writes +12.6 ps
scan shift                                13,843 flops in 8 chains
views against the routed block            2.99 ps at SS, 1.46 ps at FF
chip grid                                 pass, and its three bad cases fail
========================================  ====================================

The register-file reads gained 71 ps at R2, since their select nets are
no longer detoured.

Data-slew nets
--------------

``runs/scripts/data_slew_nets.tcl`` on R21's ``6_final.odb`` with sign-off's
``SS.spef`` and the pins of its ``timing/func/SS/max_slew.rpt`` (four
threads, in the clean clone) read back the 50 pins with sign-off's worst
figure and put them on five nets, where R19 had thirteen:

===========================  ====  ======  ===========  ======  =====  =====  =========================
net                          pins  SS ps   driver       fanout  route  HPWL   source
===========================  ====  ======  ===========  ======  =====  =====  =========================
``u_regfile/net8723``        15    402.4   BUFx5        15      219    88     W1 row decode (AND4)
``net12693``                 15    369.8   BUFx16f      39      186    65     ``scan_en`` to entry gates
``u_regfile/net8587``        13    337.4   BUFx5        23      179    84     write decode (AND2)
``net21459``                 3     331.9   BUFx24       37      226    92     ``scan_en``
``net10934``                 4     322.6   BUFx6f       24      161    63     ``r3_select[2]``
===========================  ====  ======  ===========  ======  =====  =====  =========================

Route and HPWL in um. The routes are 2.0 to 2.9 times the half-perimeter,
against 2 to 5 times in R19, and the slew is still the wire's (the BUFx5 of
``net8723`` gives 139.7 ps at its pin). Four of the five are repair buffers
that drive 15 to 39 loads spread over 63 to 92 um, two of them the scan
enable's branches to the entry clock gates' SE pins. What is left is the
fanout of these nets over the register file's width as well as detours.

Figures in this record come from R21's logs and ``report.json`` in the
clean clone; none of its databases were kept in the repository.

Trial after R21
---------------

``make grt-layer-trial GRT_TRIAL_POST=1 GRT_TRIAL_ROUNDS=2`` on R21's own
``5_1_grt.odb`` (eight threads): the hook once more on the state it had
left, then two more rounds of its repair and incremental route. The new
route read 13 pins over the slew limit (51 on the stage's state before the
hook in R21), the repair (53 buffers in 36 nets, 86 hold buffers) left 0 at
the estimate with setup +17.1 ps and hold +15.0 ps, and the two more
rounds found 2 and 1 nets and changed nothing in the figures. No register
clock pin read over 60 ps at the slow corner (worst 53.2 ps). The five
nets that sign-off read over the limit took 129 to 223 um on this route
(219, 186, 179, 226 and 161 um routed in R21). So the hook run twice, a
new route on the once-repaired state, is the next attempt at global
route; it has not been through detailed route or sign-off.

Settings removed from the flow
------------------------------

The hook kept the choices of this record through R24, and the switches
were taken out of the flow after it: ``POST_GRT_REPAIR`` (1),
``POST_GRT_HOLD`` (1) and ``POST_GRT_FINAL_ROUTE`` (``incremental``), with
the branches that ``0`` and ``fresh`` selected in ``flow/post_grt.tcl``.
``make grt-layer-trial`` went with them, and its script is kept as
``runs/scripts/grt_layer_trial.tcl``. Commit ``a0cb1a8`` still has them.
