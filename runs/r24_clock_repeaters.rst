R24: repeaters on the clock leaves that global route detours
=============================================================

R23 (``r22_two_passes``) left one class open: clock slew at 69.41 ps
against 60 ps at TT on one register clock pin,
``u_regfile/g_tile[4].g_row[1].g_column[3].value[7]``, on a leaf of two
flops 40 um apart routed 131.6 um.

Cause
-----

The guides of that leaf in R23's ``5_1_grt.odb`` (read with ``dbNet
getGuides``, an OpenROAD session of its own) already carry the detour, so
it is the global router's and not detailed routing's. From the BUFx12
driver at (139.2, 69.1) um the guides run east on M6 to x = 161, down M7 to
y = 34, back west on M6 to x = 128, and up M5 to the flop at (127.9, 59.4)
um; the other flop, at (149.4, 78.3) um, is reached directly. The
straight way, about 21 um in both directions, crosses the register file,
where M4 to M7 (the clock nets' layers, ``flow/route_rules.tcl``) are full.
Detailed routing followed the guides (131.6 um, 96 um on M6 and M7,
26.4 fF); the near flop read 39.6 ps and the far one 74.8 ps at SS.

The stage's own estimate saw this pin: the hook's report after its third
pass read one register clock pin over 60 ps, worst 65.2 ps at SS, and every
other pin under 60 ps. A wire of that length gives its far end the slew of
its own RC whatever drives it: a larger or SLVT driver took R21's like leaf
only from 68.5 to 61.3 ps (``r22_two_passes``), and R23's ECO swap only from
78.0 to 74.8 ps. Splitting the leaf at its driver (R20's slew ECO) loaded
the entry's ICGx1 with a second BUFx12 and made things worse.

Change
------

``flow/post_grt.tcl`` ends with a clock leaf step: after the last pass,
the register clock pins (flops only; the SRAMs' pins keep the macro tree's
balance) that read over ``POST_GRT_CLOCK_PIN_PS`` = 50 ps at the slow
corner's estimate are grouped by leaf net, and each group gets one
``POST_GRT_CLOCK_BUFFER`` (BUFx4 in LVT) at its centroid, inserted on the
leaf net with ``insert_buffer -load_pins``. The detoured wire then ends at
one buffer input, and the flops hang on the buffer's short output net.
Their clock comes one buffer later, so hold is repaired again (the hook's
margin), the placement legalised and the changed nets routed
incrementally, and the step repeats, up to ``POST_GRT_CLOCK_ROUNDS`` = 2,
on the new estimate. 50 ps sits under sign-off's 60 ps since the estimate
read R23's pin about a tenth under its routed slew at SS (65.2 against
74.8 ps), and TT reads about 7% under SS (69.41 against 74.8 ps).

Trial
-----

On a route from scratch of R23's ``5_1_grt.odb`` (eight threads; a new
route, so its leaves differ from the stage's), the estimate read no flop
clock pin over 55 ps, 4 over 50 ps on one leaf, 8 over 45 ps on five and 18
over 40 ps on seven. The first version of the step stopped there with a
floating-point fault in ``dpl::Opendp::pointOffMacro`` inside
``insert_buffer``, on an SRAM clock pin: a session that has not yet run
``detailed_placement`` has no placer grid. The step now leaves SRAM pins
out and calls ``detailed_placement`` (a legal placement, nothing moves)
before its edits. Run again, it put one BUFx4 on
``clknet_0_u_regfile/g_tile[0].g_row[2].g_column[3].entry_clk_5`` (four
pins, worst 52.4 ps, at (142.7, 82.6) um); hold repair added 41 buffers,
hold went from +6.4 to +15.0 ps, setup stayed at -12.2 ps (this fresh
route's, before any repair), and the second round found no pin over 50 ps.

R24
---

R24 is ``make signoff SIGNOFF_ARGS=--record NUM_CORES=14`` in a clean
clone of ``6ef1451`` (the step above, ``signoff/pending`` empty), started
at 19:14. Up to the hook's third pass its reports equal R23's line for
line, so the step starts from R23's state:

================================  ==========  ======  ======  ==============
hook report (estimate)            data pins   setup   hold    clock, SS
                                  over limit  ps      ps
================================  ==========  ======  ======  ==============
pass 3 after (R23's last report)  0           +13.0   +15.0   65.2 ps worst,
                                                              1 pin over 60
clock leaf round 1                0           +12.3   +14.9   0 flop pins
                                                              over 50 ps
================================  ==========  ======  ======  ==============

Round 1 put a BUFx4 on five leaves, six flop clock pins between 50.0 and
65.2 ps: R23's worst pin
(``clknet_0_u_regfile/g_tile[4].g_row[1].g_column[3].entry_clk_3``, 65.2 ps,
repeater at (127.9, 59.4) um), three other register-file entry leaves and
one leaf of ``u_interp/v1_clock``; hold repair added 6 buffers. Round 2
found no flop clock pin over 50 ps. The clock column's worst in the later
report (53.7 ps) is an SRAM clock pin, which the step leaves alone.

Detailed route ended with 0 violations. The ECO stage found setup at
-28.6 ps at SS on the extracted database and took it to +7.8 ps with 9 Vt
swaps; its clock-leaf step found no leaf driver with a register clock pin
over 55 ps at SS, and its slew step no pin over the limit, so it swapped
neither. The run took 210.7 minutes and ended with status 0.

Sign-off
--------

``SIGNOFF PASS dalea_ifs: 27 passed; not applicable: lock, frozen,
antenna, rebuilt, levels, faults, record``, with ``signoff/pending`` empty.
``runs/signoff.csv`` is this run's ``--record``.

=========================  ===============================  ===============================
class                      R23 (``1101d7b``)                R24 (``6ef1451``)
=========================  ===============================  ===============================
verdict                    OPEN (``clocks``)                PASS
clock slew at TT           69.41 ps on 1 of 13,843 pins     45.41 ps, 0 of 13,843 pins over
                                                            (``u_regfile/g_tile[7].g_row[0]
                                                            .g_column[3].value[7]``)
data slew                  0 pins over, every corner        0 pins over; worst 293.2 ps at
                                                            FF against 320 ps
setup SS / TT / FF         +6.9 / +100.5 / +140.0 ps        +7.8 / +101.4 / +139.9 ps
hold SS / TT / FF          +32.7 / +19.2 / +10.1 ps         +32.3 / +19.1 / +10.9 ps
port-register skew, SS     30.4 ps                          30.2 ps (limit 41.65 ps)
static IR drop             1.69%                            1.69% (11.8 mV), VSS 1.63%
power at TT                81.13 mW                         81.13 mW
cell area                  14,859.2 um2                     14,860.2 um2
wire length                691,728 um                       691,683 um
=========================  ===============================  ===============================

The project's own checks in the same ``make signoff``:

* SLVT 16.0% of 103,036 cells (limit 35%); hold buffers 3.85% of cell area
  (7,840 buffers, limit 8%); utilization 61.3% after routing from 54% at
  the floorplan (own limit 62%).
* Macro clock pins at most -17.8 ps from the flop mean (own limit 30 ps).
* Register-file reads within one cycle at every port (worst setup at SS
  +84.2 ps on R3, worst hold at FF +14.8 ps on R1); writes +7.8 ps setup
  at SS and +23.1 ps hold at FF.
* Scan: 13,843 flops in 8 chains, each shifts through in its listed order.
* Hand-off views: every check passes; the models read within 3.22 ps of
  the routed block at SS and 1.86 ps at FF.
* All 21 bad cases failed as they should.

``runs/r24_routed.png`` and ``runs/r24_routed_density.png`` are ``make
route-image`` on R24's own build after the run.
