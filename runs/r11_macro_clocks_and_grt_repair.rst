R11 macro clock balance and repair at global route
==================================================

A trial on the CI placement of commit ``03815b8`` (the placement of R08 and
R10), four threads, with two changes to the flow of R10:

* each macro's clock buffer moves up the tree until the macro's clock
  arrives within 15 ps of the flop mean (``flow/post_cts.tcl``, commit
  ``8cb7e23``);
* timing repair at global route is on again (``SKIP_INCREMENTAL_REPAIR`` = 0,
  committed in ``2ab07bf`` after this run), with the layer adjustments of
  ``ed2f927`` that R10 also has.

=================  =======  ===========  ==========  ============  ==============
stage              minutes  cells        area um2    setup SS ps   hold ps
=================  =======  ===========  ==========  ============  ==============
clock tree         16       102,102      14,185      -0.7          +8.3
global route       52       103,261      14,271      -8.6          +14.2 SS, -6.8 FF
=================  =======  ===========  ==========  ============  ==============

The clock-tree figures are the repair's own, with placement parasitics and a
10 ps hold margin. The global-route figures come from ``make stage-review
REVIEW_STAGE=5_1_grt`` (``runs/scripts/report_stage.tcl``), which routes
again with the flow's layer adjustments and reads the router's parasitics
at both corners.

Macro clocks
------------

The post-tree hook's lines, from the leaf net beside each macro and then one
level up::

  Flop mean clock arrival 285.3 ps
  u_interp/u_hpass_bank0  on clknet_5_9__leaf_clk_regs:  +30.1 ps   on clknet_4_4_0_clk_regs:   -0.1 ps
  u_interp/u_hpass_bank1  on clknet_5_1__leaf_clk_regs:  +25.8 ps   on clknet_4_0_0_clk_regs:   +0.1 ps
  u_interp/u_ref_bank0    on clknet_5_8__leaf_clk_regs:  +43.3 ps   on clknet_4_4_0_clk_regs:   +8.5 ps
  u_interp/u_ref_bank1    on clknet_5_0__leaf_clk_regs:  +29.6 ps   on clknet_4_0_0_clk_regs:   +5.9 ps
  u_inverse/u_delay_mem   on clknet_5_16__leaf_clk_regs: +39.4 ps   on clknet_4_8_0_clk_regs:  +12.4 ps
  u_result/u_level_mem    on clknet_5_31__leaf_clk_regs: +33.8 ps   on clknet_4_15_0_clk_regs:  +7.0 ps
  u_result/u_recon_mem    on clknet_5_20__leaf_clk_regs: +31.6 ps   on clknet_4_10_0_clk_regs:  +2.2 ps

``make check-clock-tree`` on ``4_cts.odb`` (``constraints/func.sdc``, after
repair) then passes::

  clock_macro_balance 10 macro clock pins, worst +22.3 ps from the flop mean (u_inverse/u_delay_mem/u_macro/wclk), limit 30 ps: PASS
  hold_buffer_share 6.32% of 14185.0 um2 cell area (12297 hold buffers, 0 delay cells, 896.5 um2), limit under 8%: PASS
  utilization_final 58.9% (started at 54%), limit 62%: PASS

Hold buffers
------------

Repair after the tree inserted 12,297 hold buffers for 7,342 endpoints (R08,
at eight threads: 8,341 for 7,487). A count of the pins that the hold
buffers drive (a scratch script over ``4_cts.odb``) gives 6,141 scan inputs
(``SI``) of SDFHx1, 294 data inputs and the rest in the logic: the shift
paths from one chain flop to the next carry nine tenths of the hold
buffers. The chains are ordered by location only, so neighbours in a chain
often sit on different gated branches. Ordering each chain by clock branch
as well would cut this; it changes the placement stage and is not done.

Global route
------------

Repair at global route took 13 minutes: 117 setup endpoints (34 buffers, 153
resized, 2 cloned) and 1,124 hold buffers; the incremental route that
followed ended with no overflow (M2 52.4%, M3 41.5%, M2 to M7 27.0%). Pin
access took 25 of the stage's 52 minutes.

Worst setup endpoints at SS after repair::

  u_rate_select/scale_digit[1][23]   -8.63
  u_rate_select/scale_digit[1][24]   -8.42
  u_rate_select/scale_digit[3][22]   -7.88
  u_inverse/digit_product[3][33]     -7.81
  wns max -8.6   tns max -81.5 ps

The forward-transform path that limited R08 (-49.4 ps) now meets. Worst
hold at FF is -6.75 ps on a register-file scan input; the misses at FF add
up to -48.8 ps.

Trial: chains by clock domain
-----------------------------

The same placement was stitched again with the chains ordered clock domain
by clock domain inside each half strip (``flow/scan_stitch.tcl`` of
``6470396``, run on ``3_place.odb`` by a scratch script, so after detailed
placement rather than after global placement as in the flow), and the tree
built again with the flow of R11. Shift paths by the clock of their two
flops after the tree, and the hold buffers on their scan inputs:

=====================  ===============  ===================
pair of flops          location order   domain order
=====================  ===============  ===================
same leaf net          3,139 (0%)       7,985 (0%)
same clock gate        2,439 (4%)       4,563 (3%)
different clock gates  8,128 (75%)      1,158 (32%)
=====================  ===============  ===================

After repair the tree stage had 1,651 hold endpoints in place of 7,342 and
3,187 hold buffers in place of 12,297; the hold-buffer share fell from 6.32%
to 1.72% of cell area, cell area from 14,185 to 13,521 um2 and utilization
from 58.9% to 56.5%. Setup (+0.2 ps) and hold (+9.1 ps) after repair were
as before. The domain order is kept; it changes the placement stage, so it
comes in with the next full run.

Decision: both changes are kept. Timing is close enough to start detailed
routing, which had to wait for R10's router to free the memory (about 30 GB
each). Not run: detailed routing, fill, GDS and sign-off.
