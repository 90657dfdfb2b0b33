R17: register file spread over its fence, and a last design repair at global route
===================================================================================

R16 missed sign-off on setup by 6.2 ps at SS on one register-file write
path and on data slew at 263 pins (540.2 ps at SS against the 320 ps
Liberty limit). This record names the nets behind both, the cause found in
R16's databases, the changes made for R17, and R17's figures.

R16's data-slew nets
--------------------

``runs/scripts/data_slew_nets.tcl`` was run through the ORFS ``run`` target
with four threads on R16's databases, as in ``r13_data_slew``: on
``6_final.odb`` of the corrected-ECO rerun R16e with its sign-off
``parasitics/SS.spef``, and on ``5_1_grt.odb`` with ``route.guide`` and
``estimate_parasitics -global_routing``, the estimate that the global-route
stage ends with. The pins are those of R16's sign-off
``timing/func/SS/max_slew.rpt``.

The 263 pins are on 29 nets. "Route" and "global" are each net's routed
and global-route wire length over the half-perimeter of its pins; "stage
estimate" is the worst slew of the class at the end of the global-route
stage.

=====================================  ====  ====  ========  ========  =======  =======
class                                  nets  pins  SS ps     stage     route    global
                                                             estimate  / HPWL   / HPWL
=====================================  ====  ====  ========  ========  =======  =======
write-enable decode (row/column hit)   8     106   536.0     467.1     1.8-3.3  2.3-3.8
read select                            4     70    472.2     386.8     2.1-2.7  2.4-3.1
scan enable to entry gate copies       3     32    376.2     266.1     2.2-2.5  2.6-2.9
register QN to next scan input         7     19    540.2     528.9     3.5-6.6  4.4-8.4
entry write enable to gate copies      5     19    490.8     425.1     2.3-3.4  2.8-3.8
write data                             2     17    342.0     336.8     2.9-3.6  3.7-4.5
=====================================  ====  ====  ========  ========  =======  =======

The worst nets::

  net                   driver        fanout  HPWL   global  routed  SS slew
  u_regfile/_02724_     SDFHx1 QN     2       31.9   234.8   187.9   540.2 ps
  u_regfile/net8584     BUFx5         16      76.5   287.3   217.0   536.0 ps
  u_regfile/_03186_     SDFHx1 QN     2       32.1   209.8   179.5   521.2 ps
  u_regfile/_09983_     AND2x4        17      106.0  383.0   348.4   520.5 ps
  u_regfile/_02691_     SDFHx1 QN     2       26.3   214.3   165.5   490.3 ps

(lengths in um). ``u_regfile/net8584`` is the W1 row-hit decode net of
R16's one setup miss: its AO222 stage took 311.9 ps of the path, nearly
all of it this net's wire.

Cause
-----

* The slews are set by the wire, not by the driver: the same pins read
  536.0 ps at SS, 525.4 ps at TT and 528.8 ps at FF, and an SDFHx1 with two
  loads 32 um apart drove 34.2 fF of wire (188 um) and 1.2 fF of pins.
* The global router already took these nets the long way round: a
  two-load scan hop of 32 um half-perimeter got 235 um of global route.
  Detailed route followed the guides (188 um).
* 145 of the 263 pins were already over 320 ps at the stage's own last
  estimate. The stage's design repair ran on the first global route and
  reported none left; the incremental routes after the timing repair then
  took nets round congested tiles, and nothing repaired slew after them.
  The other 118 pins were under the limit at the estimate and over it when
  extracted.
* The congestion is the register file's own density. R16's layout
  picture shows the register file packed into about two thirds of the
  centre cluster's fence, with empty ground to its west and south. The
  placer's log gives the fence 55.1% utilization and a target density of
  0.62, which its timing-driven mode raised to 0.647: the register file
  filled its part of the fence to that density and left the rest to
  fillers. Its AND-OR read trees and write decode then had less room than
  its pins need.

Changes
-------

* ``PLACE_DENSITY`` 0.62 to 0.57, just above the fence's utilization
  (55.1%) and the rest of the core's (52.6%), so that the register file
  spreads over its fence. The timing-driven mode then raised the target to
  0.597.
* ``flow/post_grt.tcl`` (``POST_GRT_REPAIR = 1``): after the stage's last
  incremental route, design repair runs once more on that route's
  parasitics and the changed nets are routed again. Tried on R16's
  ``5_1_grt.odb`` after a fresh global route (four threads, R16's settings):
  55 pins over 320 ps before, 96 nets found under the margin, 145 buffers
  in 84 nets and 24 cells resized, 17 pins over after, all scan-enable
  inputs of entry gate copies (SE).
* ``SETUP_SLACK_MARGIN`` 25 to 40 ps: R16's global route ended at
  +22.2 ps and sign-off read -6.2 ps, 28.4 ps lower, on a path whose last
  stage is one of these nets.
* ``GATE_SPLIT_SPAN_UM = 45``: a group of entry registers that spans more
  than 45 um half-perimeter after the four-way split is bisected again.
  R16's groups spanned 36.9 um median and 66.7 um at most, and all 28 of
  its register clock pins over 60 ps at TT were behind the widest.

Runs
----

R17 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of
``49b33e8`` at eight threads, fast-forwarded to ``6b60de5`` (the post-route
repair, which nothing before global route reads) before its global route.
R17b is the same at density 0.62: a clean clone of ``00fda9d``, six
threads, fast-forwarded to ``463b70e`` (the flow of ``4990ecf`` but for
comments) before its global route. Figures are the flow's own: the
placement and tree logs, the global-route stage's repair lines and its last
report, and the post-route repair's before-and-after line.

=============================================  ==========  ==========  ==========
figure                                         R16         R17 (0.57)  R17b (0.62)
=============================================  ==========  ==========  ==========
entry gate copies                              512         529         519
entry group half-perimeter, median / max um    36.9 / 66.7 28.5 / 45.0 28.9 / 44.8
hold buffers inserted after the tree           3,175       7,007       6,929
slew violations repaired at global route       n/a         448         548
hold buffers inserted at global route          n/a         621         578
setup at the stage's last report, SS ps        +22.2       -31.6       +18.2
pins over the slew limit, post-route repair    55 (trial)  6 to 0      73 to 84
  before / after
global-route wire length um                    n/a         892,532     868,358
=============================================  ==========  ==========  ==========

* The lower density did what it was meant to do for slew: the register
  file spread, and the last repair left no pin over the limit at its own
  estimate. It cost setup: the stage's timing repair ended at -26.3 ps on
  ``u_forward/digit_product[2][15]``, a forward-transform path whose cells
  the spread placed further apart, and its last report read -31.6 ps, with
  24,000 um more wire.
* At 0.62 setup kept R16's margin (+18.2 ps), but the post-route repair
  did not bring the slew pins down: 73 were over the limit before it and
  84 after. It inserts buffers on the nets it finds and routes them again,
  and in the packed register file those new routes took other nets round
  congested tiles. R16's database had given 55 to 17 in the trial.
* The span bound held every group under 45 um, against 66.7 um in R16.
* Hold buffers after the tree doubled in both runs. In R17 the repair
  spent about 4,000 iterations on one endpoint, the write-data input of
  ``u_level_mem`` at -37.7 ps, before it moved on. The cause is not found;
  the share of cell area is judged at sign-off (limit 8%).

R17's detailed route was killed by the kernel for memory beside R17b's.
Density 0.62 was kept (``4990ecf``), since a setup miss of 31.6 ps at global
route is more than the ECO's Vt swaps have recovered (R16: 28.4 ps lower at
sign-off than at global route). R17b's detailed route reached its twelfth
pass with two violations; the machine it ran on was then shut down and its
results were lost. The flow of ``4990ecf`` is taken to sign-off from a
clean clone in R18 (``r18_closing``).
