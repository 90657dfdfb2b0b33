R14b clock tree settings for the entry leaves
=============================================

Each of the 128 register-file entries clocks 16 flops through its own
ICGx1, and the flops of one entry span about 57 x 35 um. The tree builder
gives every entry two leaves of eight or nine flops, about 60 um of
half-perimeter each, and these leaves carry all but one of the register
clock pins that miss the 60 ps clock slew limit at TT. We tried tree
settings that should shorten these leaves, on R14's placement, and judged
them by global route without repair.

How the entry leaves are built
------------------------------

TritonCTS builds one tree per gated clock net. It clusters sinks only on
nets of more than 200 sinks, so an entry net of 16 is never clustered,
and the H-tree alone cuts it. The H-tree stops as soon as a branch holds
fewer sinks than the fanout limit of the clock buffers, which is 15 when
no limit is set. An entry therefore stops after one level, at two
branches of eight. The CTS log of the current settings shows it:

::

  [INFO CTS-0028]  Total number of sinks: 16.
  [INFO CTS-0090]  Sinks will be clustered based on buffer max cap.
   Level 1
      Sinks per sub-region: 8
  [INFO CTS-0032]  Stop criterion found. Max number of sinks is 15.

The sink clustering options (``-sink_clustering_size``,
``-sink_clustering_max_diameter``) therefore change only ``clk_regs``
(1,944 sinks) and the larger gated nets, never the entry leaves. A design
fanout limit does reach them: TritonCTS reads ``set_max_fanout`` on the
design as the limit of its buffers, and with a limit of 8 the H-tree cuts
an entry twice, into four leaves of four flops. The limit holds for every
tree in the run. ``flow/pre_cts.tcl`` now sets it from
``CTS_LEAF_FANOUT`` (0, the default, sets none), and
``flow/post_cts.tcl`` raises it to 100,000 once the tree is built, since
OpenSTA cannot remove a design fanout limit. The raised limit is written to
``4_cts.sdc``.

Trials
------

All four start from R14b's ``3_place.odb``. (a) is R14b's own tree, built
with the flow of ``8afb27e``. (b) ran ORFS ``do-cts`` with the flow of
``0b7e1f8``, which differs from ``8afb27e`` only in documents, and (c) and
(d) with that flow and the ``CTS_LEAF_FANOUT`` hook of this branch, all at
four threads with the flow's hooks. Each tree then went through one
OpenROAD run that routes ``4_cts.odb`` globally without repair and
estimates global-route parasitics with the platform's ``setRC.tcl``.

* (a) The current settings. The tree is R14b's own ``4_cts.odb``.
* (b) ``-sink_clustering_size 8 -sink_clustering_max_diameter 25`` added
  to ``CTS_ARGS``.
* (c) ``CTS_LEAF_FANOUT`` = 8.
* (d) ``CTS_LEAF_FANOUT`` = 8 with ``-distance_between_buffers 100
  -branching_point_buffers_distance 10`` added to ``CTS_ARGS``, so that
  every branch point of the H-tree gets a buffer of its own.

Setup and hold are the global-route run's own, setup at SS and hold at FF.
The slews and clock arrivals come from three further OpenROAD runs, each
with one corner (the SS, TT or FF Liberty of the same cells), which read
``4_cts.odb`` and the SPEF written by the global-route run. "Entry leaves"
are the nets that clock the flops of ``u_regfile/g_tile*``. Their count
includes a few leaves that the tree builder shares with other flops.

===============================================  ===============  ===============  =============  ================
R14b placement, GRT without repair               (a) current      (b) clustering   (c) fanout 8   (d) (c) + branch
===============================================  ===============  ===============  =============  ================
clock buffers made by CTS                        1,954            1,950            3,194          4,502
clock buffers at GRT (all)                       2,021            2,021            3,294          n/a
hold buffers after the tree                      5,623            5,644            6,764          8,772
setup / hold after the tree (ps)                 +0.8 / +14.6     +6.1 / +14.9     +3.1 / +14.6   -10.2 / -3.0
flop mean clock arrival, tree (ps)               309.3            308.0            354.1          486.2
entry leaves                                     271              272              527            527
flops per entry leaf (median)                    8                8                4              4
entry leaf half-perimeter, median / max (um)     60.2 / 87.4      60.2 / 87.4      38.7 / 65.6    38.7 / 65.6
net above the leaf, half-perimeter, median (um)  28.1             28.5             47.7           20.2
setup at SS (ps)                                 -68.5            -99.7            -127.8         n/a
setup TNS at SS (ns)                             -3.35            -4.34            -32.31         n/a
hold at FF (ps)                                  -43.9            -130.7           -80.4          n/a
hold TNS at FF (ns)                              -1.60            -8.04            -2.88          n/a
register clock pin slew, SS (ps)                 233.6            246.8            128.1          n/a
register clock pin slew, TT (ps)                 226.3            241.5            121.7          n/a
register clock pin slew, FF (ps)                 223.3            239.9            119.0          n/a
pins over 60 ps at SS / TT / FF                  409 / 293 / 244  490 / 330 / 285  27 / 16 / 12   n/a
flop clock arrival at SS, min / max (ps)         344.8 / 537.0    342.4 / 580.6    396.4 / 618.4  n/a
===============================================  ===============  ===============  =============  ================

"After the tree" is the repair inside ``do-cts`` against its 25 ps setup
and 15 ps hold margins, and the flop mean clock arrival is the one that
``flow/post_cts.tcl`` prints, at SS with placement parasitics. The clock
buffers at global route also count the tree builder's delay buffers and
the macro clock buffers of ``flow/post_cts.tcl``. Every register clock
pin over 60 ps is an entry flop, apart from one pin in (a) and (b).

What we found
-------------

(b) leaves the entry trees exactly as they were, as the CTS log says. It
reclusters the larger gated trees instead, and global route then detoured
one of them: the worst hold path of (b) ends in the ``u_interp`` vlane
tree, where ``clkbuf_3_7_0_u_interp/vlane_clock`` drives 55.4 fF and takes
120 ps of wire delay at FF. Hold falls from -43.9 to -130.7 ps.

(c) does what was wanted on the leaves. The entry leaves hold four flops
over 38.7 um (median), and the pins over 60 ps at TT fall from 293 to 16.
The cost is the one R14's split paid. The entry root buffer now drives
four leaf buffers spread over the whole entry, with no buffer at the
first branch point, so the root net spans the entry (47.7 um median
against 28.1 um), and global route detours some of them:

::

  4   51.1   10.4   17.9  258.3 ^ clkbuf_0_u_regfile/g_tile[1].g_row[1].g_column[0].entry_clk/Y
  4   12.0   20.2  132.7  391.0 ^ clkbuf_2_0_0_u_regfile/g_tile[1].g_row[1].g_column[0].entry_clk/Y
                                -80.4   slack (VIOLATED)

The limit also adds a level to ``clk_regs`` and to the gate tree, so the
flop clock arrives about 45 ps later, and setup falls to -127.8 ps with
ten times the TNS. The worst setup path launches from ``u_forward`` at
510 ps and is captured by an entry flop at 427 ps.

(d) gives every H-tree branch point its own buffer. Each half-entry then
has a buffer of its own under the root, and the net above the leaves
falls to 20.2 um (median), shorter than in (a). The option holds for every
tree, though. The tree builder made 4,502 clock buffers and 175 delay
buffers, the flop mean clock arrival rose by 177 ps to 486.2 ps, and the
repair after the tree inserted 8,772 hold buffers and still ended at
-10.2 ps setup and -3.0 ps hold. Global route had not removed its
overflow after 21 extra iterations (the other three needed 9 to 11) and
was stopped after 13 minutes, so (d) has no global-route figures.

Recommendation
--------------

We keep the current settings, and ``CTS_LEAF_FANOUT`` stays at 0.

* Sink clustering options cannot shorten the entry leaves and are not
  proposed.
* ``CTS_LEAF_FANOUT`` = 8 is the only tree setting found that cuts the
  entry leaves (16 pins over 60 ps at TT instead of 293), but at global
  route it costs 36 ps of hold, 59 ps of setup and ten times the setup
  TNS, and 1,273 more clock buffers. It is on the branch as an option
  for later trials.
* What the entries need is a buffer per half-entry under the root, as in
  (d), without changing the rest of the tree. TritonCTS has no option for
  one net, so this needs a step after the tree that rebuilds only the
  entry subtrees: gate, root buffer, one buffer per half, and two leaves
  of four flops under each. It was not tried.
* In all three routed trees the worst hold path ends behind a clock net
  that global route made long (42.0 fF in (a), 55.4 fF in (b), 51.1 fF in
  (c)). A global-route rule or priority for these clock nets should be
  tried together with any tree change.

Not checked
-----------

* No trial was routed in detail or extracted, and sign-off was not run.
  All slews are global-route estimates. On R13 the estimate read about
  7 ps under sign-off on the worst entry pin (``runs/r13_gate_place_trial.rst``).
* The one-corner runs, which read the written SPEF, do not agree exactly
  with the global-route run. On (a) they read setup at SS as -56.1 ps, where the global-route run reads
  -68.5 ps, and FF slew 223.3 ps on ``g_tile[3].g_row[3].g_column[3]``,
  where the worst hold path of the global-route run shows 175.4 ps on
  another entry. Rows of the table are compared only with rows of the
  same kind.
* Global route without repair decides hold by which clock nets it detours,
  so one global route per setting is a small sample: (a) and (b) have the
  same entry trees and differ by 87 ps of hold on a net outside the
  register file.
* Repair at global route was not run, so the hold buffers that each
  setting would need there are not known.
* The shift and capture modes were not timed.
* By the stop rule, a design fanout limit between 9 and 15 would leave the
  entries as they are. Limits other than 8 were not run.
* The hooks with ``CTS_LEAF_FANOUT`` = 0 were not run again. With 0 they
  set no limit, and (a) is R14b's tree from before the hook.

Settings removed from the flow
------------------------------

``CTS_LEAF_FANOUT`` stayed at 0 through R24, so its hooks set no limit in
any run after this trial. The setting, its ``set_max_fanout`` in
``flow/pre_cts.tcl`` and the raised limit in ``flow/post_cts.tcl`` were
taken out of the flow after R24, and commit ``a0cb1a8`` still has them.
