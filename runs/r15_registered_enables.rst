R15: the registered-enable RTL through sign-off
===============================================

R15 is the first run of the registered entry enables (RTL of ``6f8981a``)
that reached sign-off. ``make signoff SIGNOFF_ARGS=--record`` ran in a clean
clone of ``325a685`` at eight threads: the flow of R14b with the enable
registers left where the placer puts them (``GATE_PLACE_ENABLES = 0``), no
clock leaf split, and no 85 ps uncertainty on the entry gates. It ran from
synthesis through detailed routing in 116 minutes. The ECO stage then
failed in its detailed route (below), which ended ``make signoff``. The
final report, GDS, views, sign-off and the project's own checks were then
run from the routed database without the ECO (``make -o eco signoff
SIGNOFF_ARGS=--record``) after a fast-forward of the clone to ``3e64bc5``,
which changed only the view scripts, the ECO target and flow options that
these stages do not read. That took 40 minutes.

Stages
------

====================================  ================================
stage                                 R15
====================================  ================================
cells, synthesis / routed             90,579 / 99,255
register clock pins over 35 ps (SS)   804 of 13,850, at placement
hold buffers after the tree           5,697
repair at global route, setup         -44.8 to -21.4 ps (margin 25)
hold buffers at global route          1,091
stage's last report (FLW-0009)        -23.3 ps setup, -19.6 ps hold
detailed route                        58 min, 32.5 GB, 0 violations
====================================  ================================

Detailed routing converged in ten passes (37,523, 9,193, 8,028, 884, 289,
87, 22, 6, 6, 0 violations), where R14b's stalled at 119 with the enable
registers packed into the register file's centre. Leaving them where the
placer puts them was the fix for that stall.

Sign-off
--------

``SIGNOFF FAIL``, 24 checks passed, ``slack`` and ``electrical`` failed,
``clocks`` open on its pending row::

  fail setup/func/SS: -0.064618 ns, u_forward/w0_data[47]$_DFF_P_/QN to
    u_regfile/g_tile[1].g_row[2].g_column[2].value[13]$_DFF_P_/D; 55 of 28517 endpoints miss
  fail hold/func/TT: -0.001441 ns, ... to u_regfile/g_tile[4].g_row[2].g_column[3].value[7]$_DFF_P_/SI
  fail hold/func/FF: -0.015689 ns, u_regfile/g_tile[4].g_row[2].g_column[3].value[11]$_DFF_P_/QN to
    u_regfile/g_tile[4].g_row[2].g_column[3].value[10]$_DFF_P_/SI; 6 of 28514 endpoints miss
  fail slew/func/SS: 167 pins over; worst u_regfile/_22138_/A2 0.7659 ns (at most 0.32)
  fail slew/func/TT: 243.13 ps (at most 60), u_regfile/g_tile[4].g_row[2].g_column[3].value[10]$_DFF_P_/CLK;
    495 of 13843 pins over
  fail port_skew/func/SS/clk: 0.046387 ns (at most 0.04165); 1 of 489 port registers over

==============================  ===================  ===================
class                           R13                  R15
==============================  ===================  ===================
setup at SS                     -71.8 ps, 58 ends    -64.6 ps, 55 ends
hold at FF                      -7.0 ps, 7 ends      -15.7 ps, 6 ends
hold at TT                      +4.4 ps              -1.4 ps, 1 end
data slew at SS                 384.5 ps, 112 pins   765.9 ps, 167 pins
clock slew at TT                111.75 ps, 273 pins  243.1 ps, 495 pins
port skew at SS                 met                  46.4 ps, 1 of 489
==============================  ===================  ===================

The enable decode that R13 missed on is gone from the worst paths. What
misses now is the write data, and the clock of the register file's entries:

* The worst setup path launches ``u_forward/w0_data[47]`` (SDFHx1, 36.2 fF
  at 474 ps of slew), then an INVx3 of fanout 32 and a BUFx5 of fanout 65
  into an entry's AO222. The entry register takes its clock 342 ps after
  the port at SS, the launching register 456 ps, so 114 ps of skew work
  against it.
* The worst hold path is a scan hop between two registers of the same
  entry, clocked 218 and 322 ps after the port at FF. An entry's 16
  registers hang on one gate and two leaf buffers and spread over most of
  the register file, so even one entry's leaves differ by 100 ps.
* The worst slew pins are AO222 write-data inputs and scan hops in the
  register file (up to 766 ps), on nets that global route estimated well
  under the limit.

The own checks passed except ``check-regfile`` (write setup -64.6 ps at SS,
hold -9.6 ps at FF; R0 read -8.1 ps at SS). SLVT share 15.5%, hold buffers
3.60% of cell area (6,788), utilization 58.9%, macro clocks -25.8 ps at
worst, scan shift through all 13,843 registers in eight chains, and every
bad case failed as it should.

ECO
---

The stage read -64.6 ps setup at SS and -15.7 ps hold at FF from its own
extraction, the same as sign-off. ``repair_timing`` took setup to -12.8 ps
and hold to +5.2 ps in its own estimate (62 buffers removed, 37 cells
resized, 2 buffers and 30 hold buffers inserted), and 269 nets were left
to route. Detailed route then reported no violations through a fifth of
its first pass and 3,609,554 at its end, and stopped::

  Completing 20% with 0 violations.
  Completing 30% with 1392977 violations.
  Completing 100% with 3609554 violations.
  Error: checkConnectivity break, net scan_in[2]

We did not find the cause. The ECO now swaps Vt alone
(``ECO_EDITS = vt``): an LVT cell on a late path takes its SLVT twin, which
has the same footprint and pins, so no wire changes and no routing
follows. Run on a copy of R15's routed database at four threads, it
changed 85 cells in four rounds and took setup at SS from -64.6 to
-22.2 ps (TNS -1.40 to -0.25 ns) in a few minutes, with hold unchanged.
Hold misses are left by that mode. The copy was not signed off.

Settings removed from the flow
------------------------------

``ECO_EDITS`` stayed at ``vt`` from the run after R15 through R24. Its
other two modes, ``repair`` (``repair_timing`` edits) and ``explicit``
(drive steps on the worst paths and delay-cell chains for hold), and the
incremental global route, placement, detailed route and fill that followed
their edits in ``flow/eco.tcl``, were taken out of the flow after R24,
together with the setting. Commit ``a0cb1a8`` still has them. The Vt ECO
runs as before. Its hold line now reads ``ECO hold: reported only, no delay
cells``, and it counts 0 delay cells for hold.
