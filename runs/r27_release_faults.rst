R27 and R28: mends of three release 1.0 faults
==============================================

Three faults were found in release 1.0 (``a0cb1a8``): the result packet
queue overflows on a ``res_ready`` stall inside a packet, intake drops the
block rather than the window when the two tags are exactly 32,768 apart, and
the flow's SDC does not carry the ``rst_n`` bound that sign-off checks. The
RTL and SDC mends are in ``4f342b2``, ``7ac3d0d`` and ``60a9d84``, and the
bench tests in ``2b92c82``, ``c3f91a3`` and ``69e2ddf``.

Packet queue
------------

``dalea_result`` frees the level-memory slot of the packet it is sending
when the read of word 17 issues, and the packet leaves the three-entry queue
of ``dalea_rate_select`` at the read of word 25. With ``res_ready`` low
between those reads, the freed slot let one more block be decided while three
packets were queued, the two-bit count wrapped, and the new packet was
written into no entry. The queue now holds four packets. A block needs two
level slots to reach its decision, and with the head's slot freed and three
more blocks queued only one is left, so no fifth packet can arrive before the
head leaves. The bench measures how many blocks are decided during a stall:
two when it starts before 14 words of the packet at the port are taken, three
from 14 words on, at two and at four lanes. ``doc/interface.rst`` now states
this rule, and the bench fails a stall that decides another number.

Tag half range
--------------

``dalea_intake`` took bit 15 of the block tag minus the window tag as
"block behind", which includes 0x8000, where the interface drops the window.
The block is now behind only when bit 15 is set and the difference is not
0x8000.

Tests
-----

``result_stall`` holds ``res_ready`` low after k words of a packet A, for
every k from 0 to 26, with blocks B, C and D sent behind A, for 4,000
cycles. ``tag_half_range`` spends 32,768 west numbers on one-word packets,
then sends windows T + 32,768 to T + 32,777 against block packets T to T + 9,
then comes round to T. Both run in ``make bench-stall`` and, with ``workload``,
on a four-lane bench in ``make bench-four-lanes``, and both are in CI.
Sign-off's bench takes at most twelve runs and no parameter override, so they
are not in ``design.json``.

=====================  ==========================================  =====================================
run                    RTL of ``672f725`` (release 1.0 design)     RTL of ``4f342b2``
=====================  ==========================================  =====================================
result_stall, 2 lanes  ``packet queue overflow`` at 1,367,000 ns   108 results exact, 130,488 cycles
result_stall, 4 lanes  ``packet queue overflow`` at 866,000 ns     108 results exact, 122,368 cycles
tag_half_range         watchdog, no transfer after 37,885 cycles,  10 results exact, 69,472 cycles
                       west word 71 of 636                         (68,000 at four lanes)
workload, 4 lanes      152 cycles a block                          152 cycles a block
=====================  ==========================================  =====================================

With the assertions off, ``result_stall`` on the old RTL failed with
``result for tag 32374 out of order or repeated`` and ``no result for tag
32375``: C's packet came twice and D's was lost. With the rule's 14 changed
to 13, the new check failed at the stall with 13 words taken (``2 blocks
decided in the stall, not 3``). The twelve sign-off bench runs pass on the new
RTL with the same figures as before (latency 36 cycles, 289 cycles a block).

Reset bound in the flow SDC
---------------------------

``constraints/flow.sdc`` had ``rst_n`` in the tester group (3.0 ns input
delay, twelve-cycle setup), so no stage held the pin to first-stage path to
the 400 ps of ``func.sdc``. R25 met it at sign-off. The first mend
(``7ac3d0d``) gave the first stage that bound with a zero late input delay on
``clk`` and the tester's window to the test-mode bypass.

R27, ``make signoff SIGNOFF_ARGS=--record NUM_CORES=14`` in a clean clone of
``69e2ddf``, showed two faults of that mend and was stopped in global route:

* The scan swap in the floorplan stage replaces every flop, so the
  exceptions that named ``u_reset_sync/sync_first$_DFF_P_/D`` lost the pin
  and widened to every path from ``rst_n``. From the floorplan to the tree,
  ``2_floorplan.sdc`` and ``3_place.sdc`` held the whole test-mode reset to
  400 ps and cut its hold check.
* Once the tree was built and the SDC read again, the zero late input delay
  took the register reference of the early one, so the bound counted 428.5 ps
  of clock arrival. The tree stage's repair read -136.3 ps on the first stage
  where the path takes 93 ps from the pin (``input271``, ``place11693``).

The second mend (``60a9d84``) puts the late input delay on a virtual clock,
``reset_pin``, and has the scan swap drop the exceptions from ``rst_n`` and
read the SDC again onto the new pins. On R27's netlist, after the swap, the
written SDC keeps the bound on the first stage's D pin (slack +366.6 ps before
placement), the bypass has 6,996 ps from the pin for setup and the tester's
early input delay for hold.

R28: the mended design through global route
-------------------------------------------

R28 is ``make signoff SIGNOFF_ARGS=--record NUM_CORES=14`` in a clean clone
of ``60a9d84``, started at 18:59, with the locked limits beside it. The
floorplan's SDC (``2_floorplan.sdc``) keeps the bound on the first stage's
D pin and the virtual clock's late input delay. After the tree the first
stage reads +253.2 ps against 400 ps, the bypass +6,126.8 ps for setup, and
the bypass hold, timed from the tester's early input delay at the reference
register's clock arrival (249.5 ps), +76.2 ps.

=============  =====================================================
stage          R28 (``60a9d84``)
=============  =====================================================
synthesis      91,015 cells (R25: 90,579)
clock tree     13,957 register clock pins (R25: 13,843); setup
               +17.1 ps, hold +14.0 ps, 5,520 hold cells (R25:
               6,929), repair's own figures
global route   see below; 88 minutes, beside a CI run
=============  =====================================================

The global-route hook's reports (estimate, slow corner):

=========================  ==========  ======  ======  ==============
hook report                data pins   setup   hold    clock, SS
                           over limit  ps      ps
=========================  ==========  ======  ======  ==============
before repair              8           -20.5   +14.4   96.5 ps, 3 over 60
pass 1 after               0           -0.1    +15.0   84.3 ps, 1 over
pass 2 rerouted            29          -59.7   +4.0    86.5 ps, 3 over
pass 2 after (50%)         73          -31.4   +11.0   85.3 ps, 3 over
pass 3 rerouted            20          -48.6   -26.6   83.6 ps, 1 over
pass 3 after (50%)         34          -19.8   +13.5   83.6 ps, 1 over
clock leaf round 1         34          -19.8   +15.0   53.3 ps, 0 over
=========================  ==========  ======  ======  ==============

R25 ended the same stage with no pin over the limit, setup +12.3 ps and hold
+14.9 ps. R28's later passes did not converge, so the run was stopped at the
start of detailed routing. On ``5_1_grt.odb`` with global-route parasitics,
all 34 pins over the 320 ps slew limit lie in ``u_regfile`` (worst
``g_tile[2].g_row[0].g_column[3].value[5]`` SI at 458.3 ps), and so do the
two setup misses (worst -19.8 ps at ``g_tile[1].g_row[1].g_column[0]
.value[11]`` from ``u_forward/w1_row[1]``, through 13 buffers on the write
data fan-out). These are the register file's congested tiles, where the
hook's later passes have repaired slew before. Why this placement leaves
more there than R25's was not found: the mended netlist differs in
``u_rate_select`` and in the reset constraints only, so the cause may be the
placement's sensitivity to any netlist change rather than either mend.

Not done
--------

At R28's end no layout of the mended design had reached detailed routing.
R29 (``r29_finishing_rounds``) takes the same placement on with finishing
rounds at the end of the global-route hook.

Every stage after the tree prints ``virtual clock reset_pin can not be
propagated`` (STA-0450) where the flow sets its clocks propagated. The
virtual clock has no network, so the warning changes nothing.
