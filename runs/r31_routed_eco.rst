R31: buffer edits routed in the ECO stage
=========================================

R30 (``runs/r30_queue_names.rst``, a clean clone of ``cba888b``) ended its
detailed route with 0 violations, and its ECO stage, which then made Vt
swaps alone, left setup at -11.6 ps at SS in the register file's write path
and 12 test-enable pins of register-file entry gates over the 320 ps slew
limit. The global-route estimate had read both far too well. R31 and R31b
take R30's routed database through a new ECO stage that also adds buffers
and routes the nets they change, and then through the rest of ``make
signoff``.

Why the estimate missed
-----------------------

``runs/scripts/estimate_vs_routed.tcl`` times the same two nets on R30's
global-route database (estimate) and on its routed database with the ECO
stage's extraction (both at SS):

============================  ================  ================
net                           estimate          routed
============================  ================  ================
``net22068``: BUFx24 to 40    wire 28.9 fF,     wire 37.5 fF,
entry-gate SE pins            far pin 153 ps    far pin 352 ps
``wire20630``: BUFx24 to 26   wire 42.8 fF,     wire 50.4 fF,
write-data AO222 inputs       far pin 156 ps,   far pin 254 ps,
                              wire 51.6 ps      wire 84.4 ps
============================  ================  ================

Both nets have a strong driver and a long wire across the register file,
so their far-pin slew is the wire's, and it grew 1.6 to 2.3 times while
the wire's capacitance grew 1.2 to 1.3 times: the routed wire is longer and
more resistive than its guide. Both nets sat just under the 160 ps target
that the global-route hook's 50% slew margin sets. A finishing round at a
60% margin on R30's global-route database (``runs/scripts/grt_finish_probe.tcl``
with ``POST_GRT_SLEW_MARGIN=60``) found 1,273 pins over the tighter target,
inserted 1,615 buffers in 865 nets and left 35 endpoints under zero setup
(TNS -180.5 ps) against 2 before, so a wider margin was not taken into the
flow.

The ECO stage
-------------

``flow/eco.tcl`` still chooses the Vt swaps on the extracted routed
database. What they leave now takes buffers:

* a net with a pin still over the slew limit is split: the farther half of
  its loads from the driver takes an ``ECO_SLEW_BUFFER`` (BUFx8) halfway
  between the driver and their centroid;
* where setup is still missed, the capture registers under
  ``ECO_SKEW_LIMIT`` (20 ps) take up to ``ECO_SKEW_LEVELS`` (2) BUFx4 levels
  on their clock, as far as every path they launch keeps ``ECO_SKEW_MARGIN``
  (15 ps), with the procedure of the global-route stage
  (``flow/capture_skew.tcl``). Since no hold repair follows in the ECO, a
  level is taken only where the register's D and SE inputs keep
  ``ECO_HOLD_MARGIN`` (5 ps) of hold, and its scan input takes BUFx2 cells
  where it would lose its hold.

Each buffer edit is written as an ``eco_buffer`` line and made again by
``flow/eco_apply.tcl`` on the routed database as the router left it: the
fillers are removed, the incremental global router is started before the
first edit, the new cells are legalised with every other cell locked, the
changed nets lose their wires and are routed on the guides of the rest,
and the block is routed in detail and filled. Where that route stops on a
pin without access point (DRT-1231), ``flow/eco_route.tcl``, restored from
``8658f28``, routes the database from before it again with those pins'
nets freed; none of R31, R31b and R31c needed it.

Capture skew at global route (``c56ea45``) is off
(``CAPTURE_SKEW_LEVELS = 0``, ``bbc9c1f``), so that the stages up to
detailed route are again those that made R30's routed database.

How the runs were made
----------------------

R31 is R30's clone with its build, checked out at ``d299357`` (the first
form of the ECO), with ``5_route.odb`` set back to the routed database
``5_3_fillcell.odb`` and the ECO's results removed, and then ``make signoff
SIGNOFF_ARGS=--record NUM_CORES=14`` from 12:50. make redid the ECO stage
and everything after it; synthesis, floorplan, placement, tree, global and
detailed route were R30's. R31b is the same from a fresh copy of R30's
clone at ``6ccd357``, from 14:24.

Between ``cba888b`` and these commits the files that the stages up to
detailed route read are unchanged but for ``flow/config.mk`` (ECO and
capture-skew settings, which those stages do not read with the skew off)
and ``flow/post_grt_procs.tcl`` (which calls the skew only when
``CAPTURE_SKEW_LEVELS`` is above 0). R32, a clean clone of ``bbc9c1f`` at
fourteen threads started at 12:52, was stopped in its global route at 14:22
to free memory for R31b: its ``4_cts.odb`` is byte for byte R30's, and the
stage logs' database checksums from floorplan to the tree equal R30's.
Detailed route is not shown to repeat (``runs/r20_slew_eco.rst``), so a
clean clone of the head gives R30's global route and a detailed route
like it, not necessarily the same one.

R31
---

The ECO (12:50 to 14:03) chose 12 setup swaps, 2 clock-leaf driver swaps
and 1 swap of the test-enable net's driver (352.6 to 351.8 ps, kept as it
gained), then 1 slew buffer (``net22068``: 20 of its 40 loads), 23 skew
buffers for 30 registers in 20 groups and 24 scan-input hold buffers. Its
estimate after the edits read setup +19.9 ps at SS and hold +6.5 ps at FF.
The edits changed 89 nets. The detailed route took 56 minutes at fourteen
threads (peak 38,086 MB) from 1,588 violations after its first pass to 0,
with 693,543 um of wire.

The final report's extraction (``6_timing_corners.rpt``): setup +18.9 ps
at SS and +136.0 ps at FF, hold +18.8 ps at SS and -0.7 ps at FF, on one
scan input, ``u_regfile/g_tile[7].g_row[2].g_column[3].value[4]`` SI
(TNS -0.7 ps). Routed, that register's skew buffer took 32.1 ps at FF with
its input wire, where the ECO had counted 20 ps a level, and its single
scan-input BUFx2 10.8 ps. The next scan inputs read +0.6, +2.8 and +4.7 ps,
all on skewed registers. No pin was over the slew limit.

R31's ``signoff run`` passed ``lock``, ``placement``, ``size``, ``grid``,
``structure``, ``bench`` and ``design`` and was then killed by the kernel
for memory, beside R31b's detailed route (R31's processes had been made the
first choice of the OOM killer); of its own checks, SLVT (16.7% of 102,833
cells), hold buffers (3.83%, 7,772) and utilization (61.4%) passed before
the run was stopped. R31 has no sign-off verdict.

R31b
----

``6ccd357`` counts a level's hold effect at 35 ps and gives a scan input as
many BUFx2 at 10 ps as keep its margin. The ECO (14:24 to 15:19) chose the
same swaps and slew buffer, 24 skew buffers for the same 30 registers in 21
groups and 70 scan-input buffers, and changed 144 nets; the detailed route
took 40 minutes (peak 38,015 MB), from 1,688 violations after its first
pass to 0, with 693,541 um of wire. Final report: hold +6.5 ps at FF and
+23.9 ps at SS, but setup -1.85 ps at SS on
``u_regfile/g_tile[2].g_row[2].g_column[0].value[10]``, which had taken
one skew level (28.1 ps at SS) instead of R31's two. Its D and SE hold,
whose worst path is the register's own hold loop, had been counted at 35 ps
a level. R31b was stopped in its views stage, without a sign-off.

R31c
----

``0c1005f`` took the D and SE hold room from the worst hold path that
another startpoint launches, still at 35 ps a level; its selection gave the
same register one level again, and the run was stopped before its route.
``5cdb21f`` counts a chain's first level at 35 ps of hold, since its input
wire reaches back to the leaf net, and each further level, which stands
beside it, at 20 ps, and logs each register's figures. R31c is a fresh copy
of R30's clone at ``5cdb21f``, ``make signoff SIGNOFF_ARGS=--record
NUM_CORES=14`` from 15:49.

The ECO chose the same 15 swaps and slew buffer. The 30 capture registers
under 20 ps (setup -11.6 to +19.9 ps after the swaps) took 2 levels on the
four worst, all in the register file's write path, and 1 on the others, in
20 groups. Their hold from other startpoints read 47.5 to 99.2 ps, so none
lost a level to it (``u_regfile/g_tile[2].g_row[2].g_column[0].value[10]``:
62.9 ps against the 60 ps that two levels and the margin need). Their scan
inputs read 17.3 to 51.2 ps of hold and took 0 to 4 BUFx2 each. The estimate
after the edits read setup +19.9 ps at SS and hold +6.5 ps at FF. The edits
changed 141 nets.

The ECO ran from 15:49 to 16:40: 15 swaps and 92 buffers (1 slew, 21 skew
and 70 scan-input). The detailed route took 36 minutes (peak 38,572 MB),
from 1,747 violations after its first pass to 0, with 693,630 um of wire,
none of it on M8 or M9. The final report's extraction
(``6_timing_corners.rpt``):

======  ==============  ==============
corner  setup           hold
======  ==============  ==============
SS      +9.5 ps         +23.8 ps
FF      +135.9 ps       +6.2 ps
======  ==============  ==============

The worst setup endpoint is
``u_regfile/g_tile[6].g_row[0].g_column[3].value[1]``, which took no skew;
the worst hold endpoints are R30's, in the interpolator (``u_interp/v2_tag``),
which the ECO did not touch.

Sign-off
~~~~~~~~

``signoff run`` in R31c's ``make signoff`` (from 17:20) failed one class:

* ``clocks``, 12 of 15 items: clock slew at TT 84.337 ps against 60 ps in
  each of ``func``, ``shift`` and ``capture``, on one register clock pin of
  13,950, ``u_regfile/g_tile[4].g_row[2].g_column[2].value[6]`` CLK.

``lock``, ``placement``, ``size``, ``structure``, ``grid``, ``bench``,
``design``, ``crossings``, ``equiv``, ``coverage``, ``macros``,
``mutants``, ``gatesim``, ``parasitics``, ``electrical`` (no pin over the
data slew limit), ``slack`` (54 of 54), ``corners``, ``lvs``, ``power``,
``drc``, ``ir``, ``exceptions``, ``constrained``, ``sdc``, ``routing`` and
``rtl`` (7 of 7) passed. The verdict: ``SIGNOFF FAIL dalea_ifs (not signed
off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt,
levels, faults, record``. The mended design is therefore not signed off.

The own checks that had ended when this record was written passed: SLVT
16.7% of 102,877 cells, hold buffers 3.83% of cell area (7,772),
utilization 61.4%, macro clock pins at most -15.5 ps from the flop mean,
and the register-file reads (worst setup at SS +91.4 ps on R0) and writes
(+9.5 ps setup at SS, +13.8 ps hold at FF). The scan shift, view and chip
grid checks and the bad cases were still running, and their results are
not recorded.

The failing pin is on ``clknet_0_u_regfile/g_tile[4].g_row[2].g_column[2].entry_clk``,
one of the leaf nets that the ECO changed: the skew buffer of
``value[0]`` took that register off it, so the net lost its wires and was
routed again. ``runs/scripts/leaf_slew.tcl`` on R31c's final database with
its SPEF: the net's BUFx12 at (104, 67) um drives the skew buffer and three
registers within 25 um through 20.2 fF of wire, and ``value[6]``, at
(116, 59) um, reads 89.8 ps at SS (``value[4]`` 63.1 ps, ``value[1]``
44.4 ps). The ECO judges clock leaves only before its edits, so a leaf that
its own route detours is not seen before sign-off. What the next run needs:
a judgement of the register clock pins on the ECO's routed result, and a
skew edit that leaves the rest of its leaf net's route alone or repairs it.

Run times
~~~~~~~~~

R31c's ECO took 51 minutes, the final report 11, the views 29 and
``signoff run`` 24 minutes, from a routed database: 2 hours from the ECO
to the sign-off verdict, against about 5.7 hours for ``make signoff`` from a
clean clone (R29).
