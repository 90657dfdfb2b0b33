R08 clock tree and global route with registered read selects
============================================================

The CI placement of commit ``03815b8`` (a clean-checkout run of ``.ci/run``,
eight threads, which gave the same +7.9 ps as R07) taken through the clock
tree and global route with the flow of ``6fbd7a3``, eight threads. Timing
repair at global route is skipped in this flow (R06), so the global-route
figures are before any repair there.

=================  =======  ===========  ==========  ============  ==========
stage              minutes  cells        area um2    setup SS ps   hold ps
=================  =======  ===========  ==========  ============  ==========
placement          n/a      86,711       12,718      +7.9 ideal    n/a
clock tree         16       102,709      14,229      +0.6          +9.3
global route       21       102,709      14,229      -49.4         -6.2 FF
=================  =======  ===========  ==========  ============  ==========

After the tree, repair (both corners, 10 ps hold margin, placement
parasitics) took 8 minutes, inserted 8,341 buffers (+6.1% area) and left no
setup or hold miss. Global route has zero overflow, at 45.7% usage on M2,
36.4% on M3 and 24.7% over M2 to M7, with 750,139 um of wire. The
register-file entry clock nets keep normal spacing (``flow/route_rules.tcl``).
With the router's parasitics (``make stage-review REVIEW_STAGE=5_1_grt``,
``runs/scripts/report_stage.tcl``), hold is +11.9 ps at SS and -6.2 ps at
FF (TNS -56 ps), and setup at FF is +126.9 ps.

At global route the worst setup path is a forward-transform product,
``u_forward/coefficient[3][13]`` to ``digit_product[3][66]``, -49.4 ps, TNS
-1.98 ns. The coefficient flop drives 51 loads through a placement buffer,
and the path loses 57 ps to skew between two gated branches: the launch
flop's clock arrives 389 ps after the edge and the capture flop's 332 ps. The register-file reads, which
limited R06 at -89.7 ps, are not among the failing paths. Report lines::

  clk period_min = 882.39 fmax = 1133.28
  setup skew 253.70 (u_interp/v1_valid at 401.57, u_interp/u_vlane_gate at 172.88)
  wns max -49.39   tns max -1980.26

The project's own checks on ``4_cts.odb`` (``make check-*`` with
``CHECKS_ODB``, placement parasitics, ``constraints/func.sdc``)::

  slvt_share 11.4% of 102709 cells, limit 35%: PASS
  hold_buffer_share 6.61% of 14229.2 um2 cell area (12904 hold buffers), limit under 8%: PASS
  utilization_final 59.1% (started at 54%), limit 62%: PASS
  regfile_read_r3 65 endpoints, slack ps setup ss 168.2, hold ss 120.4, setup ff 451.0, hold ff 58.8: PASS
  regfile_write 2176 endpoints, slack ps setup ss 127.0, hold ss 32.5, setup ff 396.0, hold ff 9.8: PASS
  clock_macro_balance 10 macro clock pins, worst +51.3 ps from the flop mean (u_recon_mem wclk), limit 30 ps: FAIL

The clock check measures insertion at SS over 13,714 flops from 172.2 to
267.3 ps (mean 223.7 ps, spread 95.1 ps). The macros' clock pins come 31 to
51 ps after the flop mean. A trial run of the tree with each macro's pins on
the leaf net of its nearest ungated register, in place of a buffer of its
own, gave the same offsets (+33.2 to +53.5 ps) and worse hold after repair
(-21.3 ps), so it was not kept. The macros are clocked like the ungated
registers beside them, and those are late against the mean because the gated
branches arrive earlier.

Findings for the next run:

* The gated branches are not balanced with the free ones (253.7 ps of setup
  skew at global route). It costs setup on paths that start behind one gate
  and end behind another, and it drives the hold buffers.
* The macros follow the ungated registers, so balancing the gated branches
  should also bring the macros within 30 ps of the mean.
* With repair at global route, R06's incremental route stopped on
  congestion. The repair at this stage needs either a smaller change set
  (setup only, hold left to the post-route ECO) or the ECO alone.

Not run: detailed routing, fill, GDS and sign-off.
