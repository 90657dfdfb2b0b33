R33: one clean-clone layout with the ECO's clock pin judgement
==============================================================

R31c (``runs/r31_routed_eco.rst``) failed sign-off's ``clocks`` class on one
register clock pin that its ECO had routed again, and the ECO judged clock
pins only before its edits. ``708c198`` makes the ECO judge every register
clock pin on its own routed result and split a leaf that fails. R33 is the
layout of that flow from one clean clone, from synthesis to the sign-off
verdict.

How it was run
--------------

R33 is a clean clone of ``5dde3fe`` with the locked limits beside it, as CI
places its checkout. ``make route NUM_CORES=14`` ran synthesis to detailed
route (21:23 to 23:40). The clone was then checked out at ``708c198`` and
``make signoff SIGNOFF_ARGS=--record NUM_CORES=14`` went on from the routed
database (from 23:41). ``git diff --stat 5dde3fe 708c198`` touches only the
ECO stage's scripts (``flow/eco*.tcl``, ``flow/eco_lib.tcl``), the ECO
recipe in ``flow/Makefile.inc``, comment lines of ``flow/config.mk`` and one
record, so every stage up to detailed route has the same inputs at both
commits, and ``make`` redid none of them. The routed database repeats
R30's: the global-route hook's reports (-24.5 ps before its passes, -23.7
ps after them, -20.8 ps after three finishing rounds) and 693,122 um of
routed wire, as in ``runs/r30_queue_names.rst``. No other run shared the
machine during detailed route; a CI dry run of ``708c198`` ran during
global route.

==================  =======  =====================================================
stage               minutes  figures
==================  =======  =====================================================
synthesis           4        as R30
floorplan           3
placement           18
clock tree          13
global route        57       hook as R30's, line for line in the figures above
detailed route      43       0 violations, peak 36,345 MB, 693,122 um of wire
ECO                 47       see below
==================  =======  =====================================================

Times are from the stage logs (``runs/scripts/stage_times.sh``) and, for the
ECO, from its logs' dates. This machine ran the stages up to detailed route
in 2 h 17 min, where R30 took 4 h 40 min.

The ECO stage
-------------

The selection (``flow/eco.tcl``) chose what R31c's did: 12 setup swaps, 2
clock leaf driver swaps and 1 data driver swap, one slew split of the
entry-gate test-enable net (``eco_slew_0``, 20 loads), and capture skew for
30 registers in 20 groups, 15 Vt swaps and 92 buffers in all. Its extracted
setup at SS went from -47.7 ps to +19.9 ps at the estimate for the new nets.
``flow/eco_apply.tcl`` freed and routed 141 nets; its detailed route went
from 1,747 violations after the first pass to 0 in 15 minutes (peak
37,822 MB), with 693,630 um of wire, as in R31c.

The new judgement (``flow/eco_clock.tcl``) then extracted the routed result
and read every register clock pin at the slow corner against
``ECO_CLOCK_LEAF_PS`` (55 ps):

.. code-block:: text

   ECO clock pin over: u_regfile/g_tile[2].g_row[2].g_column[1].value[0]$_DFF_P_/CLK 55.6 ps (25.5 ps before the ECO) on clknet_0_u_regfile\/g_tile\[2\].g_row\[2\].g_column\[1\].entry_clk, routed again by the ECO
   ECO clock pin kept: u_regfile/g_tile[4].g_row[2].g_column[1].value[15]$_DFF_P_/CLK 56.7 ps, 60.8 ps before the ECO, on a net it did not route
   ECO clock pin over: u_regfile/g_tile[4].g_row[2].g_column[2].value[4]$_DFF_P_/CLK 63.1 ps (24.2 ps before the ECO) on clknet_0_u_regfile\/g_tile\[4\].g_row\[2\].g_column\[2\].entry_clk, routed again by the ECO
   ECO clock pin over: u_regfile/g_tile[4].g_row[2].g_column[2].value[6]$_DFF_P_/CLK 89.8 ps (23.9 ps before the ECO) on clknet_0_u_regfile\/g_tile\[4\].g_row\[2\].g_column\[2\].entry_clk, routed again by the ECO
   ECO clock pins: 13957 register clock pins, worst 89.8 ps (u_regfile/g_tile[4].g_row[2].g_column[2].value[6]$_DFF_P_/CLK) at the slow corner, 4 over 55 ps, 3 of them the ECO's on 2 nets

``value[6]`` at 89.8 ps is R31c's failing pin, and ``value[4]`` (63.1 ps)
was the second pin of that net. All three failing pins read 24 to 26 ps
before the ECO: the routes of their leaf nets, freed after a skew buffer
took one register off each, came out two to four times slower. The pin that
was kept is on a leaf that the ECO left alone, whose driver took its SLVT
twin before the edits.

Round 1 gave each of the two nets a second BUFx12 on the driver's input net
(``clock_leaf_clone``), each taking two loads:

.. code-block:: text

   ECO clock: clkbuf_eco_leaf_1_0 (BUFx12_ASAP7_75t_L) beside clkbuf_0_u_regfile\/g_tile\[2\].g_row\[2\].g_column\[1\].entry_clk takes 2 loads, at (96.4, 67.8) um
   ECO clock: clkbuf_eco_leaf_1_1 (BUFx12_ASAP7_75t_L) beside clkbuf_0_u_regfile\/g_tile\[4\].g_row\[2\].g_column\[2\].entry_clk takes 2 loads, at (103.8, 58.7) um

``flow/eco_clock_apply.tcl`` freed and routed 6 nets; its detailed route
ended with 0 violations in 16 minutes (peak 38,331 MB) and 693,592 um of
wire. The second judgement passed:

.. code-block:: text

   ECO clock round 2: 145 nets routed again by the ECO, from 2 lists
   ECO clock pin kept: u_regfile/g_tile[4].g_row[2].g_column[1].value[15]$_DFF_P_/CLK 56.7 ps, 60.8 ps before the ECO, on a net it did not route
   ECO clock pins: 13957 register clock pins, worst 56.7 ps (u_regfile/g_tile[4].g_row[2].g_column[1].value[15]$_DFF_P_/CLK) at the slow corner, 1 over 55 ps, 0 of them the ECO's on 0 nets
   ECO clock round 2: no register clock pin over 55 ps that the ECO routed or slowed

The judgement's own extraction read, before and after round 1:

=========================  ===========  ===========
figure                     round 1      round 2
=========================  ===========  ===========
worst setup at SS          +9.5 ps      +9.6 ps
worst hold at SS           +23.8 ps     +23.9 ps
worst setup at FF          +135.9 ps    +136.0 ps
worst hold at FF           +6.2 ps      +6.2 ps
=========================  ===========  ===========

``make eco-clock-bad`` on a copy of R33's ECO result (its database, its
list of pin slews before the ECO and its lists of routed nets) runs the
judgement at a 20 ps limit. It failed as it must, with ``ECO clock: 33
register clock pins on 15 nets still over 20 ps after 2 rounds``, and the
target passed.

Sign-off
--------

``make signoff`` went on to the final report (setup +9.6 ps at SS, hold
+6.2 ps at FF in ``6_timing_corners.rpt``), the views, ``signoff run
--record``, the own checks and every bad case, and ended with status 0 at
01:43, 2 h 2 min after it started:

.. code-block:: text

   SIGNOFF PASS dalea_ifs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off's items, from ``build/signoff/dalea_ifs/report.json``:

* ``slack``, 54 of 54: setup at SS +9.554 ps (``u_forward/w1_row[0]`` to
  ``u_regfile/g_tile[6].g_row[0].g_column[3].value[1]``), at TT +101.05 ps,
  at FF +134.51 ps; hold at SS +23.90 ps, at TT +16.55 ps, at FF +8.64 ps
  (``value[4]`` to ``value[0]`` SI in ``g_tile[4].g_row[2].g_column[1]``);
  ``shift`` and ``capture`` setup +3,549 ps or more.
* ``clocks``, 15 of 15: ``51.264 ps (at most 60),
  u_regfile/g_tile[4].g_row[2].g_column[1].value[15]$_DFF_P_/CLK; 0 of 13950
  pins over`` at TT in each mode, port skew 22.0 ps at SS in ``func``.
* ``electrical``, 19 of 19: no pin over the slew or capacitance limits,
  worst slew 283.5 ps at FF (``u_regfile/_23961_/B1``).
* ``ir``: 1.69% (11.8 mV) on VDD, 1.63% on VSS; ``power``: 81.40 mW at TT
  (macros 47.2 mW, clock 12.6 mW); ``drc``, ``lvs`` and ``routing`` pass;
  ``rtl`` 7 of 7; mutants 30 of 30 and 19 of 20 (the known ``slot_parity``
  survivor); coverage 99.9% of lines and 99.8% of branches; bench 15 of 15
  and gatesim 24 of 24; 90,608 cells at synthesis, 102,879 placed.

The own checks, all passed: SLVT 16.7% of 102,879 cells; hold buffers 3.83%
of cell area (7,772); utilization 61.4%; macro clock pins at most -15.5 ps
from the flop mean; register-file reads worst R0 +91.4 ps setup at SS and
writes +9.6 ps setup at SS, +13.8 ps hold at FF; scan shift of 13,950 flops
in 8 chains; every view check, with the models within 3.03 ps of the routed
block at SS and 1.76 ps at FF (``ref_data[34]`` setup) and each mode SDC
within 0.5 ps; the chip grid (36 of 36 supply pin shapes under a chip strap
of their net). Every bad case failed with its own message, for example
``FAIL chip VSS strap on M9 at x 53.160 to 54.760 um shorts the block's VDD
pin``.

``signoff run signoff/dalea_ifs.toml --release -j 8 --out
build/signoff/release`` on the same build (01:22 to 01:48, beside the own
checks) gave:

.. code-block:: text

   SIGNOFF PASS dalea_ifs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``runs/signoff.csv`` is this run's ``--record``. Against R25's it reads
setup +9.554 ps (+7.782), hold +8.641 ps (+10.913), 81.40 mW (81.13),
14,886.5 um2 of cells (14,860.2), 693,592 um of wire (691,683), 90,608
cells at synthesis (90,579) and 87,953 timed endpoints (87,332).

Afterwards, ``make route-image`` drew ``runs/r33_routed.png`` and
``runs/r33_routed_density.png``, and ``make power-corner POWER_CORNER=SS``
read 63.8 mW from the Liberty views at SS (internal 50.6, switching 9.8,
leakage 3.5 mW; clock 10.4 mW, macros 33.2 mW), 77.8 mW with the macros'
14.0 mW.

From a clean clone to the verdict, this machine took 2 h 17 min to detailed
route and 2 h 2 min from there, about 4.3 hours in all. ``make signoff`` in a
clean clone of ``708c198`` alone has not been run.
