R13 ECO trials
==============

The ECO stage (``flow/eco.tcl``, ``make eco``) repairs timing on the routed
database against its own extraction, so that it can run between detailed
route and the final report of every build. We ran it on a copy of R13's
``5_route.odb`` and ``5_route.sdc`` (the layout of ``84db198``) with the
scripts of this commit, four threads, on the shared machine beside five
other OpenROAD jobs. No trial produced a routed ECO database: the stage
works where there is nothing to repair, its edits work, and its detailed
route was stopped for memory.

The stage
---------

In the order the script runs them:

* ``load_design``, then extraction with the platform's RCX rules, written
  once and read at each corner with ``read_spef -corner``.
* If no corner has setup slack under ``ECO_SETUP_MARGIN`` or hold slack
  under ``ECO_HOLD_MARGIN`` (5 ps each in ``flow/config.mk``), the input
  files are copied to ``5_4_eco.odb`` and ``5_4_eco.sdc`` and the stage ends.
* ``remove_fillers``, ``grt::have_routes``, which loads the global-route
  guides kept in the database, and ``global_route -start_incremental
  -allow_congestion``. A database without guides stops the stage.
* The edits: ``repair_timing -setup`` and ``repair_timing -hold`` by
  default, or with ``ECO_EDITS = explicit`` the loops of
  ``flow/eco_edits.tcl``.
* Unchanged cells set ``LOCKED`` around ``detailed_placement``, then
  ``PLACED`` again. A Vt swap counts as unchanged, since the L and SL views
  of a cell differ only in their implant layers.
* ``odb::dbWire_destroy`` on each net whose pins changed or moved, then
  ``global_route -end_incremental``.
* ``detailed_route`` with the flow's arguments, ``filler_placement``,
  ``global_connect``, a second extraction and the slack table. The stage
  fails on any router violation, on an unrouted net, or where a missed
  figure ends worse than it started.

``make eco`` then copies ``5_4_eco.odb`` and ``.sdc`` over ``5_route``. The
target no longer runs the final report and GDS itself.

The explicit edits take the worst setup paths, and on each path try the
stage with the largest cell delay first: the SL flavour of an L cell, else
the next drive of the same family and Vt (``dbInst::swapMaster``, which is
what ``replace_cell`` does). A change is kept if its endpoint gains and
neither setup nor hold TNS gets worse. For hold, a BUFx2 goes in front of
each early endpoint (``insert_buffer -load_pins``, ``-buffer_name``,
``-net_name``) and steps up through HB1xp67 to HB4xp67 while the endpoint
keeps its setup margin. The edits are written to
``reports/.../5_4_eco_edits.tcl``. Note that this OpenROAD has no
``size_cell``.

Parasitics
----------

The ASAP7 rules hold one process corner, so one extraction serves both
timing corners. The flow's final report and sign-off do the same: R13's
sign-off ``SS.spef``, ``TT.spef`` and ``FF.spef`` are one file three times,
equal to the flow's ``6_final.spef`` apart from the date and the hierarchy
divider. The stage's own extraction reproduces sign-off's misses::

  ECO before slow  max worst    -71.8 ps  total    -1060.3 ps
  ECO before slow  min worst     15.3 ps  total        0.0 ps
  ECO before fast  max worst    136.4 ps  total        0.0 ps
  ECO before fast  min worst     -7.0 ps  total      -19.5 ps

=====================  ================  ====================
figure                 stage, R13        sign-off, R13
=====================  ================  ====================
setup, slow / SS       -71.8 ps          -71.8 ps
setup TNS, slow / SS   -1.06 ns          -1.06 ns
hold, fast / FF        -7.0 ps           -7.0 ps
hold TNS, fast / FF    -19.5 ps          -19.5 ps
setup, fast / FF       +136.4 ps         +144.8 ps
=====================  ================  ====================

The fast setup figure differs by 8.4 ps. We did not trace it. The flow SDC
leaves ``scan_en`` free, so it times paths that sign-off's ``func`` mode
does not.

Why repair now runs
-------------------

R13's fourth trial crashed in its first sizing move (signal 11 in
``grt::GlobalRouter::addDirtyNet`` from ``GRouteDbCbk::instItermsDirty`` and
``dbInst::swapMaster``). The router's database callback reaches into its
table of nets, which is empty until the router is set up. Here
``grt::have_routes`` builds the grid and nets from the guides that the
global-route stage left in the database (92,932 nets), and
``global_route -start_incremental`` runs before the first edit. With that,
neither the crash nor RSZ-0074 came back, in both trials with edits.

Trials
------

The commands, from the repository with R13's results copied into
``build/flow``::

  make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$PWD/build/flow \
    DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R" NUM_CORES=4 \
    run RUN_SCRIPT=<script> RUN_LOG_NAME_STEM=<name> [ECO_EDITS=explicit]
  make eco NUM_CORES=4 ECO_SETUP_MARGIN=-100 ECO_HOLD_MARGIN=-100

T1 and T2 ran copies of ``flow/eco.tcl``. T1's copy holds the same two
``repair_timing`` lines and counted only the wires that it removed itself.
T2's copy sources the committed ``flow/eco_edits.tcl``, stops after
``global_route -end_incremental`` and reports slack there. T3 and T4 ran
the committed target and script. Figures after the edits are OpenROAD's
own at that point: extracted wires on unchanged nets, global-route
estimates on changed and new ones (for T1, the last line of each repair
table).

=====  ==============================  ========  ========  ===========  ==========  =======================
trial  edits                           time      memory    setup slow   hold fast   routing
=====  ==============================  ========  ========  ===========  ==========  =======================
T1     ``repair_timing``: 38 resized   29:39     38.0 GB   +6.0 ps      +5.0 ps     stopped at 20% of the
       (18 drive, 20 Vt), 1 buffer,    stopped                                      first pass
       4 pin swaps, 35 hold buffers
T2     explicit: 58 cells (34 drive,   5:07      4.4 GB    -21.7 ps     +5.0 ps     not run (trial copy)
       24 Vt), 38 delay cells
T3     none (margins -100 ps)          1:58      2.6 GB    -71.8 ps     -7.0 ps     none, output identical
T4     none (database without guides)  2:07      3.2 GB    n/a          n/a         stopped with an error
=====  ==============================  ========  ========  ===========  ==========  =======================

Times are wall clock of the whole ORFS ``run`` and memory the peak resident
set (``/usr/bin/time -v``).

T1, ``repair_timing``. Setup repair started from 78 endpoints under the
5 ps margin and ended at +6.033 ps, hold repair from 38 endpoints at
-7.033 ps to +5.036 ps::

  [INFO RSZ-0040] Inserted 1 buffers.
  [INFO RSZ-0051] Resized 38 instances: 18 up, 0 up match, 0 down, 20 VT
  [INFO RSZ-0043] Swapped pins on 4 instances.
  [INFO RSZ-0032] Inserted 35 hold buffers.

Detailed placement moved 55 cells, at most 2.5 um (HPWL +0%). The wire
count of this copy read 0: the nets that repair changed had no wires left
by then, since the incremental router had routed them again. The committed
script counts changed nets and removed wires apart. Then the detailed
router::

  [INFO DRT-0084]   Complete 57557 groups.
  [INFO DRT-0267] cpu time = 00:48:04, elapsed time = 00:15:08, memory = 4988.64 (MB), peak = 5008.47 (MB)
  [INFO DRT-0184] Done with 455653 vertical wires in 8 frboxes and 332889 horizontal wires in 6 frboxes.
  [INFO DRT-0195] Start 0th optimization iteration.
      Completing 10% with 0 violations.
      elapsed time = 00:02:42, memory = 16297.80 (MB).
      Completing 20% with 0 violations.
      elapsed time = 00:06:57, memory = 31213.12 (MB).

We stopped it there, when the machine's free memory had fallen to 1 GB with
the other jobs. The router took pin access for every cell and assigned
tracks to as many wires as R13's own route did (455,579 vertical), so with
the kept wires it still works as a detailed route of the whole block. R13's
first pass reached 20% in 2:42 with eight threads; at this pace the ECO's
first pass would take about 45 minutes, and the passes after it are not
known. The "0 violations" lines say nothing yet, since R13's first pass
showed the same before ending at 35,009.

T2, explicit edits. Setup in four rounds::

  ECO setup round 1: 78 endpoints under 5 ps, 54 cells changed, worst -41.4 ps
  ECO setup round 2: 2 endpoints under 5 ps, 2 cells changed, worst -39.4 ps
  ECO setup round 3: 1 endpoints under 5 ps, 1 cells changed, worst -23.8 ps
  ECO setup round 4: 1 endpoints under 5 ps, 1 cells changed, worst -21.7 ps

One endpoint is left at -21.7 ps, which ``repair_timing`` closed with a
buffer and pin swaps that the explicit edits do not make. The hold cells
were 35 BUFx2, 1 HB1xp67 and 2 HB2xp67; the worst endpoint
(``u_regfile/g_tile[0].g_row[2].g_column[2].value[6]$_DFF_P_/SI``) took an
HB2xp67 and read +6.9 ps hold with 611.7 ps of setup slack. 172 nets
changed, and 134 of them still had wires, which the script removed. A first
version of the loop, one change for each endpoint and round, ended eight
rounds at -23.5 ps with 72 changes.

T3, nothing to repair. With both margins at -100 ps the stage read the
misses above, printed
``ECO: no setup slack under -100 ps and no hold slack under -100 ps, database unchanged``
and ``make eco`` put back a ``5_route.odb`` and ``5_route.sdc`` identical to
the input (``cmp``). An earlier version wrote the database out of OpenROAD
instead, which came to 241 MB against 182 MB, since the extracted RC network
is stored with it.

T4, a copy of ``5_route.odb`` with every net's guides cleared. The stage
stopped with ``Error: eco.tcl, 115 ECO: the routed database holds no global
route guides`` and ``make eco`` failed without copying anything.

What failed or went unchecked
-----------------------------

* No run reached a routed ECO database, so there are no extracted figures
  after an ECO, no router violation count, and no sign-off run of one. The
  steps after ``detailed_route`` (fill, ``global_connect``, the second
  extraction, the check on worse figures, ``destroyParasitics`` before the
  write) have not run in the stage. ``destroyParasitics`` was tried on its
  own on a written database.
* The router violation count reads the DRC report's ``violation type``
  lines; on R13's report of the fifth router pass it counted 17, as there
  are, and 0 on the final one. It has not run on an ECO.
* DRT-1231 (the router stopping on a pin without access) was not met, so
  the stage has no handling for it.
* T1's phase times come from reading its log as it ran, on a loaded
  machine.
* ``repair_timing`` judges its changes with global-route estimates on the
  changed nets, so its +6.0 ps and +5.0 ps hold only until the nets are
  routed.

For ``make signoff`` this means two minutes and 2.6 GB on a build with
nothing under the margins, and on a build with misses about another detailed
route of the whole block (pin access, then passes at R13's memory of about
30 GB or more). At the default margins R13 itself would take the long way.
A Vt swap keeps every wire, so a setup repair made only of swaps could skip
routing altogether. T2's 24 Vt swaps show the kind of change, but this mode
was not tried.
