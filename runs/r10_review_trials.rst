Trials on the R10 database: power grid, clock slew, ECO
=======================================================

Trials on the routed database of R10 (``5_route.odb`` and ``6_final.odb``
of the RTL of ``03815b8``) and on the R12 tree, which decided the flow
changes of commits ``10f1076``, ``91d95b5`` and ``84db198``. None of them
is a sign-off figure: each reads the R10 layout with a changed script, and
the first whole run with these changes is R13.

Static IR drop
--------------

``make ir-trial IR_TRIAL_PDN=<script>`` (``runs/scripts/ir_trial.tcl``)
strips the grid of the routed R10 database, builds it again from the given
script and runs the flow's static analysis (``analyze_power_grid
-source_type STRAPS``) with a trial switching activity of 0.2, so its
figures compare grids with one another and are not the sign-off ``ir``
figure (R10 at sign-off: 4.27% on VDD). The analysis runs at the slow
corner's 0.63 V; worst node of each kind, VDD:

=============================================  ==============  ==========  ===========
grid                                           register files  SRAMs       lowest cell
=============================================  ==============  ==========  ===========
R10 grid, rebuilt                              0.6012 V        0.6199 V    0.6049 V
M5 straps 1.08 um apart over the macros        0.6089 V        0.6223 V    0.6050 V
M5 straps 0.54 um apart over the macros        0.6096 V        0.6226 V    0.6050 V
M5 and M6 straps 1.08 um apart over macros     0.6026 V        0.6248 V    0.6059 V
M5 1.08 um over macros, M8 and M9 at 10.8 um   0.6197 V        0.6250 V    0.6106 V
=============================================  ==============  ==========  ===========

The last row is the committed grid (``flow/pdn.tcl`` of ``10f1076``) and
``make ir-trial`` on R10 reproduces it. Halving the M5 pitch over the
macros gains under 1 mV; the M8 and M9 pitch, which sets how many paths
the current has from the top metal down to M5, gains 11 mV at the register
files. In the analysis, each macro's current enters a node in the middle
of each of its M4 supply bars, and in R10 a single VDD M5 strap of the core
grid crossed each 8.36 um register file, which is why the register files'
own node sat 23 mV below their pins. The trial activity is higher than the
workload's, so the sign-off figure is expected to stay above 2% even with
the new grid: the SRAM macros draw about 2 mW on top of their Liberty
power (``doc/plan.rst``, Power).

Clock slew
----------

``make clock-slew CLOCK_SLEW_PS=60`` (``runs/scripts/clock_slew.tcl``) lists
the register clock pins whose slew at SS is over a limit, by leaf net. On R10:
127 of 13,721 clock pins over 60 ps on 37 leaf nets. 34 of these are
register-file entry leaves (BUFx12, fanout 8 or 9, sinks spread over
18 to 33 um by 26 to 41 um, worst 86.2 ps) and three are the register-file
macro clock nets (BUFx8, 67 to 69 ps). The clock nets already ran on M4 to
M7 (the platform's lowest clock layer is M4), so the slew is set by the
wire length of the leaf, not by its layer.

A trial of the tree on the R12 placement with ``-sink_clustering_max_diameter
20`` left the entry leaves as they were (256 leaves, median half-perimeter
57 um, largest 70 um), cut the clock cells from 3,025 to 2,299, and raised
the worst estimated clock slew from 79.7 to 132.9 ps and the hold buffers
from 2,595 to 3,180. It was discarded. Splitting each wide entry leaf in
two by location after the tree is the next step; it is not done.

ECO after routing
-----------------

Three trials of ``flow/eco.tcl`` on a copy of the R10 routed database, four
threads, each starting from -41.0 ps (TNS -0.55 ns) at SS:

* incremental global route started before repair (the committed version):
  repair stops on RSZ-0074 on one net of 51 pins (``u_forward/net10033``);
* repair before the incremental global route: the router crashes in
  ``grt::GlobalRouter::getPinGridPositions`` on a buffer removal;
* repair limited to Vt swap, sizing up and cell swap, with the global-route
  settings read after repair: the router crashes in
  ``grt::GlobalRouter::addDirtyNet`` from ``dbInst::swapMaster``.

The ECO stage therefore stays out of ``make signoff``.

Port registers
--------------

The post-tree step that buffers the clock of early port registers
(``flow/post_cts.tcl``, PORT REGISTERS) was run on the R12 tree at the
placement estimate: 473 port registers, none more than 25 ps before the
flop mean (earliest +19.3 ps), so it inserted nothing. With a trial window
of 8 ps it added one buffer for five ``ref_write_data`` registers, after
which none was early. Routed, R10 had two registers 45 ps early; R13 shows
what the step does on a routed tree.
