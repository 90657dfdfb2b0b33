R30: the packet queue's register names, and capture clock skew at global route
===============================================================================

R29 (``r29_finishing_rounds``) failed sign-off in ``slack`` and ``rtl``. The
``slack`` cause, a hold false path in the flow SDC, is removed by
``3d43319``. This record covers the ``rtl`` cause, the layout run R30 made
with both changes, and the setup miss that R30's global route left.

The rtl class and the packet queue
----------------------------------

R29's ``rtl/points.txt`` named 40 differing registers, all of
``u_rate_select.queue_cost[1][0]`` to ``[1][39]``, and 1,318 unmatched
ones. The RTL declared ``queue_cost`` as an unpacked array of four 40-bit
words. Synthesis read it as a memory (``memory width 40 size 4
\queue_cost`` in ``1_1_yosys_canonicalize.rtlil``) and gave the netlist
``queue_cost[0][0]`` to ``[0][79]`` and ``queue_cost[1][0]`` to ``[1][79]``:
two words of 80 bits, whose names no longer follow the RTL's. The other six
fields of the queue, written by the same loop, kept four words each.

``cba888b`` declares ``queue_cost`` as a packed array. A synthesis of it
alone (``make synth`` into a folder of its own) gave ``queue_cost[0]`` to
``[159]``, one register for each RTL bit, and 90,615 cells against R29's
91,015. The bench (15 of 15), ``make bench-stall`` and ``make
bench-four-lanes`` passed on it, and a CI run of ``.ci/run`` in a clean
clone of ``cba888b`` passed in 34.0 minutes.

R30
---

R30 is ``make signoff SIGNOFF_ARGS=--record NUM_CORES=14`` in a clean clone
of ``cba888b`` with the locked limits beside it, started at 06:03.

==================  =======  =====================================================
stage               minutes  figures
==================  =======  =====================================================
synthesis           8        90,615 cells
floorplan           4
placement           30
clock tree          25       setup -16.3 ps, hold +14.4 ps after the repair
global route        106      hook: -24.5 ps before its passes, -23.7 ps after
                             them, -20.8 ps after three finishing rounds; hold
                             +15.0 ps, no pin over the slew limit
detailed route      107      0 violations (39,270 after the first pass), peak
                             35.7 GB, 693,122 um of wire
ECO (Vt swaps)      4        extracted setup at SS -47.7 ps before, -11.6 ps
                             after 12 swaps; hold +6.5 ps at FF; 2 clock leaf
                             drivers and 1 data driver swapped
==================  =======  =====================================================

Times are from the stage logs (``runs/scripts/stage_times.sh``), except the
ECO's, which is from its log's dates; CI runs and probes shared the machine
with every stage.

The finishing rounds did not converge: the first took setup from -23.7 to
-20.7 ps and the next two left it at -20.8 ps. Only two endpoints missed at
the end of the stage, ``u_rate_select/scale_digit[2][24]`` (-20.8 ps) and
``[2][23]`` (-4.7 ps). Their path starts at ``u_rate_select/lambda[1]`` and
runs through 20 cells of the digit product's carry-save row and adder to the
digit register, every one of them SLVT already (the capture register is
LVT), so sizing and Vt swaps of the logic had nothing left. The launch
register is on the free tree, with its clock at 450.6 ps (late, derated);
the capture register is behind ``u_gate_scale``, clocked at 384.5 ps (early,
derated). The two clock paths part at the ``clk`` port itself, the launch
through the register tree's delay buffers and the capture through
``clkbuf_0_clk``, so none of the 66 ps comes back as common path. The paths
that the scale registers launch, into ``hold_lambda_rate``, had +60.4 ps,
and hold into them +15.3 ps.

``runs/scripts/clock_arrival_census.tcl`` on the same database gave the
late arrivals at the slow corner: 2,051 free register clock pins from 432.0
to 463.2 ps (mean 444.1), and 11,899 behind 778 gates from 369.9 to
477.4 ps (mean 430.9). ``u_gate_scale``'s 122 registers arrive at 440.0 to
445.5 ps late, so the skew on the failing path is mostly the derates over
two long clock paths that share little.

Capture clock skew
------------------

``c56ea45`` gives the finishing rounds a step for such paths
(``flow/capture_skew.tcl``). After a round's setup repair, if setup is still
missed, every register under ``CAPTURE_SKEW_LIMIT`` (20 ps) moves from its
leaf net onto a chain of BUFx4 of its own, as many levels (about 20 ps
each) as bring it to the limit, at most ``CAPTURE_SKEW_LEVELS`` (2) and no
more than leave every path it launches ``CAPTURE_SKEW_MARGIN`` (15 ps).
Port registers, which sign-off holds within 41.65 ps of the flop mean, and
the reset synchronizer keep their clock. The round's hold repair, detailed
placement and incremental route follow as before.

R30p is ``runs/scripts/grt_finish_probe.tcl`` at three threads on R30's
``5_1_grt.odb``, with the committed procedures:

=====================  ==========  ======  ======  ==========================
state                  slew pins   setup   hold    cells added
=====================  ==========  ======  ======  ==========================
R30's stage, loaded    0           -20.8   +15.0
after one round        0           +24.8   +15.0   3 BUFx4 (skew), 5 BUFx2
                                                   (hold), 1 resize
=====================  ==========  ======  ======  ==========================

The round took 216 s. Two scale registers got two levels and one got one;
hold repair then mended the scan inputs of the delayed registers. An earlier
form of the step, one level a call, gave +2.7 ps on the same database. A
trial of that form at the end of the clock-tree stage, on R30's
``4_cts.odb`` with placement parasitics, took setup from -16.3 to -7.6 ps,
and to -11.5 ps after hold repair, where the worst endpoints were then port
registers (``u_intake/ref_write_data[27]`` from ``ref_data[27]``), which
the step leaves alone; its script was not kept. No whole run has used the
step yet.

After detailed route
--------------------

The ECO stage's extraction read -47.7 ps at SS before its swaps, and its
12 swaps left -11.6 ps on four endpoints, all register-file entries of
tile 2 row 2 (``u_regfile/g_tile[2].g_row[2].g_column[0].value[10]`` the
worst). Timed on ``5_4_eco.odb`` with the ECO's SPEF at SS, the worst path
runs from ``u_forward/w1_row[0]`` through the write-data buffers to an
``AO222x2`` in front of the entry, whose input wire and cell take 158.3 ps;
the launch clock arrives at 406.0 ps behind ``u_forward/u_gate_w1`` and the
capture clock at 334.0 ps behind the entry gate, with 14.0 ps of common
path. R29's worst path at global route, before its finishing round, was of
the same kind (``u_forward/w1_row[1]`` into the write path). At R30's
global route the same path had +47.0 ps at the estimate: the ``AO222x2``
stage took 112.5 ps there against 158.3 ps routed, and the two clocks
432.3 ps and 355.1 ps. The capture skew step of ``c56ea45``, which takes
registers under 20 ps, would not have taken it.

The ECO stage counted 15 pins over the 320 ps slew limit at SS, all behind
one driver, ``wire22069`` (BUFx24), and swapped that driver to SLVT. The
session on ``5_4_eco.odb`` still finds 12, all test-enable (``SE``) pins
of register-file entry gates, the worst 337.8 ps. The global-route hook had
left no pin over the limit at its estimate, where the pin that is worst
routed (``g_tile[6].g_row[2].g_column[1].u_gate/u_cell_3/SE``) read
153.3 ps.

Sign-off
--------

R30's ``make signoff`` was stopped at 11:19 while it wrote the hand-off
views, before sign-off, since the layout had already missed setup after its
ECO stage; no sign-off verdict of R30 exists. As a
diagnosis of the ``rtl`` class alone, ``signoff run --only rtl`` was run on
R30's global-route database (``5_1_grt.odb``, with ``1_2_yosys.v``), from a
configuration equal to ``signoff/dalea_ifs.toml`` but for those two paths,
kept outside the repository: ``PASS rtl 7 of 7 items passed`` in 1,542 s,
with 86 of 43,219 compare points resting on 20,000 random cycles. It is no
sign-off of the final netlist, which differs from that one by the detailed
route's and the ECO's cells.

Not done
--------

* A whole run with capture skew. R30's post-route miss lies in the register
  file, which the step did not take at global route, so the step alone is
  not expected to close the ECO stage; the two misses after detailed route
  (setup in the register file's write path, slew at the entry gates'
  test-enable pins) have no change in the flow yet.
* The sign-off of the mended design, the release run and the figures that
  follow from them.
