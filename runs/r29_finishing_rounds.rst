R29: finishing rounds at global route, and the mended design signed off
=======================================================================

R28 (``r27_release_faults``) took the mended design of ``60a9d84`` through
global route, whose hook ended with 34 pins over the 320 ps slew limit and
-19.8 ps of setup at the estimate, all in ``u_regfile``. This record reads
that database, gives the change that the flow took from it, and records R29,
the clean-clone run of the mended design with that change.

R28's global-route database
---------------------------

On R28's ``5_1_grt.odb`` with global-route parasitics at the slow corner:

* The 34 pins over the limit are in ``u_regfile``: 15 between 414.6 and
  458.3 ps, mostly the B2, C1 and A1 inputs of the read and write AND-OR
  cells and one scan input (``g_tile[2].g_row[0].g_column[3].value[5]``
  SI, the worst), and 19 between 346.1 and 390.4 ps, among them two entry
  clock gates' ENA pins. R28's third pass read 20 pins over the limit on
  its new route, repaired at the 50% margin (189 buffers in 111 nets, 145
  hold buffers) and read 34 after the incremental route of the nets it
  changed. Which of the 34 were among the 20 was not read; that the
  incremental routes took repaired nets the long way round the congested
  tiles is the reading of ``r21_fresh_route`` and ``r22_two_passes``, not
  shown again here.
* The worst setup path runs from ``u_forward/w1_row[1]`` through fourteen
  cells, nine of them placement and repair buffers, into the register
  file's write path to ``g_tile[1].g_row[1].g_column[0].value[11]``
  (-19.8 ps). One step on it, a BUFx24 driving 25 loads and the wire to a
  BUFx2 among them, takes 106 ps. The launch flop's
  clock arrives 460.9 ps after the edge, through the forward unit's gate
  and two buffer levels below it, and the capture flop's at 370.4 ps, so
  the path gives up 90 ps to skew. That was not changed here.

Each pass of the hook routes the whole design again before it repairs, and
the passes did not converge on this placement: a new route of the state
that pass 1 left (0 pins, -0.1 ps) read 29 pins and -59.7 ps. The hook
ended on an incremental route of its last repair with nothing after it to
catch what that route did.

Change
------

``b135874`` adds finishing rounds at the end of the hook
(``flow/post_grt_procs.tcl``, ``POST_GRT_FINISH_ROUNDS`` = 3): on the route
that the hook left, with no new route of the whole design, a round repairs
slew at the later passes' 50% margin, setup at the flow's 40 ps margin by
sizing, Vt swaps and pin swaps only (no buffer is added or removed, so no
net is made or merged), and hold, places the changes and routes the changed
nets incrementally. The rounds stop as soon as no pin is over the slew limit
and setup and hold are met at the estimate. A run whose hook already ends
clean, as R25's did, is not changed by them. The hook's procedures moved to
``flow/post_grt_procs.tcl`` so that a probe can run them on a saved
database.

Probe on R28's database
-----------------------

``runs/scripts/grt_finish_probe.tcl`` runs the finishing rounds on R28's
``5_1_grt.odb`` and its route, with the stage's routing rules, dont-use
list, placement padding and propagated clocks, and writes the result
elsewhere. At two threads::

  make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=<work> \
    RESULTS_DIR=<R28 results> \
    DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R" \
    run RUN_SCRIPT=$PWD/runs/scripts/grt_finish_probe.tcl \
    RUN_LOG_NAME_STEM=grt_finish_probe GRT_PROBE_ODB=<out>.odb NUM_CORES=2

=====================  ==========  ======  ======  ==============
hook report            data pins   setup   hold    clock, SS
                       over limit  ps      ps
=====================  ==========  ======  ======  ==============
R28's stage, loaded    34          -19.8   +15.0   53.3 ps, 0 over
finishing round 1      0           +26.8   +14.2   53.3 ps, 0 over
=====================  ==========  ======  ======  ==============

One round, 235 s: repair_design found 23 slew violations at the 50% margin
and inserted 32 buffers in 22 nets (5 resized); repair_timing found 85
endpoints under the 40 ps setup margin and changed 147 cells (44 up in
size, 103 to SLVT) and swapped pins on 18, leaving setup at +26.8 ps (it
reports the margin not reached); hold repair added 2 buffers. The second
round was not needed. A first try of the probe without the stage's dont-use
list, padding and propagated clocks gave the same report lines with hold
+15.0 ps; it was run again with them, and only the figures above count.

R29: the mended design from a clean clone
-----------------------------------------

R29 is ``make signoff SIGNOFF_ARGS=--record NUM_CORES=14`` in a clean clone
of ``b135874``, started at 23:23, with the locked limits beside it as CI
places its checkout. After ``60a9d84``, R28's commit, ``b135874`` changes
only the global-route hook and its setting, so every stage up to the tree
is R28's: the stage logs give the same database hashes for placement
(``c395de13``) and the tree (``ae5ceaed``), and the global-route hook's
reports up to its clock leaf round are R28's line for line. Other work
shared the machine: the finishing-round probe (two threads) during
placement and a CI run of ``c07fd89`` during global route.

==================  =======  =====================================================
stage               minutes  figures
==================  =======  =====================================================
synthesis           7        91,015 cells, as R28
floorplan           4        203.04 x 144.72 um die
placement           31       same database as R28
clock tree          22       same database as R28
global route        92       hook reports as R28's to the clock leaf round (34
                             pins, -19.8 ps, +15.0 ps); finishing round 1: 32
                             buffers in 22 nets, 148 resizes, 18 pin swaps, 2
                             hold buffers; 0 pins over the limit, setup
                             +26.8 ps, hold +14.3 ps; no second round
detailed route      111      0 violations (39,548 after the first pass), peak
                             36,445 MB, 691,052 um of wire
ECO (Vt swaps)      1        extracted setup at SS -8.7 ps before, +6.5 ps
                             after, 2 setup swaps and 1 clock leaf driver;
                             fast-corner hold +2.3 ps, reported only
==================  =======  =====================================================

Times are from the stage logs (``runs/scripts/stage_times.sh``). The
finishing round on the stage's own state gave the probe's figures on R28's
database within 0.1 ps (hold +14.3 against +14.2 ps; 148 resizes against
147), at fourteen threads against two.

Sign-off
--------

``signoff run`` in the run judged every class but ``record`` by 05:04 (the
own checks were still running when this was written, and are not recorded
here). Two classes failed, so the mended design is not signed off:

* ``slack``, 48 of 54 items: hold in ``shift`` and ``capture`` at SS, TT
  and FF misses by 0.4, 0.1 and 4.0 ps on one endpoint, ``rst_n`` to
  ``u_reset_sync/sync_first`` D. In those modes ``rst_n`` is a tester
  input, and sign-off times the first stage's hold from the tester's early
  input delay. ``60a9d84`` gave ``constraints/flow.sdc`` a hold false path
  from ``rst_n`` to that pin, so no stage repaired it; release 1.0's flow SDC
  had none, and its repair covered the path. The false path is removed at
  the head; no layout has been made with that change.
* ``rtl``, 5 of 6 items: ``registers: 1358 of 14064 registers' next states
  differ from the RTL``, the first named ``u_rate_select.queue_cost[1][0]``
  to ``[1][13]``. Release 1.0 passed this class; ``equiv`` (6 of 6) and
  ``gatesim`` (24 of 24, the bench on the synthesized and final netlists)
  passed in the same run. The run's ``rtl/points.txt``, read in full after
  the run, has 1,626 lines: 40 ``differs registers``, all of
  ``u_rate_select.queue_cost[1][0]`` to ``[1][39]``; 1,318 ``unmatched
  registers`` (the 1,358 of the verdict are these and the 40); 210
  ``undecided registers`` (the first ones ``u_forward.coefficient[1][0]``,
  ``u_forward.digit_product[2][66]``); and 58 registers with no partner, 41
  of the netlist (``u_rate_select.queue_cost[0][40]`` to ``[0][79]`` and
  ``u_intake.north_kind[2]``) and 17 of the RTL (bits 1 and 2 of the inverse
  transform's products by 1567, bits 0 and 1 of the interpolator lanes'
  ``sum_q``, and ``u_intake.north_kind[0]``).

  Cause. The RTL declares ``queue_cost`` as an array of four 40-bit words.
  Synthesis read it as a memory (``memory width 40 size 4 \queue_cost`` in
  ``1_1_yosys_canonicalize.rtlil``) and merged its words in pairs:
  ``1_2_yosys.v`` holds ``queue_cost[0][0]`` to ``[0][79]`` and
  ``queue_cost[1][0]`` to ``[1][79]``, while the other six fields of the
  packet queue keep four words each. By those names the netlist's
  ``queue_cost[1][0]`` to ``[1][39]`` would hold the RTL's third word, which
  the check paired by name with the second; the 1,318 unmatched registers
  were not traced one by one. Release 1.0's queue had three
  words; its netlist was not rebuilt to see how synthesis named them.
  ``cba888b`` declares ``queue_cost`` as a packed array, and synthesis then
  gives ``queue_cost[0]`` to ``[159]``, one register for each RTL bit; R30
  (``r30_queue_names.rst``) is the layout with that change. The unpartnered
  ``north_kind`` bits, which synthesis renumbered, were a note and not a
  failure, and are left as they are.

Every other class that had ended passed: ``lock`` (judged), ``placement``,
``size``, ``grid``, ``bench``, ``structure``, ``design``, ``crossings``,
``equiv``, ``coverage``, ``macros``, ``mutants``, ``gatesim``, ``lvs``,
``electrical``, ``parasitics``, ``corners``, ``power``, ``drc``, ``ir``,
``exceptions``, ``constrained``, ``clocks`` and ``sdc``. No release run was
made, and ``runs/signoff.csv`` stays R25's.

``runs/r29_routed.png`` and ``runs/r29_routed_density.png`` are
``flow/route_image.tcl`` on R29's final database, run beside the views.
