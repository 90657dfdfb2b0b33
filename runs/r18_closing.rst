R18: the flow of 4990ecf from a clean clone to sign-off
=======================================================

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of ``4990ecf``
(RTL of ``6f8981a``, placement density 0.62, setup margin 40 ps, entry
groups wider than 45 um bisected again, a last design repair after the
final incremental global route), eight threads, every stage from synthesis
to GDS, the hand-off views, sign-off and the project's own checks. Its
stages up to global route gave the same figures as R17b at six threads
(``r17_density``): 6,929 hold buffers after the tree, 548 slew violations
and 578 hold buffers at global route, 868,358 um of global route, setup
+18.2 ps at the stage's last report and 73 to 84 pins over the slew limit
in the last repair.

Stages
------

==================  =======  =====================================================
stage               minutes  figures (the flow's own up to the ECO)
==================  =======  =====================================================
synthesis           7        90,579 cells
floorplan           4        203.04 x 144.72 um die
placement           28
clock tree          19       519 entry gate copies, group half-perimeter 28.9 um
                             median and 44.8 um at most; 6,929 hold buffers
global route        41       setup +18.2 ps, hold +8.4 ps; 84 pins over the slew
                             limit at the estimate
detailed route      136      0 violations after 2 h 04 min (40,932 after the first
                             pass, 10,725 after the second), peak 33.8 GB
ECO (Vt swaps)      4        extracted setup at SS -28.7 ps (TNS -0.17 ns) before,
                             +0.5 ps after 13 swaps; hold at FF +5.5 ps
fill, report, GDS   14
views               40       one OpenROAD session a corner and a mode
sign-off            29       SIGNOFF FAIL: 25 passed, electrical failed, clocks open
==================  =======  =====================================================

Sign-off
--------

The tool's lines for the classes that were open after R16::

  PASS  slack        54 of 54 items passed
  FAIL  electrical   10 of 19 items passed
        fail slew/func/SS: 105 pins over; worst u_regfile/_20403_/B1 0.6545 ns (at most 0.32)
        fail slew/func/TT: 83 pins over; worst u_regfile/_20403_/B1 0.6267 ns (at most 0.32)
        fail slew/func/FF: 95 pins over; worst u_regfile/_20403_/B1 0.6172 ns (at most 0.32)
  OPEN  clocks       12 of 15 items passed
        fail slew/func/TT: 110.47 ps (at most 60), u_regfile/g_tile[7].g_row[3].g_column[2].value[11]$_DFF_P_/CLK; 7 of 13843 pins over
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed

=====================  ==================  ==================
class                  R16                 R18
=====================  ==================  ==================
setup at SS            -6.2 ps, 1 path     +0.47 ps, met
hold, worst corner     +7.0 ps             +6.4 ps
clock slew at TT       214.2 ps, 28 pins   110.47 ps, 7 pins
data slew at SS        540.2 ps, 263 pins  654.5 ps, 105 pins
routing, DRC, LVS      failed (ECO)        pass
power at TT            79.95 mW            80.96 mW
cell area              14,409 um2          14,529 um2
=====================  ==================  ==================

The figures are in ``runs/signoff.csv`` (written by ``--record``). Setup
and the routing checks are closed. The 105 data-slew pins and the 7 clock
pins stay open with their pending rows, after three and six attempts. The
data-slew nets were not named for R18 as they were for R16
(``r17_density``); the worst pin is an input of a register-file cell, and
the net behind it has not been read.

``make signoff`` exited with an error from the view checks' bad cases:
every view check passed, and every bad case failed as it should except
``early_hold``, whose damage script (``tests/cases/views/damage.py``) looked
for the ``res_valid`` arc under ``template_1`` and R18's early model names it
``template_2`` ("the damaged copy could not be written"). The script now
takes any template; run by hand on R18's views, the case then failed as it
should (``FAIL views_model_slow ... res_valid hold rise 7.81 ps``). Every own
check and every other bad case passed as it should.
