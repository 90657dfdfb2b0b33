R13 first whole run of the frozen RTL
=====================================

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit
``84db198`` (the frozen RTL of ``7520371`` with the flow of ``10f1076``,
``91d95b5`` and ``84db198``), eight threads, every stage from synthesis to
GDS, the hand-off views, ``signoff run signoff/dalea_ifs.toml --record`` and
the project's own checks with their bad cases. Started 13:18 UTC on
2026-12-21.

Against R10, the flow of this run has: repair at global route (R11), each
macro's clock buffer moved up the tree until it arrives within 15 ps of the
flop mean (R11), chains ordered by clock domain (R12), the M5 macro grid
and M8/M9 straps at 10.8 um, a port buffer on each ``scan_out``, a clock
buffer for port registers more than 25 ps early, and repair 15% under the
slew limit (``runs/r10_review_trials.rst``).

Stages
------

The table holds the stages that the run had finished when this record was
last written. Figures up to global route are the flow's own (the repair's closing line,
placement or global-route parasitics at both corners, 10 ps hold margin).

=================  =======  ===========  ==========  ============  ==========  ========
stage              minutes  cells        area um2    setup SS ps   hold ps     overflow
=================  =======  ===========  ==========  ============  ==========  ========
synthesis          15       89,667       13,980      n/a           n/a         n/a
floorplan          2        n/a          14,037      n/a           n/a         n/a
placement          23       90,028       14,995      n/a           n/a         n/a
clock tree         11       92,833       15,586      +0.025        +10.0       n/a
global route       19       93,475       15,868      +0.020        +10.0       0
=================  =======  ===========  ==========  ============  ==========  ========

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
the commit that follows this run (``flow/clock_split.tcl``, the macro clock
buffer as a BUFx12):

* ``make clock-split-trial`` on ``4_cts.odb``: at placement parasitics with
  the clock wire on M5, the register clock pins read at most 59.5 ps at SS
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
