R02 first placement, four lanes
===============================

The first full run through detailed placement, at ``LANES`` = 4, from commit
``ba3862d``, with scan flops swapped in after the floorplan, clock gates, 5%
OCV, 25 ps setup uncertainty and ideal clocks at the SS corner.

Result: worst slack -252.3 ps, TNS -39.9 ns, 115,928 cells, 15,554 um2 of
standard cells, 13.2% SLVT. The register-file read paths had +89 ps and the
``ref_`` input captures +155 ps.

Lines from the report::

  u_inverse/u_column_idct/rotated[2][16]$_DFF_P_/D   779.69  1032.00  -252.31 (VIOLATED)
  u_interp/g_vlane[2].u_lane/result[3]$_SDFF_PP0_/D 779.86  1000.91  -221.05 (VIOLATED)
  ref_ready (out)                                    266.0    418.0   -152.0  (VIOLATED)

Worst slack by group:

======================================  ========
group                                   slack ps
======================================  ========
inverse DCT rotations, column and row   -252
vertical filter lane result             -221
``ref_ready``                           -152
forward coefficients, quantizer         -152
dequantizer                             -125
rate and select, lambda times rate      -100
======================================  ========

Diagnosis. The inverse DCT did its constant multiplies, sum and Round2 in one
stage. The constant products written as ``x * 1567`` mapped to deep trees, and
the ripple adder behind them (the map has no fast adders) added 300 ps. The
vertical lane summed eight products, rounded and clipped in one cycle.
``ref_ready`` was a flop in intake ANDed with ``ports_open``, which came from
the reset synchronizer at the south edge through its test-mode mux and a long
wire, against the 266 ps that the 542 ps output budget leaves.

Fix (commit ``f25adc0``): products and sums in stages of their own in the
inverse DCT (3 to 4 stages), quantizer and dequantizer (2 to 3), the filter
lanes (2 to 3, with a carry-save stage); each ready pin is one flop that already
includes the next port-enable value, plus one gate. Latency rose from 32 to 36
cycles. The layout picture showed the interpolator filling the west half as
planned, with the register-file cluster at lower density in the middle.
