R14 clock leaf split at global route
====================================

R14 was the first whole run of the registered entry enables. It ran
``make place`` in a clean clone of ``d1a5171`` and then, from the same
clone fast-forwarded to ``fd9b93b``, ``make signoff``. Nothing that
synthesis or placement reads changed between the two commits. The flow had
the new repair margins (setup 25 ps, hold 15 ps, slew 36%), the centre
fence at 50%, the entry gates placed at their flops before the tree, and
one round of the clock leaf split. The run was stopped in detailed routing,
because global route had already read the design as lost.

Stages
------

* Synthesis: 90,579 cells. The outline is the pinned one, 54.4% at the
  floorplan.
* Placement: the empty region at the fence's south-west in R13's density
  map is now a region of low density, about six bins of 10 x 10 um
  (``runs/r14_placement_density.png``).
* Tree: ``flow/gate_place.tcl`` moved 132 gates and 128 enable registers.
  The split took 263 leaves and brought the worst register clock pin at
  placement parasitics from 67.5 to 49.4 ps. Repair after the tree read
  -0.3 ps setup against its 25 ps margin and +14.7 ps hold, with 5,636 hold
  buffers (+2.6% area).
* Global route: repair_design added 870 buffers on 480 nets (+1.0%), and
  setup repair ended at -14.4 ps against its margin. Hold repair started
  at -173 ps on register-file scan inputs and stopped at -150.6 ps:

  ::

    final |  2 | 140 | 0 | +1.3% | -150.557 | -2709.672 | u_regfile/g_tile[0].g_row[0].g_column[3].value[8]$_DFF_P_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

  After the last incremental route the stage reported
  ``[INFO FLW-0009] Clock clk slack -314.535``.

Cause
-----

The same tree routed globally once more, without any repair, read setup
-103.4 ps and hold -147.0 ps, so the repairs did not cause it. The worst
hold path ends on a flop behind a split leaf of entry ``g_tile[3].g_row[1]
.g_column[0]``. Its entry root net joins the root buffer to two leaf
buffers and two split copies within a 67 um half-perimeter, yet it carries
62.0 fF, and its wire to ``clkbuf_split_111`` takes 195.2 ps at FF:

::

  4   62.0   10.3   18.0  237.8 ^ clkbuf_0_u_regfile/g_tile[3].g_row[1].g_column[0].entry_clk/Y
  4   16.4   26.8  195.2  432.9 ^ clkbuf_split_111/Y
                             -147.0   slack (VIOLATED)

The global router took the root net of ``g_tile[0].g_row[0].g_column[3]``
over 381 um of M2 to M7 and the trunk net ``clknet_1_1_0_clk`` over
296 um, for loads within 40 um. Every split copy hangs on its entry's root
net, so the root net now spans the whole entry across the most crowded part
of the register file, where it is detoured. Without the split the root net
only joins the gate to the tree's own two leaf buffers (R13: 33.6 um
median).

Fix
---

The split is off (``CLOCK_SPLIT_ROUNDS`` = 0, ``8afb27e``), and the next
run (R14b) takes R14's placement through the tree again. The clock slew on
the entry leaves, which the split was for, stays open. A split that gives
each copy its own buffer under the gate, rather than a branch of the root
net, has not been tried.

=================================  =========  =========  =========
global route, before repair        R13g       R14        R14b
=================================  =========  =========  =========
clock leaf split                   one round  one round  none
setup at SS (ps)                   -70.8      -103.4     -68.5
hold at FF (ps)                    -44.5      -147.0     -43.9
=================================  =========  =========  =========

R13g is R13's placement with the gates placed and one round of the split
(``runs/r13_gate_place_trial.rst``), routed again the same way. R14b is
R14's placement through the tree without the split (``8afb27e``), routed
globally once without repair in the same way. Its worst hold path still ends
behind an entry leaf of nine flops whose wire brings a 175 ps slew at FF to
the flop's clock pin, which is the clock slew miss the split was meant to
remove. Not
checked: whether the centre fence at 50% crowded the register file more
than R13's 45% did, since no run has the two fences on one netlist.

Settings removed from the flow
------------------------------

The split stayed off from ``8afb27e`` on and was taken out of the flow
after R24. ``CLOCK_SPLIT_PS`` (35 ps), ``CLOCK_SPLIT_SPAN_UM`` (35 um) and
``CLOCK_SPLIT_ROUNDS`` (0) in ``flow/config.mk``, the split loop in
``flow/post_cts.tcl`` and ``make clock-split-trial`` are gone, and commit
``a0cb1a8`` still has them. The split's procedures and the trial are kept
as ``runs/scripts/clock_split.tcl`` and ``runs/scripts/clock_split_trial.tcl``,
and the trial now takes the three figures on the command line. The hook
still reports the register clock pins over 35 ps at the slow corner after
the tree, as before.

The hook's comment held the split's earlier figures. With two rounds on
R13's placement (R13b), flops behind split leaves were clocked up to 119 ps
after their neighbours at global route, and repair left hold at -15 ps.
With one round (R13c), hold read -50.5 ps before repair and +10.0 ps after
it, with setup at -0.01 ps (``r13_first_frozen_signoff``). The routed slew of
R13's entry leaves was 1.0 to 3.0 times their placement estimate, so the
span decided most of the splits.
