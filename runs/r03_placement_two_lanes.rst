R03 placement, two lanes
========================

Run from commit ``f25adc0`` (``LANES`` = 2, pipelined chain), through detailed
placement at SS with scan flops and ideal clocks.

The first try stopped in detailed placement (``DPL-0036``, 81 cells, most of
them repair buffers of the register file). Repair had placed the buffers inside
the register file's fence after its members were chosen, and the detailed
placer keeps every cell that is not a member out of a fence. A hook before
detailed placement (``flow/fence_adopt.tcl``) now adds every movable cell whose
centre lies inside a fence to it.

Result: worst slack -68.2 ps, TNS -0.47 ns, worst hold -16.3 ps (ideal clocks,
before the tree and hold repair), 86,232 cells, 12,781 um2, 11.6% SLVT.
Register-file reads +168 ps, ``ref_ready`` +62 ps.

======================================  ========  ========
group                                   R02 ps    R03 ps
======================================  ========  ========
inverse DCT rotations                   -252      met
vertical filter lane                    -221      met
``ref_ready``                           -152      +62
squared error pairs                     met       -68
rate and select, tile rate              -100      -23
======================================  ========  ========

Diagnosis. The remaining path starts at ``recon_error``, an SDFHx1 driving 27
loads (175 ps clock-to-Q at 320 ps slew), then two squares and an add. The
resizer could not upsize it because the scan flops were on the dont-use list.

Fix: each square gets its own stage and the four join the running sum in the
next (commit ``9454fe8``, latency unchanged at 36), and SDFH cells are removed
from the dont-use list so repair can size scan flops.
