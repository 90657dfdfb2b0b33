R04 register-file reads after the fence change
==============================================

Run from commit ``9454fe8`` (squared error split) with the flow of that time,
and again from ``6a40dbb`` (R04b, a clean-checkout run of ``.ci/run``, which is
what CI places). Both reached detailed placement.

=====  =======  ========  ========  ================================================
run    commit   WNS ps    TNS ns    worst group
=====  =======  ========  ========  ================================================
R03    f25adc0  -68.2     -0.47     squared error pairs (register-file reads +168)
R04    9454fe8  -186.6    -8.60     ``u_regfile/r0_data`` (52 endpoints)
R04b   6a40dbb  -150.5    -3.16     ``u_regfile/r0_data`` (48), ``r2_data`` -73.8
=====  =======  ========  ========  ================================================

The squared-error path that limited R03 is met, and every other group is within
-6 ps. The register-file read paths, which had +168 ps in R03, now limit the
design. Lines from the R04b report::

  u_forward/r0_slot[1]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)      73.4
  u_regfile/_15383_/Y (OR5x1_ASAP7_75t_SL)                    399.4   slew 298.8
  u_regfile/wire12264/Y (BUFx24_ASAP7_75t_L)                  550.1   fanout 24
  u_regfile/r0_data[58]$_DFF_P_/D                             933.8   slack -150.5

Diagnosis. Between R03 and R04 the register-file fence was resized (its share
is now taken from the area before scan, and its density moved from 0.45 to
0.55). The fence is an inclusive region, so forward-transform cells also settle
inside it, and the layout picture shows the register-file cells pushed into the
four corners of the box around a diamond of other cells. The decode of the
registered binary read address (an OR5 per tile and row) then drives a long
buffered wire to 64 AND-OR inputs, where R03 had the same logic in a compact
block. A trial ``repair_timing`` on the R04 placement, run by hand and not part
of the flow, reached -15.1 ps worst and -0.07 ns total, most of it on these
reads.

Next, in order: register one-hot tile and row selects in the producers, so
that the read path starts at a flop and has no decode (the read stays one cycle
from a registered address); a fence over the forward transform and the register
file together instead of the register file alone; and timing repair at
placement as a flow step. The floorplan check also finds the fence at 52.4% density against 49.3% in the
rest of the core, where the plan asks for a lower density over the register
file. It stands in ``signoff/pending`` as ``floorplan_regfile_density``.

In R04b the ``ref_`` input captures have +144 ps and ``ref_ready`` +55 ps at
SS. Not checked: hold before the tree, and global route.
