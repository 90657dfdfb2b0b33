R25: release 1.0 from a clean clone
===================================

R25 is ``make signoff SIGNOFF_ARGS=--record NUM_CORES=14`` in a clean clone
of ``a0cb1a8``, started at 03:40. After ``6ef1451``, R24's commit,
``a0cb1a8`` changes only documents, run records and pictures, so R25
builds R24's design with R24's flow. The clone was placed with the locked
limits beside it, as CI places its checkout, so that sign-off's ``lock``
check is judged. R18, R19 and R24 read it as not applicable because their
clones had nothing to compare with.

Stages
------

==================  =======  =====================================================
stage               minutes  figures
==================  =======  =====================================================
synthesis           3        90,579 cells
floorplan           2        203.04 x 144.72 um die
placement           16
clock tree          13       6,929 hold buffers
global route        58       hook reports equal to R24's, 5 clock leaf repeaters
detailed route      62       0 violations (38,985 after the first pass), peak
                             36.4 GB
ECO (Vt swaps)      2        extracted setup at SS -28.6 ps before, +7.8 ps after
                             9 swaps
==================  =======  =====================================================

Times are from the stage logs (``runs/scripts/stage_times.sh``). Every
figure that R24's record gives for these stages came out the same: the
global-route hook's pass reports and its clock leaf round (setup +12.3 ps,
hold +14.9 ps, no register clock pin over 50 ps at the estimate), 0
violations after detailed route, and the same 9 Vt swaps. R24's own logs
were not kept, so only the figures in its record were compared.

Sign-off
--------

``SIGNOFF PASS dalea_ifs: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record``, with ``lock`` judged and passed
(``3 of 3 items passed``). ``record`` is not applicable because the run
wrote its figures. The ``runs/signoff.csv`` it wrote is byte for byte the
file that R24's run wrote, so the committed file stands for both.

=========================  ===============================
class                      R25 (``a0cb1a8``)
=========================  ===============================
verdict                    PASS, ``lock`` judged
clock slew at TT           45.41 ps, 0 of 13,843 pins over
                           (``u_regfile/g_tile[7].g_row[0]
                           .g_column[3].value[7]``)
data slew                  0 pins over; worst 293.2 ps at
                           FF against 320 ps
setup SS / TT / FF         +7.8 / +101.4 / +139.9 ps
hold SS / TT / FF          +32.3 / +19.1 / +10.9 ps
port-register skew         30.2 ps at SS, 21.6 ps at TT,
                           17.0 ps at FF (limit 41.65 ps)
static IR drop             1.69% (11.8 mV) on VDD, 1.63%
                           on VSS
power at TT                81.13 mW
cell area                  14,860.2 um2
wire length                691,683 um
=========================  ===============================

The project's own checks in the same ``make signoff`` all passed:

* SLVT 16.0% of 103,036 cells (limit 35%); hold buffers 3.85% of cell area
  (7,840 buffers, limit 8%); utilization 61.3% after routing from 54% at
  the floorplan (own limit 62%).
* Macro clock pins at most -17.8 ps from the flop mean (own limit 30 ps).
* Register-file reads within one cycle at every port (worst setup at SS
  +84.2 ps on R3, worst hold at FF +14.8 ps on R1); writes +7.8 ps setup
  at SS and +23.1 ps hold at FF.
* Scan: 13,843 flops in 8 chains, each shifts through in its listed order.
* Hand-off views: every check passes; the models read within 3.22 ps of
  the routed block at SS and 1.86 ps at FF (``scan_in[1]`` setup). The chip
  grid check joins 36 of 36 block supply pin shapes.
* All 21 bad cases failed as they should.

The make target exited 0 after 225.6 minutes, against R24's 210.7 minutes.
Other runs, tree and global-route trials at four and fourteen threads,
shared the machine with R25's stages from placement to sign-off, so the
difference says nothing about the flow.

Release run
-----------

``signoff run signoff/dalea_ifs.toml --release -j 8 --out
build/signoff/release`` on R25's build (the files that ``make signoff``
judged: ``6_final.odb``, ``6_final.gds``, ``1_2_yosys.v``), started at 07:04
beside the end of R25's own checks and run for 23 minutes. The verdict, as
it came::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  clocks       15 of 15 items passed, 902 s
  PASS  electrical   19 of 19 items passed, 340 s
  PASS  slack        54 of 54 items passed, 344 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS dalea_ifs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

(five of the 29 check lines shown). Under the release bars nothing was
open. ``record`` passes here because the release run compares its figures
with ``runs/signoff.csv`` rather than writing them, and ``lock`` is judged
as in the recorded run. Release 1.0 is therefore ``a0cb1a8``, signed off by
this build.

``runs/r25_routed.png`` and ``runs/r25_routed_density.png`` are ``make
route-image`` on R25's build after the run. ``make power-corner
POWER_CORNER=SS`` on the same build gave 77.5 mW at SS
(``doc/integration.rst``).
