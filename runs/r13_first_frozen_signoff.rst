R13 first whole run of the frozen RTL
=====================================

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit
``84db198`` (the frozen RTL of ``7520371`` with the flow of ``10f1076``,
``91d95b5`` and ``84db198``), eight threads, every stage from synthesis to
GDS, the hand-off views, ``signoff run signoff/dalea_ifs.toml --record`` and
the project's own checks with their bad cases. It ran 178 minutes and
ended with the verdict SIGNOFF FAIL (22 checks passed; failed: crossings,
ir, record; open: slack, clocks, electrical). The three failures are
pending rows of R10 whose checks now pass (the tool's line for each:
"nothing fails under the pending row ...: remove the row"); those rows are
removed after this run, so that the same figures read OPEN with slack,
clocks and electrical open. The run's figures are in ``runs/signoff.csv``
(written by ``--record``).

Against R10, the flow of this run has: repair at global route (R11), each
macro's clock buffer moved up the tree until it arrives within 15 ps of the
flop mean (R11), chains ordered by clock domain (R12), the M5 macro grid
and M8/M9 straps at 10.8 um, a port buffer on each ``scan_out``, a clock
buffer for port registers more than 25 ps early, and repair 15% under the
slew limit (``runs/r10_review_trials.rst``).

Stages
------

Figures up to global route are the flow's own (the repair's closing line,
placement or global-route parasitics at both corners, 10 ps hold margin).

=================  =======  ===========  ==========  ============  ==========  ========
stage              minutes  cells        area um2    setup SS ps   hold ps     overflow
=================  =======  ===========  ==========  ============  ==========  ========
synthesis          15       89,667       13,980      n/a           n/a         n/a
floorplan          2        n/a          14,037      n/a           n/a         n/a
placement          23       90,028       14,995      n/a           n/a         n/a
clock tree         11       92,833       15,586      +0.025        +10.0       n/a
global route       19       93,475       15,868      +0.020        +10.0       0
detailed route     78       93,475       15,868      n/a           n/a         n/a
fill, report, GDS  10       93,475       15,868      n/a           n/a         n/a
sign-off           35       93,475       13,625      -71.8         -7.0 FF     n/a
=================  =======  ===========  ==========  ============  ==========  ========

Areas up to routing are the flow's design area (cells and macros); the
sign-off row gives sign-off's cell area. The detailed router ended with 0
violations; sign-off's DRC deck ran 258 rules on 63 of 315 windows with 0
violations (50,469 stock markers not judged), and LVS passed.

Synthesis gives the 89,667 cells of the freeze. Scan stitching puts 13,715
flops in eight chains. After the tree, repair started from 384 setup and
1,527 hold endpoints and inserted 2,798 hold buffers; at global route it
started from 312 setup endpoints at -48.5 ps (TNS -2.87 ns), the worst on
the enables of the register-file entry clock gates, and ended at +0.020 ps
with 499 more hold buffers.

The macro clocks after the tree (post-tree hook)::

  Flop mean clock arrival 312.8 ps
  u_interp/u_hpass_bank0       on clknet_5_11__leaf_clk_regs: +10.8 ps
  u_interp/u_hpass_bank1       on clknet_4_0_0_clk_regs:      -15.4 ps
  u_interp/u_ref_bank0         on clknet_5_10__leaf_clk_regs: +13.9 ps
  u_interp/u_ref_bank1         on clknet_4_0_0_clk_regs:       -8.3 ps
  u_inverse/u_delay_mem        on clknet_4_8_0_clk_regs:       +1.2 ps
  u_result/u_level_mem         on clknet_4_13_0_clk_regs:      +4.1 ps
  u_result/u_recon_mem         on clknet_4_11_0_clk_regs:      -5.6 ps
  Port registers: 473, none more than 25.0 ps early, worst -6.7 ps

Clock leaf split trial
----------------------

Two trials on this run's databases, four threads, with the flow change of
the commit that follows this run (the split's procedures, now
``runs/scripts/clock_split.tcl``, and the macro clock buffer as a BUFx12):

* ``make clock-split-trial`` (``runs/scripts/clock_split_trial.tcl``) on
  ``4_cts.odb``: at placement parasitics with the clock wire on M5, the
  register clock pins read at most 59.5 ps at SS
  on a leaf (638 pins over 35 ps, 71 over 40 ps), and the register-file
  read clocks (``rclk``) 67.5 ps on their BUFx8. With a 35 ps limit, 112
  leaves are split (111 register-file entry leaves and one
  ``g_hpass_read`` leaf), after which the worst leaf pin reads 49.5 ps and
  four pins stay over 35 ps. A BUFx12 on the macros brings ``rclk`` from
  67.5 to 49.5 ps and its arrival 10 ps earlier.
* The clock tree and global route of this run's ``3_place.odb`` with the
  changed flow: with the BUFx12 the four SRAMs arrive +6.7 to +13.4 ps
  from the flop mean on their leaves and stay there, and the three register
  files move one level up (-13.4 to -3.3 ps), where this run moved five
  macros; after the tree 93,079 cells, 2,932 hold buffers, +0.1 ps setup and
  +9.5 ps hold; at global route 93,942 cells, 15,922 um2, +0.030 ps setup,
  +10.0 ps hold, 708 more hold buffers and no overflow. The split costs
  0.3% of cell area and 343 hold buffers against this run.

The change is in the flow after this run; its effect on the routed clock
slew shows only in the next whole run.

Sign-off
--------

The tool's figures and failing lines (``build/signoff/dalea_ifs`` of the
run):

==========================  ==========================================  =========
check                       figure                                      limit
==========================  ==========================================  =========
setup, func, SS             -71.8 ps, 58 of 28,261 endpoints, -1.06 ns  0
setup, func, TT and FF      +111.0 ps and +144.8 ps                     0
setup, shift and capture    +3,568 ps at SS                             0
hold, every mode            +15.3 ps SS, +4.4 ps TT, -7.0 ps FF         0
port-register skew          33.2 ps at SS (0 of 489 over)               41.65 ps
clock slew                  111.75 ps at TT, 273 of 13,715 pins over    60 ps
data slew                   384.5 ps at SS, 112 pins over               320 ps
static IR drop              1.69% VDD, 1.63% VSS (at u_recon_mem)       2%
power, workload at TT       77.5 mW (macros 47.2 mW, clock 10.0 mW)     none
DRC, LVS, routing           0, pass, 0 opens and 0 violations           clean
crossings                   pass (R16 confirmed on the frozen RTL)      n/a
cells, area                 93,475 cells, 13,625 um2 at 56.9%           n/a
==========================  ==========================================  =========

The failing lines::

  OPEN  slack        50 of 54 items passed, 494 s
        fail setup/func/SS: -0.071811 ns (at least 0), u_forward/w1_slot[0]$_DFF_P_/QN to u_regfile/g_tile[2].g_row[3].g_column[2].u_gate/u_cell/ENA; 58 of 28261 endpoints miss, by 1.06 ns in all
        fail hold/func/FF: -0.007033 ns (at least 0), u_interp/v1_round_offset[6]$_DFF_P_/QN to u_regfile/g_tile[0].g_row[2].g_column[2].value[6]$_DFF_P_/SI; 7 of 28258 endpoints miss, by 0.01952 ns in all
  OPEN  clocks       12 of 15 items passed, 877 s
        fail slew/func/TT: 111.75 ps (at most 60), u_regfile/g_tile[5].g_row[3].g_column[3].value[11]$_DFF_P_/CLK; 273 of 13715 pins over
  OPEN  electrical   10 of 19 items passed, 482 s
        fail slew/func/SS: 112 pins over; worst u_regfile/_15824_/B1 0.3845 ns (at most 0.32), u_regfile/_22960_/A2 0.3843 ns (at most 0.32)
  FAIL  ir           2 of 3 items passed, 816 s
        fail pending/*: nothing fails under the pending row dalea_ifs:ir: remove the row

(hold and slew repeat in the shift and capture modes with the same paths.)

The own checks of ``make signoff``::

  slvt_share 12.8% of 93475 cells (L 81546, SL 11929), limit 35%: PASS
  hold_buffer_share 1.76% of 13625.2 um2 cell area (3297 hold buffers, 0 delay cells, 240.4 um2), limit under 8%: PASS
  utilization_final 56.9% (started at 54%), limit 62%: PASS
  clock skew among flops 97.0 ps (spread of arrivals, no limit in the specification)
  clock_macro_balance 10 macro clock pins, worst -12.9 ps from the flop mean (u_interp/u_hpass_bank1/u_macro/clk), limit 30 ps: PASS
  regfile_read_r0 53 endpoints, slack ps setup ss 125.3, hold ss 111.1, setup ff 408.9, hold ff 59.8: PASS
  regfile_read_r1 65 endpoints, slack ps setup ss 163.7, hold ss 66.9, setup ff 414.6, hold ff 27.9: PASS
  regfile_read_r2 65 endpoints, slack ps setup ss 132.4, hold ss 74.3, setup ff 410.2, hold ff 33.9: PASS
  regfile_read_r3 65 endpoints, slack ps setup ss 68.1, hold ss 124.4, setup ff 363.3, hold ff 59.1: PASS
  regfile_write 2176 endpoints, slack ps setup ss -71.8, hold ss 22.1, setup ff 217.0, hold ff 3.2: FAIL (pending)
  scan_chain_0 .. scan_chain_7: 1,714 or 1,715 flops each, every flop in its listed place: PASS

``clock_macro_balance`` passed while still listed in ``signoff/pending``,
which the check reports as a failure; the row is removed after this run.
Every bad case of the own checks failed as it should.

Review runs on the routed database
----------------------------------

``ref_`` port paths (R9; ``make stage-review REVIEW_STAGE=6_final``,
``runs/scripts/report_stage.tcl``, on a copy of the run's database,
extracted parasitics at both corners): inputs to their registers +29.2 ps
setup at SS (``ref_write_data[18]``), +30.4 ps hold at SS, +136.4 ps setup
and +11.6 ps hold at FF; ``ref_ready`` +89.9 and +143.5 ps at SS, +170.8 and
+77.1 ps at FF. R10 missed the input setup by 9.2 ps; the port-register skew
now passes.

Register-file reads (R7) meet at every port, worst R3 +68.1 ps setup at SS
(own check above). The routed density map is ``runs/r13_routed_density.png``
and the layout ``runs/r13_routed.png``; the detailed router reported no
violations and global route no overflow.

Where the misses come from
--------------------------

* Setup: all 58 failing endpoints are enables (``ENA``) of the
  register-file entry clock gates. The worst path runs from
  ``u_forward/w1_slot[0]`` through the write-address decode (an AND3x4 of
  fanout 27, a BUFx24 of fanout 30) to an OR3x1 that takes 217 ps into a
  9.7 fF wire to the gate. The gate's clock pin arrives 144 ps before the
  launching register's (the gate sits above its own subtree), so the path
  has 689 ps. Global route read +0.020 ps on these paths: the routed wires
  in the register-file area are longer than the global route's estimate.
  The write decode wants a register stage nearer the gates, which is an RTL
  change with this report as its reason; it is not made yet.
* Hold: 7 register-file scan inputs at FF, -7.0 ps, which the global-route
  repair with its 10 ps margin saw as met.
* Clock slew: the register-file entry leaves. The routed leaf
  ``clknet_1_0__leaf_u_regfile/g_tile[5].g_row[3].g_column[3].entry_clk``
  (BUFx12, seven flops and a balancing load over 31 x 34 um) carries
  26.5 fF of wire, about twice its sinks' half-perimeter, and its far pin
  reads 117.8 ps at SS (``make clock-slew``, ``runs/scripts/clock_slew.tcl``,
  on a copy of the database: 876 pins over 50 ps at SS on 164 leaf nets,
  160 of them entry leaves).
  Against the placement estimate of the split trial's tree, the routed
  slew of 96 entry leaves was 1.0 to 3.0 times the estimate (median 1.8).
* Data slew: 112 pins at SS, all in ``u_regfile``, up to 384.5 ps: the same
  long routes in the register-file area.

ECO trial
---------

A fourth trial of repair on a routed database, on a copy of this run's
``5_route.odb``, four threads: the routed wires extracted and read at both
corners, then ``repair_timing`` with no global-route command anywhere in the
session. Before repair it read -71.8 ps setup (TNS -1.06 ns) and -7.0 ps
hold, as sign-off did. Repair crashed in its first sizing move (signal 11 in
``grt::GlobalRouter::addDirtyNet`` from ``grt::GRouteDbCbk::instItermsDirty``
and ``odb::dbInst::swapMaster``): the global router's database callback is
there whether or not the session starts it, so the stage cannot avoid it
this way.

Clock leaf split by span (R13b, R13c)
-------------------------------------

After this run the split also takes leaves whose sinks span more than
35 um of half-perimeter (``CLOCK_SPLIT_SPAN_UM``). The same trial script
on this run's ``4_cts.odb`` split 228 leaves in a first
round and 294 in a second, 370 of the 522 on register-file entry leaves.
Two trials took this run's ``3_place.odb`` through the tree and global
route with it:

* R13b, two rounds, eight threads: after the tree 294 then 228 leaves
  split, +0.3 ps setup and +9.5 ps hold by the repair's own figures, 2,934
  hold buffers. At global route hold read -83.3 ps before repair on 725
  endpoints and -15.2 ps after it (RSZ-0064, "Unable to repair all hold
  checks within margin"), setup -19.5 ps. On the worst hold path (a scratch
  timing script on ``5_1_grt.odb``, global route run again, its parasitics
  at FF) the
  capturing flop's split buffer ``clkbuf_split_441`` took 134.8 ps, since
  the entry's first buffer then drove eight leaf buffers on 56.8 fF of wire
  spread over the entry's sinks. The copy hangs on the leaf's parent net,
  so the split moves the long wire up one level and nothing balances it
  again. R13b went on through detailed routing (76 min, 0 violations),
  fill and the final report; see below.
* R13c, one round (the flow as committed, ``CLOCK_SPLIT_ROUNDS`` = 1),
  four threads: 294 leaves split, worst estimated leaf slew 59.5 to
  49.5 ps, 2,939 hold buffers after the tree, +0.3 ps setup and +9.5 ps
  hold. At global route hold read -50.5 ps on 959 endpoints before repair
  and +10.0 ps after, setup -0.01 ps. Not routed.

R13b routed (``make clock-slew`` and ``make stage-review
REVIEW_STAGE=6_final`` on copies of its final database, extracted
parasitics; no sign-off run)::

  SLEW 0 of 13722 register clock pins over 60 ps at the slow corner, on 0 leaf nets
  SLEW 7 of 13722 register clock pins over 45 ps at the slow corner, on 5 leaf nets
  slow  max worst    -60.4 ps  total    -1136.4 ps
  slow  min worst      6.8 ps  total        0.0 ps
  fast  max worst    131.9 ps  total        0.0 ps
  fast  min worst    -37.0 ps  total     -160.6 ps
  cells 94996 area 13824.1 um2 slvt 12.6% clock buffers 2531 hold buffers 2592

The worst register clock pin read 50.2 ps at SS (a register-file
``rclk`` on its BUFx12), where R13 read 117.8 ps and 876 pins over 50 ps:
with two rounds the split takes every routed leaf under the 60 ps limit,
even at the slow corner. It costs hold: 36 endpoints miss at FF, down to
-37.0 ps, nearly all register-file entry flops behind split leaves; setup
misses on 68 clock-gate enables as in R13 (-60.4 ps). The committed flow
keeps one round, which met hold at global route (R13c) but has not been
routed; two rounds with the parent nets balanced, or a hold repair after
routing, are the ways to keep both.
