R12 chains by clock domain, through the tree
============================================

The clean-checkout CI run of commit ``6470396`` (chains ordered by clock
domain, macro clock balance and repair at global route in the flow; RTL of
``03815b8``) passed in 69 minutes, and its placement was taken through the
clock tree with the flow of the same commit, eight threads. The run was
stopped in global route to free the machine for the CI run of the frozen
RTL, so it ends at the tree.

=================  =======  ===========  ==========  ============  ==========
stage              minutes  cells        area um2    setup SS ps   hold ps
=================  =======  ===========  ==========  ============  ==========
clock tree         12       92,966       13,515      +0.2          +9.9
=================  =======  ===========  ==========  ============  ==========

The figures after the tree are the repair's own (placement parasitics, 10 ps
hold margin): 1,670 hold endpoints and 3,179 hold buffers, against 7,487
and 8,341 in R08 on a placement with chains in location order. The own
checks on ``4_cts.odb``::

  slvt_share 12.6% of 92966 cells (L 81252, SL 11714), limit 35%: PASS
  hold_buffer_share 1.71% of 13514.7 um2 cell area (3179 hold buffers, 0 delay cells, 231.7 um2), limit under 8%: PASS
  utilization_final 56.5% (started at 54%), limit 62%: PASS
  clock_macro_balance 10 macro clock pins, worst +22.4 ps from the flop mean (u_inverse/u_delay_mem/u_macro/wclk), limit 30 ps: PASS
  regfile_read_r3 65 endpoints, slack ps setup ss 168.5, hold ss 129.8, setup ff 454.1, hold ff 63.2: PASS
  regfile_write 2176 endpoints, slack ps setup ss 122.5, hold ss 32.9, setup ff 403.5, hold ff 9.9: PASS

The floorplan and scan check on this placement passes with chains of 1,714
or 1,715 flops (13,714 in all). This confirms the R11 trial in the flow
itself: after the tree, 9% fewer cells than R11 (92,966 against 102,102)
and 5% less cell area (13,515 against 14,185 um2).
