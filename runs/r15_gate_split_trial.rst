R15 gate split trial
====================

Every register-file entry has one clock gate for its 16 registers, and the
registers sit with their read trees, spread over most of the register file.
Each entry's centroid therefore falls near the register file's middle, and in
R13, R14b and R15 nearly all 132 gates of ``u_regfile`` and the tree's leaf
buffers below them stand in one 30 x 40 um box there, where R14b's detailed
route stalled (``runs/r14b_no_split.rst``). This trial splits each gate into
four, so that each copy clocks the four registers nearest it.

``flow/gate_place.tcl`` does the split before the tree when ``GATE_SPLIT`` is
above 1. The registers of each ``u_regfile`` gate are bisected by location,
along the longer side each time, and every group but the first gets a copy
of the gate on the same clock, enable and scan enable. Each gate is then
moved to the centroid of its group, as before. We ran it with
``GATE_SPLIT = 4`` on a copy of R15's ``3_place.odb`` (same commit, same
synthesis and placement), through ``make orfs-cts`` and ``make orfs-grt``
at four threads. R15 itself ran the same stages at eight threads without the
split. Thread counts differ, so the two are compared by class, not path by
path.

Tree
----

The split made 396 copies (the 128 entry gates and the four read-register
gates, 528 gates in all)::

  Entry gate copies: 396
  Entry gates moved: 528, by 47.7 um median and 96.4 um at most
  Registers behind a gate span 19.1 x 18.1 um median, 38.1 x 37.0 um at most,
    half-perimeter 36.9 um median and 66.7 um at most

==============================================  ==========  ==========
after the tree, placement parasitics            R15         split
==============================================  ==========  ==========
register clock pins over 35 ps at SS            804         16
worst register clock pin slew at SS             57.1 ps     50.7 ps
hold buffers from repair after the tree         5,697       3,303
setup / hold after repair                       -2.9 / +13.8  -0.9 / +13.8
==============================================  ==========  ==========

The tree builder still gave each four-register gate a root buffer and two
leaf buffers (1,536 BUFx12 in all), so the centre box lost its crowd of
gates but not its crowd of clock buffers.

Global route
------------

================================================  ==========  ==========
global route                                      R15         split
================================================  ==========  ==========
setup at the end of repair (margin 25 ps)         -21.4 ps    +19.8 ps
hold buffers inserted at global route             1,091       111
stage's last report, setup at SS (FLW-0009)       -23.3 ps    -116.5 ps
setup TNS, last report                            -112.0 ps   -1,290.7 ps
worst hold, last report                           -19.6 ps    +10.6 ps
gcells in the congestion report, overflow total   21, 23      49, 55
================================================  ==========  ==========

Repair met setup and hold with less work after the split, but the last
incremental route, which routes again every net that repair and the
detailed placement after it touched, put long detours into the register
file's centre. The worst path after it starts at ``u_regfile/r1_data[20]``,
whose QN drives 31.5 fF at 416 ps of slew into two loads 35 um apart (the
next scan register and an INVx1), about four times the wire that the
half-perimeter needs. The overflowed gcells lie at x 104 to 143 um and
y 59 to 91 um, and their nets are the subtree clock nets of the split gates,
write enables and the register file's buffered decode nets.

Subtrees removed
----------------

As a probe, the three buffers under each of the 512 entry gate copies were
removed from the tree's database (1,536 buffers), with each gate driving its
four registers directly, and the slews read at placement parasitics:

================  ==============  ========================  ============
entry gate        worst at SS     register pins over 35 ps  worst hold
================  ==============  ========================  ============
ICGx1 (as built)  190.1 ps        2,066                     -22.6 ps
ICGx3             68.1 ps         1,678                     -27.5 ps
ICGx5             50.7 ps         487                       -28.0 ps
================  ==============  ========================  ============

An ICGx5 serves four registers without a buffer, but the entry registers
then take their clock about 30 ps earlier than the tree had balanced them,
and the write-data paths into them are the block's tightest setup paths.
The probe was not routed.

Outcome
-------

The trial's flow left the split off (``GATE_SPLIT = 1`` in ``6f15083``):
it cures the entry clock slew at the tree and nearly halves the hold
buffers, but with three buffers under every copy the routing demand in the
register file's centre rose, and the last route of the global-route stage
lost 93 ps on detours. Removing only the two leaf buffers under each copy,
and keeping its root buffer to drive the four registers, left the slews at
placement unchanged in a probe on the trial database (18 pins over 35 ps at SS, 50.7 ps at worst) and the
worst setup and hold before repair as they were. That form is in the flow
since ``3c19012`` (``GATE_SPLIT = 4``, ``flow/post_cts.tcl``) and was run
through sign-off as R16 (``runs/r16_gate_split.rst``).
