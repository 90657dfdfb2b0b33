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
