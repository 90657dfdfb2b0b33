R10 first pass to GDS and the first whole sign-off run
=====================================================

The first run of the whole flow to GDS, the hand-off views, a whole
``signoff run`` in every mode at every corner and the project's own checks.
It is ``make signoff`` in a clean clone of the repository, continued from
the CI placement of commit ``03815b8`` (RTL before the freeze) and the R08
clock tree, eight threads:

* placement: the clean-checkout ``.ci/run`` of ``03815b8``;
* clock tree: R08, flow of ``6fbd7a3``;
* global route with the layer adjustments of ``ed2f927`` and no timing
  repair at that stage (``SKIP_INCREMENTAL_REPAIR`` was still 1), detailed
  route, fill, final report, GDS and views: flow of ``ed2f927``, started by
  ``make signoff``;
* sign-off configuration of ``8cb7e23`` (``patience`` = 3), own checks of
  the same commit.

No ECO round ran on this database. ``make signoff`` ended with exit status 2,
as it should with misses open.

=================  =======  ===========  ==========  ============  =================  ===========
stage              minutes  cells        area um2    setup SS ps   hold ps            overflow/DRC
=================  =======  ===========  ==========  ============  =================  ===========
global route       18       102,709      14,229      n/a           n/a                0
detailed route     136      102,709      14,229      n/a           n/a                0
final (extracted)  11       102,709      14,229      -41.0         -10.1 SS, -22.7 FF  0
=================  =======  ===========  ==========  ============  =================  ===========

Routing
-------

Global route: no overflow, usage M2 52.6%, M3 41.5%, M4 31.4%, M5 20.2%,
M6 11.6%, M7 5.7%, 27.0% in all (R08 without the layer adjustments: M2
45.7%, M3 36.4%, 24.7%). Detailed route, violations after each pass::

  35005  7173  6201  355  23  5  5  0

The first pass had 12,276 M2 end-of-line keep-out markers (R06: 12,852), so
the M2 markers come from pin access rather than from M2 wire, which fell from
161,647 to 119,710 um. The router took 2 h 16 min and 32.4 GB at its peak.
Wire 585,581 um and 1,084,063 vias (sign-off's count).

Final timing from the flow's report (``6_timing_corners.rpt``, SPEF read for
each corner)::

  slow  max worst    -41.0 ps  total     -546.1 ps
  slow  min worst    -10.1 ps  total      -45.1 ps
  fast  max worst    118.0 ps  total        0.0 ps
  fast  min worst    -22.7 ps  total    -1109.8 ps

``ref_`` port paths after routing (R9; ``report_stage.tcl`` of ``dc65421``
on ``6_final``): inputs to their registers -9.2 ps setup at SS
(``ref_write_data[26]``), +65.0 ps hold at SS, +118.0 ps setup and +25.2 ps
hold at FF; ``ref_ready`` +86.7 and +144.7 ps at SS, +166.6 and +79.6 ps at
FF. The input miss follows the port-register skew below: those registers
are clocked 45 ps before the mean that the port budget counts from.

Register-file reads after routing (R7, ``make check-regfile`` on the routed
database with its SPEF), setup at SS: R0 +194.9, R1 +227.6, R2 +181.9,
R3 +54.7 ps; hold at FF at least +37.4 ps. The routed layout is
``r10_routed.png`` and the final placement density ``r10_routed_density.png``.

Sign-off
--------

The whole run took 33 minutes. Verdict line::

  SIGNOFF FAIL dalea_ifs (not signed off): 22 passed; failed: crossings, ir, slack, clocks, electrical, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Passed: design, bench (15 of 15), coverage (99.93% of lines, 99.81% of
branches), mutants (100% and 95%), gatesim (24 of 24, synthesised and final
netlists from three random starts and all ones), size, equiv, rtl,
structure, placement, macros, grid, routing (0 router violations), power
(76.77 mW at TT on the ``workload`` run, 47.2 mW of it in the macros), drc
(0 violations, 43,562 stock markers), lvs, corners, parasitics, sdc,
constrained, exceptions, goals. ``lock`` was not applicable in this clone,
which stood outside the workspace that holds the locked limits; it passes in
every CI run of the same files. The tool's lines for each miss::

  crossings  synchroniser/rst_n: rst_n to u_reset_sync.sync_first: stage 1 of 2 (u_reset_sync.sync_first) must feed one flip-flop of its own clock and nothing else, and feeds u_intake.ref_ready_q, u_intake.src_ready_q, u_reset_sync.ports_open_q and 1 more
  ir         drop/VDD: 4.2741 % (at most 2), 29.9 mV at u_rate_select/u_result/u_level_mem/u_macro (196.636, 98.16)
  ir         drop/VSS: 3.9443 % (at most 2), 27.6 mV at u_rate_select/u_result/u_recon_mem/u_macro (196.636, 44.16)
  slack      setup/func/SS: -0.040955 ns (at least 0), u_forward/coefficient[3][13]$_DFF_P_/QN to u_forward/digit_product[3][49]$_DFF_P_/D; 38 of 28259 endpoints miss, by 0.5136 ns in all
  slack      hold/func/SS: -0.010053 ns (at least 0), u_forward/r0_select[7]$_SDFFE_PP0P_/QN to u_regfile/g_tile[7].g_row[0].g_column[1].value[0]$_DFF_P_/SI; 13 of 28256 endpoints miss, by 0.04512 ns in all
  slack      hold/func/TT: -0.018382 ns (at least 0), u_forward/r0_select[2]$_SDFFE_PP0P_/QN to u_regfile/g_tile[1].g_row[2].g_column[3].value[0]$_DFF_P_/SI; 60 of 28256 endpoints miss, by 0.3419 ns in all
  slack      hold/func/FF: -0.02272 ns (at least 0), u_forward/r0_select[2]$_SDFFE_PP0P_/QN to u_regfile/g_tile[1].g_row[2].g_column[3].value[0]$_DFF_P_/SI; 229 of 28256 endpoints miss, by 1.11 ns in all
  slack      (shift and capture: the same hold figures; their setup meets)
  clocks     port_skew/func/SS/clk: 0.045162 ns (at most 0.04165), u_interp/g_hpass_read[1].read_q[1]$_DFF_P_/CLK at 0.2967, mean 0.3419; 2 of 489 port registers over
  clocks     slew/func/TT: 80.161 ps (at most 60), u_regfile/g_tile[7].g_row[1].g_column[3].value[4]$_DFF_P_/CLK; 62 of 13714 pins over (and in shift and capture)
  electrical slew/func/SS: 8 pins over; worst u_interp/g_vlane[0].u_lane/_7162_/A2 0.3266 ns (at most 0.32)
  electrical slew/func/FF: 5 pins over; worst u_regfile/_23322_/A1 0.3206 ns (at most 0.32)
  electrical port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
  record     run: runs/signoff.csv has no row for dalea_ifs: run once with --record, and commit it

Each stands in ``signoff/pending`` with its figure. What they point to:

* crossings: the reset synchronizer's first stage fed the port-enable
  logic. Fixed in the RTL before the freeze (``7520371``, review R16).
* ir: the drop is at the register-file macros, whose M4 supply bars reach
  the grid only through the core M5 straps over them. In
  ``ir/VDD.voltage.csv`` the node at which each register file's current is
  drawn lies 23 mV below its supply-pin nodes (0.670 V against 0.693 to
  0.694 V); the SRAMs' nodes read 0.687 to 0.689 V. Standard cells reach 2.07% (0.6855 V) at the east edge, over the limit
  too. The grid needs straps of its own over the macros and more supply at
  the east edge; how the macro current enters the grid needs a closer look.
* slack: no repair ran at global route or after routing in this run. R11
  shows repair at global route taking the same placement from -49.4 to
  -8.6 ps; the hold misses are on register-file scan inputs, which the
  chain order by clock domain (R11 trial) mostly removes.
* clocks: two port registers 45 ps early; 62 register-file entry clock pins
  with 80 ps slew at TT behind their ICGs.
* electrical: eight data pins 1 to 7 ps over the 320 ps slew limit; the
  scan outputs leave from chain flops with no port buffer.

Own checks
----------

In ``make signoff`` (``scripts/``, ``constraints/func.sdc``, the routed SPEF)::

  slvt_share 11.4% of 102709 cells (L 90994, SL 11715), limit 35%: PASS
  hold_buffer_share 6.61% of 14229.2 um2 cell area (12904 hold buffers, 0 delay cells, 940.7 um2), limit under 8%: PASS
  utilization_final 59.1% (started at 54%), limit 62%: PASS
  clock insertion at SS over 13714 flops: min 293.8 ps, mean 341.9 ps, max 445.1 ps
  clock_macro_balance 10 macro clock pins, worst +38.8 ps from the flop mean (u_inverse/u_delay_mem/u_macro/wclk), limit 30 ps: FAIL
  regfile_read_r3 65 endpoints, slack ps setup ss 54.7, hold ss 136.2, setup ff 397.4, hold ff 65.2: PASS
  regfile_write 2176 endpoints, slack ps setup ss -17.2, hold ss -1.4, setup ff 269.2, hold ff -19.8, worst from u_forward/w0_data[5]$_DFF_P_/QN: FAIL
  check_scan_shift: FAIL (the simulation stopped)

The scan shift simulation stopped on the SRAM models' usage assertion (a
word read on two successive cycles), which scan data sets off. The models
now leave that check out under ``DALEA_NO_MACRO_USAGE_CHECKS``, which the
scan check defines (``fa87827``). Run again on this database::

  scan shift: 13714 flops in 8 chains, 1971 cycles, 187 s
  check_scan_shift: PASS (0 failures)

The bad cases: nine failed with their own message; ``skipped_scan_flop``
failed for the stopped simulation rather than its own message. Run again on
this database with the fix, all ten fail with their own message, the last
as ``skipped_scan_flop: failed as it should (scan_chain_3 .* flops out of
order)``.

ECO trial
---------

``flow/eco.tcl`` (``make eco``) was tried three times on a copy of this routed
database, eight threads, and no trial gave a database:

1. With the guides read back from ``route.guide``, repair stopped on
   RSZ-0074 (no route tree for a changed net), since guides read from a file
   carry no parasitics (GRT-0008).
2. With the design routed globally again before repair (``42628bf``),
   repair itself worked with the extracted parasitics, by its own
   estimate: setup from -41.0 to +0.5 ps at SS (44 endpoints; 13 buffers, 26 resized, 1 cloned) and hold
   from -22.7 ps to +10.0 ps with its margin (225 hold buffers), and the
   wires of 3,912 nets were removed. The detailed route that followed
   reported 1,150,793 violations 30% into its first pass, so the router was
   taking every net's new global route over the wires it kept, and the run
   was stopped. (An earlier start of the same script was killed by the
   kernel for memory while the sign-off run was active.)

3. With the guides read back again and placement estimates set before
   the extracted parasitics, repair stopped on RSZ-0074 as in the first
   trial: once the incremental global route is open, the resizer estimates
   the nets it changes from global routes, and the guides read back reach
   only 3 of the 51 pins of a placement buffer's net. This version was not
   kept.

The ECO stage is therefore not part of the flow that ``make signoff`` runs.
A working round needs the changed nets' guides without routing every other
net again, for example by keeping the router's own guides in the database
from the global-route stage.
