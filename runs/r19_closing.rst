R19: the flow of R18 again from a clean clone, at fourteen threads
=================================================================

``make signoff SIGNOFF_ARGS=--record NUM_CORES=14`` in a clean clone of
``8075eae`` (the flow of ``4990ecf``, R18's, and the view bad case fixed
after it), every stage from synthesis to GDS, the hand-off views, sign-off
and the project's own checks with all their bad cases. It ran from 18:59 to
21:48, 2 h 49 min, where R18 took 6 h 7 min at eight threads. The make
target exited 0: sign-off read SIGNOFF OPEN (everything that failed is on
its pending rows), and every own check passed and every bad case failed as
it should, ``early_hold`` among them.

Stages
------

==================  =======  =====================================================
stage               minutes  figures (the flow's own up to the ECO)
==================  =======  =====================================================
synthesis           4        90,579 cells
floorplan           2        203.04 x 144.72 um die
placement           16
clock tree          12       6,929 hold buffers, as in R18
global route        21       548 slew violations, 578 hold buffers, as in R18
detailed route      54       0 violations (40,923 after the first pass, 10,688
                             after the second), peak 36.9 GB
ECO (Vt swaps)      2        extracted setup at SS -29.7 ps (TNS -0.14 ns)
                             before, +3.9 ps after 12 swaps; hold at FF +5.5 ps
fill, report, GDS   8
views               17       one OpenROAD session a corner and a mode
sign-off            11       SIGNOFF OPEN: 25 passed, clocks and electrical open
own checks          24       all pass, every bad case fails as it should
==================  =======  =====================================================

Every stage up to global route gave R18's figures, as R17b's had at six
threads. Detailed route does depend on the thread count: its first pass
left 40,923 violations where R18's left 40,932, and the routed wire is
693,423 um against R18's 693,450 um.

Sign-off
--------

The tool's lines for the open classes::

  OPEN  electrical   10 of 19 items passed
        fail slew/func/SS: 106 pins over; worst u_regfile/_20718_/B1 0.6606 ns (at most 0.32)
        fail slew/func/TT: 71 pins over; worst u_regfile/_20718_/B1 0.6325 ns (at most 0.32)
        fail slew/func/FF: 82 pins over; worst u_regfile/_20718_/B1 0.6228 ns (at most 0.32)
  OPEN  clocks       12 of 15 items passed
        fail slew/func/TT: 81.078 ps (at most 60), u_regfile/g_tile[7].g_row[3].g_column[2].value[11]$_DFF_P_/CLK; 5 of 13843 pins over
  SIGNOFF OPEN dalea_ifs (not signed off): 25 passed; open: clocks, electrical

=====================  ==================  ==================
class                  R18                 R19
=====================  ==================  ==================
setup at SS            +0.47 ps            +3.90 ps
setup at TT, FF        +103.5, +140.6 ps   +103.3, +140.8 ps
hold at SS, TT, FF     +32.1, +16.5,       +31.7, +18.1,
                       +6.4 ps             +9.0 ps
port skew at SS        29.4 ps             32.3 ps
clock slew at TT       110.47 ps, 7 pins   81.08 ps, 5 pins
data slew at SS        654.5 ps, 105 pins  660.6 ps, 106 pins
routing, DRC, LVS      pass                pass
power at TT            80.96 mW            80.96 mW
static IR drop         1.69%               1.69%
cell area              14,529 um2          14,529 um2
=====================  ==================  ==================

The worst clock pin is the same register as in R18, on the leaf of one entry
gate copy (``entry_clk`` of tile 7, row 3, column 2); its slew moved from
110.47 to 81.08 ps with the route alone. With R18's sign-off verdict read
against the pending rows that stand now, R18 would also be OPEN; it was FAIL
because the data-slew row was added after it.

Own checks
----------

========================================  ====================================
check                                     R19
========================================  ====================================
SLVT share                                16.2% of 101,181 cells
hold buffers                              3.77% of cell area (7,520)
utilization after routing                 60.1%
macro clock pins against the flop mean    -18.8 ps worst
register-file reads, worst setup at SS    R2 +16.0 ps; writes +3.9 ps
register-file hold at FF                  R1 +11.3 ps; writes +17.2 ps
scan shift                                13,843 flops in 8 chains
views against the routed block            3.13 ps at SS, 1.70 ps at FF
chip grid                                 pass, and its three bad cases fail
========================================  ====================================

Hand-off figures
----------------

From R19's views (logs of ``make views``) and power:

* Clock insertion in the models (second value of each group): SS 304.4 ps
  earliest and 442.8 ps latest sink, FF 180.5 ps and 263.8 ps.
* Reference register of the functional port budgets,
  ``u_rate_select/judge_rate[10]`` at SS and
  ``u_rate_select/queue_cost[0][39]`` at FF: clock arrival 407.3 ps late and
  353.7 ps early at SS, 239.0 ps and 210.7 ps at FF, of which the ``clk``
  driver takes 26.9 ps (late, SS) and 12.2 ps (late, FF).
* Power on the workload at SS: 77.3 mW, from ``make power-corner
  POWER_CORNER=SS`` (``flow/power_corner.tcl``) on R19's final database with
  the pin activity of sign-off's power check: 63.3 mW from the Liberty
  views (internal 50.3, switching 9.7, leakage 3.3; clock 10.3, macros
  33.2) and the limits' 2.0 mW for each of the seven macros. The same
  session at TT gives 67.0 mW from the Liberty views (internal 53.2,
  switching 12.5, leakage 1.23, clock 12.5, sequential 9.0, combinational
  12.2), which with the 14.0 mW of the macros is sign-off's 80.96 mW; each
  group lies within 0.3% of sign-off's own. The macros' Liberty views have
  one corner, so their part is the same at SS. ``make power-corner-bad``
  adds a pin that the design lacks to the activity and the session fails.

Data-slew nets
--------------

``runs/scripts/data_slew_nets.tcl`` on R19's ``6_final.odb`` with sign-off's
``SS.spef`` and the pins of its ``timing/func/SS/max_slew.rpt`` (two
threads, in the clean clone) read back the 106 pins with sign-off's worst
figure (``u_regfile/_20718_/B1`` 660.6 ps) and put them on 13 nets:

===========================  ====  ======  ============  ======  =====  =====  =====================
net                          pins  SS ps   driver        fanout  route  HPWL   source
===========================  ====  ======  ============  ======  =====  =====  =====================
``u_regfile/net10406``       17    660.6   BUFx5         17      320    77     ``r1_select[12]``
``u_regfile/net8764``        18    616.7   BUFx2         17      262    54     W decode (AND2)
``u_regfile/net10374``       18    582.1   BUFx5         20      297    91     ``r1_select[21]``
``u_regfile/net10814``       13    576.8   BUFx5         19      303    58     ``r2_select[5]``
``u_regfile/net11675``       5     441.6   BUFx5         19      249    69     ``r0_select[27]``
``net20436``                 11    439.7   BUFx24        24      309    106    ``scan_en``
``u_regfile/_03401_``        3     416.7   SDFHx1 (QN)   2       149    35     entry register
``u_regfile/_03697_``        3     360.7   SDFHx1 (QN)   2       132    54     entry register
``u_regfile/_03216_``        3     346.5   SDFHx1 (QN)   2       126    43     entry register
``u_regfile/net10761``       4     324.4   BUFx3         14      229    103    ``r2_select[19]``
``u_regfile/net11671``       5     323.9   BUFx3         17      206    62     ``r0_select[28]``
``r1_select[28]``            4     323.4   INVx2         11      166    65     ``r1_select[28]``
``u_regfile/net10735``       2     323.4   BUFx6f        20      171    87     ``r2_select[25]``
===========================  ====  ======  ============  ======  =====  =====  =====================

Route and HPWL are the routed length and the pins' half-perimeter in um.
Eight of the nets are read selects behind placement repair buffers, and
they are routed 2 to 5 times their half-perimeter: the router takes them
round the packed register file, as R16's were (``r17_density``). The slew
is the wire's: at ``net10406`` the BUFx5 gives 152 ps at its pin and the far
pins read 660 ps. The first eight nets carry 101 of the 106 pins.

Figures in this record come from R19's logs and ``report.json`` in the
clean clone; none of the databases were kept in the repository.
