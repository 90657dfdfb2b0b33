Run table
=========

Setup is at the SS corner with 5% OCV and 25 ps setup uncertainty, with ideal
clocks before the tree. Hold is the worse of SS and FF after the tree; before
it, hold is reported for reference only, since hold repair runs after the
tree. R06 runs on the R05 placement (RTL of ``9454fe8``) with the flow of
``6fbd7a3``; its detailed route was stopped in the second pass, and its DRC
figure is the router's violation count at that point. R08 takes the CI
placement of ``03815b8`` through the tree and global route with the flow of
``6fbd7a3``; hold after the tree there is the repair's own figure with a
10 ps margin. R09 is the macro clock trial inside the R08 record. R10 continues R08's tree
of the ``03815b8`` placement through routing, GDS and the first whole
sign-off run (setup and hold from sign-off, DRC from the router and the
deck). R11 takes
the same placement with the flow named in its row, at four threads. R12 is
the CI placement of ``6470396``. R13 is ``make signoff`` from a clean clone
of ``84db198`` (frozen RTL), eight threads, every stage; its clock-tree and
global-route figures are the repair's own (+0.025 and +0.020 ps), its
sign-off row the sign-off tool's, and its areas up to routing include the
macros (the flow's design area), the sign-off area cells only. R13b and
R13c take R13's placement through the tree and global route with the clock
leaf split by span, in two rounds and in one, and their figures are the
repair's own; R13b's detail-route row is ``make stage-review``
(``runs/scripts/report_stage.tcl``) on its final database (extracted
parasitics, cell area). R13g takes the same placement
through the tree and global route with the entry clock gates placed before
the tree and one round of the split, at four threads; its figures are the
repair's own. R14 is ``make place`` in a clean clone of ``d1a5171`` and
``make signoff`` from there after a fast-forward to ``fd9b93b``, which
changed nothing that synthesis and placement read; its tree figures are
the repair's own against margins of 25 ps (setup) and 15 ps (hold), and
its global-route setup is the stage's last report after the final
incremental route. It was stopped in detailed routing. R14b takes R14's
placement on with the flow of ``8afb27e`` (split off) in a clone with R14's
results up to placement copied in; its tree and global-route figures are
read the same way, and its global-route hold is the repair's own, before
the final incremental route. Its detail-route row is the router's count
after the fourteenth pass, where the run was stopped. R15 is ``make
signoff`` in a clean clone of ``325a685`` at eight threads up to its ECO,
which failed, and the final report, views and sign-off from the routed
database after a fast-forward to ``3e64bc5``; its tree figures are the
repair's own, its global-route figures the stage's last report. R15s is
the gate split trial on R15's placement at four threads, with the code of
``6f15083`` and ``GATE_SPLIT = 4``, read the same way. R16 is ``make
signoff`` in a clean clone of ``3c19012`` with R15's results up to
placement copied in, at eight threads, continued from global route at
``b33178a`` after its detailed route was killed for memory; its sign-off DRC
figure is the judged markers of sign-off's deck, which came from the ECO's
database (``r16_gate_split``). R17 and R17b are clean clones of the density
trials taken to global route, read from the stage's last report
(``r17_density``). R18 is ``make signoff`` in a clean clone of ``4990ecf``
at eight threads, every stage; its global-route figures are the stage's
last report, its sign-off row the sign-off tool's (``r18_closing``). R19 is
``make signoff`` in a clean clone of ``8075eae`` (R18's flow) at fourteen
threads, read the same way (``r19_closing``). R20 is ``make signoff`` in a
clean clone of ``952fe18`` with the slew ECO as a stage, at fourteen
threads, moved to ``62da78e`` and ``8658f28`` while it ran (each changing
only files that no earlier stage reads); it stopped at the slew ECO, whose
row is its own extraction's worst slack at either corner, hold at the slow
corner; its sign-off row comes from the same clone continued at
``a80ca92`` without the slew ECO (``r20_slew_eco``). R21 is ``make
signoff`` in a clean clone of ``d72e0ec`` (clock nets on M4-M7, the
global-route stage's last repair on a new route) at fourteen threads, every
stage, read as R19 (``r21_fresh_route``); its global-route row is the
stage's last report after that repair. R22 and R23 are ``make signoff`` in
clean clones of ``d0dbcbe`` (two passes of that new route and repair, the
second at a 50% slew margin) and ``1101d7b`` (three passes) at fourteen
threads; R22 was stopped in detailed route (``r22_two_passes``). R24 is
``make signoff`` in a clean clone of ``6ef1451`` (R23's flow with clock leaf
repeaters at the end of the global-route stage) at fourteen threads, the
first SIGNOFF PASS; its global-route row is the stage's report after the
repeaters (``r24_clock_repeaters``). R25 is the same in a clean clone of
``a0cb1a8`` (R24's design and flow, documents changed), placed with the
locked limits beside it, read the same way; its release row is ``signoff run
--release`` on its build (``r25_release``). R16t is ``make cts`` in a
clean clone of ``3c19012`` at eight threads, and R26a to R26e are the tree
stage alone on R25's placement at four threads with the settings of
``r26_hold_buffers`` (R26a and R26b at ``a0cb1a8`` with one setting
changed on the command line, the others in clones whose flow files equal
the commit named); their figures are the stage's last report, and R26e's
global-route row the hook's last report. Their area column is the hold
cells' area at the stage's end. R27 and R28 are ``make signoff`` in clean clones of
``69e2ddf`` and ``60a9d84`` at fourteen threads, stopped in global route and
at the start of detailed routing; their tree figures are the repair's own
(R27's setup is the rst_n bound misread by its SDC), and R28's global-route
row the hook's last report. R28p is the finishing-round probe on R28's
global-route database at two threads, its figures the probe's report. R29
is ``make signoff`` in a clean clone of ``b135874`` at fourteen threads; its
global-route row is the hook's last report, its ECO row the ECO stage's own
extraction (setup at SS, hold at FF). Its sign-off failed ``slack`` (hold of
``rst_n`` to the first synchronizer stage in ``shift`` and ``capture``, worst
-4.0 ps at FF) and ``rtl``, so it has no sign-off row
(``r29_finishing_rounds``). R30 is ``make signoff`` in a clean clone of
``cba888b`` at fourteen threads, stopped before sign-off; its tree row is
the repair's own, its global-route row the hook's last report, its ECO row
the ECO stage's own extraction. R30p is the finishing-round probe
of ``c56ea45`` on R30's global-route database at three threads
(``r30_queue_names``). R31, R31b and R31c are ``make signoff`` at fourteen
threads in copies of R30's clone checked out at later commits, from R30's
routed database through the ECO stage with buffer edits; their ECO rows are
the final report's extraction (setup at SS, hold at FF) (``r31_routed_eco``).
R33 is ``make route`` in a clean clone of ``5dde3fe`` at fourteen threads,
continued by ``make signoff`` in the same clone checked out at ``708c198``,
whose changes reach only the ECO stage; its global-route row is the hook's
last report, its ECO row the final report's extraction, and its sign-off
and release rows the sign-off tool's (``r33_clean_clone``).

=====  =======  ============  =========  ==========  =========  ========  ======  ============ ========================
run    commit   stage         WNS ps     TNS ns      hold ps    overflow  DRC     area um2     record
=====  =======  ============  =========  ==========  =========  ========  ======  ============ ========================
R01    c8c6a61  synthesis     n/a        n/a         n/a        n/a       n/a     15,862 (4L)  ``r01_first_synthesis``
                                                                                  14,279 (2L)
R02    ba3862d  placement     -252.3     -39.88      -13.0      n/a       n/a     15,554       ``r02_placement_four_lanes``
R03    f25adc0  placement     -68.2      -0.47       -16.3      n/a       n/a     12,781       ``r03_placement_two_lanes``
R04    9454fe8  placement     -186.6     -8.60       -16.2      n/a       n/a     12,744       ``r04_register_file_reads``
R04b   6a40dbb  placement     -150.5     -3.16       -15.9      n/a       n/a     12,731       ``r04_register_file_reads``
R05    fbc75cc  placement     -63.8      -0.50       -16.0      n/a       n/a     12,792       ``r05_centre_fence``
R06    6fbd7a3  clock tree    -1.2       -0.00       -21.1      n/a       n/a     14,184       ``r06_first_routing``
R06    6fbd7a3  global route  -89.7      -13.19      -28.9      0         n/a     14,184       ``r06_first_routing``
R06    6fbd7a3  detail route  n/a        n/a         n/a        n/a       26,165  n/a          ``r06_first_routing``
R07    03815b8  placement     +7.9       0           -15.7      n/a       n/a     12,718       ``r07_select_registers``
R08    03815b8  clock tree    +0.6       0           +9.3       n/a       n/a     14,229       ``r08_tree_and_global_route``
R08    03815b8  global route  -49.4      -1.98       -6.2       0         n/a     14,229       ``r08_tree_and_global_route``
R10    ed2f927  global route  n/a        n/a         n/a        0         n/a     14,229       ``r10_first_signoff``
R10    ed2f927  detail route  n/a        n/a         n/a        n/a       0       14,229       ``r10_first_signoff``
R10    8cb7e23  sign-off      -41.0      -0.51       -22.7      n/a       0       14,229       ``r10_first_signoff``
R11    8cb7e23  clock tree    -0.7       -0.00       +8.3       n/a       n/a     14,185       ``r11_macro_clocks_and_grt_repair``
R11    2ab07bf  global route  -8.6       -0.08       -6.8       0         n/a     14,271       ``r11_macro_clocks_and_grt_repair``
R12    6470396  clock tree    +0.2       0           +9.9       n/a       n/a     13,515       ``r12_domain_chains_tree``
R13    84db198  clock tree    +0.0       0           +10.0      n/a       n/a     15,586       ``r13_first_frozen_signoff``
R13    84db198  global route  +0.0       0           +10.0      0         n/a     15,868       ``r13_first_frozen_signoff``
R13    84db198  detail route  n/a        n/a         n/a        n/a       0       15,868       ``r13_first_frozen_signoff``
R13    84db198  sign-off      -71.8      -1.06       -7.0       n/a       0       13,625       ``r13_first_frozen_signoff``
R13b   1773228  clock tree    +0.3       0           +9.5       n/a       n/a     n/a          ``r13_first_frozen_signoff``
R13b   1773228  global route  -19.5      -0.02       -15.2      0         n/a     n/a          ``r13_first_frozen_signoff``
R13b   1773228  detail route  -60.4      -1.14       -37.0      n/a       0       13,824       ``r13_first_frozen_signoff``
R13c   7a86c78  clock tree    +0.3       0           +9.5       n/a       n/a     n/a          ``r13_first_frozen_signoff``
R13c   7a86c78  global route  -0.0       -0.00       +10.0      0         n/a     n/a          ``r13_first_frozen_signoff``
R14    fd9b93b  clock tree    -0.3       0           +14.7      n/a       n/a     n/a          ``r14_split_at_global_route``
R14    fd9b93b  global route  -314.5     n/a         -150.6     0         n/a     n/a          ``r14_split_at_global_route``
R14b   8afb27e  clock tree    +0.8       0           +14.6      n/a       n/a     n/a          ``r14b_no_split``
R14b   8afb27e  global route  -154.8     n/a         +15.0      0         n/a     n/a          ``r14b_no_split``
R14b   8afb27e  detail route  n/a        n/a         n/a        n/a       119     n/a          ``r14b_no_split``
R13g   e59f370  clock tree    +0.1       0           +9.9       n/a       n/a     15,588       ``r13_gate_place_trial``
R13g   e59f370  global route  +0.0       0           +10.0      0         n/a     16,016       ``r13_gate_place_trial``
R15    325a685  clock tree    -2.9       n/a         +13.8      n/a       n/a     15,765       ``r15_registered_enables``
R15    325a685  global route  -23.3      -0.11       -19.6      0         n/a     16,437       ``r15_registered_enables``
R15    325a685  detail route  n/a        n/a         n/a        n/a       0       n/a          ``r15_registered_enables``
R15    325a685  sign-off      -64.6      -1.24       -15.7      n/a       0       14,194       ``r15_registered_enables``
R15s   6f15083  clock tree    -0.9       n/a         +13.8      n/a       n/a     16,154       ``r15_gate_split_trial``
R15s   6f15083  global route  -116.5     -1.29       +10.6      0         n/a     16,956       ``r15_gate_split_trial``
R16    3c19012  clock tree    +1.6       n/a         +13.8      n/a       n/a     16,154       ``r16_gate_split``
R16    3c19012  global route  +22.2      0           +12.0      0         n/a     16,652       ``r16_gate_split``
R16    b33178a  detail route  n/a        n/a         n/a        n/a       0       n/a          ``r16_gate_split``
R16    b33178a  sign-off      -6.2       -0.01       +7.0       n/a       23,302  14,409       ``r16_gate_split``
R17    6b60de5  global route  -31.6      n/a         +14.7      0         n/a     n/a          ``r17_density``
R17b   463b70e  global route  +18.2      n/a         +8.4       0         n/a     n/a          ``r17_density``
R18    4990ecf  global route  +18.2      n/a         +8.4       0         n/a     n/a          ``r18_closing``
R18    4990ecf  detail route  n/a        n/a         n/a        n/a       0       n/a          ``r18_closing``
R18    4990ecf  sign-off      +0.5       0           +6.4       n/a       0       14,529       ``r18_closing``
R19    8075eae  global route  +18.2      n/a         +8.4       0         n/a     n/a          ``r19_closing``
R19    8075eae  detail route  n/a        n/a         n/a        n/a       0       n/a          ``r19_closing``
R19    8075eae  sign-off      +3.9       0           +9.0       n/a       0       14,529       ``r19_closing``
R20    952fe18  global route  +18.2      n/a         +8.4       0         n/a     n/a          ``r20_slew_eco``
R20    952fe18  detail route  n/a        n/a         n/a        n/a       0       n/a          ``r20_slew_eco``
R20    8658f28  slew ECO      -352.8     -26.04      -185.1     n/a       0       n/a          ``r20_slew_eco``
R20    a80ca92  sign-off      +0.5       0           +6.4       n/a       0       14,529       ``r20_slew_eco``
R21    d72e0ec  global route  +17.9      n/a         +10.4      0         n/a     n/a          ``r21_fresh_route``
R21    d72e0ec  detail route  n/a        n/a         n/a        n/a       0       n/a          ``r21_fresh_route``
R21    d72e0ec  sign-off      +6.0       0           +6.5       n/a       0       14,549       ``r21_fresh_route``
R22    d0dbcbe  global route  +1.0       n/a         -0.7       0         n/a     n/a          ``r22_two_passes``
R23    1101d7b  global route  +13.0      n/a         +15.0      0         n/a     n/a          ``r22_two_passes``
R23    1101d7b  detail route  n/a        n/a         n/a        n/a       0       n/a          ``r22_two_passes``
R23    1101d7b  sign-off      +6.9       0           +10.1      n/a       0       14,859       ``r22_two_passes``
R24    6ef1451  global route  +12.3      n/a         +14.9      0         n/a     n/a          ``r24_clock_repeaters``
R24    6ef1451  detail route  n/a        n/a         n/a        n/a       0       n/a          ``r24_clock_repeaters``
R24    6ef1451  sign-off      +7.8       0           +10.9      n/a       0       14,860       ``r24_clock_repeaters``
R25    a0cb1a8  global route  +12.3      n/a         +14.9      0         n/a     n/a          ``r25_release``
R25    a0cb1a8  detail route  n/a        n/a         n/a        n/a       0       n/a          ``r25_release``
R25    a0cb1a8  sign-off      +7.8       0           +10.9      n/a       0       14,860       ``r25_release``
R25    a0cb1a8  release       +7.8       0           +10.9      n/a       0       14,860       ``r25_release``
R16t   3c19012  clock tree    +1.6       0           +13.8      n/a       n/a     479.1 (hold) ``r26_hold_buffers``
R26a   a0cb1a8  clock tree    -10.5      -0.03       +13.8      n/a       n/a     508.6 (hold) ``r26_hold_buffers``
R26b   a0cb1a8  clock tree    +1.9       0           +10.4      n/a       n/a     481.1 (hold) ``r26_hold_buffers``
R26c   1d2cbdd  clock tree    +19.6      0           +12.8      n/a       n/a     398.5 (hold) ``r26_hold_buffers``
R26d   1d2cbdd  clock tree    +19.4      0           -8.9       n/a       n/a     n/a          ``r26_hold_buffers``
R26e   79f580b  clock tree    +15.0      0           +12.8      n/a       n/a     305.9 (hold) ``r26_hold_buffers``
R26e   79f580b  global route  -16.5      n/a         +15.0      0         n/a     354.2 (hold) ``r26_hold_buffers``
R27    69e2ddf  clock tree    -136.3     -0.14       +14.8      n/a       n/a     n/a          ``r27_release_faults``
R28    60a9d84  clock tree    +17.1      0           +14.0      n/a       n/a     n/a          ``r27_release_faults``
R28    60a9d84  global route  -19.8      n/a         +15.0      0         n/a     n/a          ``r27_release_faults``
R28p   b135874  global route  +26.8      n/a         +14.2      0         n/a     n/a          ``r29_finishing_rounds``
R29    b135874  global route  +26.8      n/a         +14.3      0         n/a     n/a          ``r29_finishing_rounds``
R29    b135874  detail route  n/a        n/a         n/a        n/a       0       n/a          ``r29_finishing_rounds``
R29    b135874  ECO           +6.5       n/a         +2.3       n/a       0       n/a          ``r29_finishing_rounds``
R30    cba888b  clock tree    -16.3      -0.03       +14.4      n/a       n/a     n/a          ``r30_queue_names``
R30    cba888b  global route  -20.8      n/a         +15.0      0         n/a     n/a          ``r30_queue_names``
R30    cba888b  detail route  n/a        n/a         n/a        n/a       0       n/a          ``r30_queue_names``
R30    cba888b  ECO           -11.6      -0.04       +6.5       n/a       0       n/a          ``r30_queue_names``
R30p   c56ea45  global route  +24.8      n/a         +15.0      0         n/a     n/a          ``r30_queue_names``
R31    d299357  ECO           +18.9      0           -0.7       n/a       0       n/a          ``r31_routed_eco``
R31b   6ccd357  ECO           -1.8       -0.00       +6.5       n/a       0       n/a          ``r31_routed_eco``
R31c   5cdb21f  ECO           +9.5       0           +6.2       n/a       0       n/a          ``r31_routed_eco``
R33    5dde3fe  global route  -20.8      n/a         +15.0      0         n/a     n/a          ``r33_clean_clone``
R33    5dde3fe  detail route  n/a        n/a         n/a        n/a       0       n/a          ``r33_clean_clone``
R33    708c198  ECO           +9.6       0           +6.2       n/a       0       n/a          ``r33_clean_clone``
R33    708c198  sign-off      +9.6       0           +8.6       n/a       0       14,887       ``r33_clean_clone``
R33    708c198  release       +9.6       0           +8.6       n/a       0       14,887       ``r33_clean_clone``
=====  =======  ============  =========  ==========  =========  ========  ======  ============ ========================

Areas are standard cells after placement repair (synthesis area, macros
included, for R01). R04b is the placement of a clean-checkout run of
``.ci/run``: 88,528 cells at synthesis and 85,647 after placement, 12.3% SLVT, eight scan chains of 1,687 or 1,688
flops (13,498 in all), utilization at the floorplan 54.2% over a core of
198.72 x 140.40 um.

The clean-checkout CI run of ``365bed1`` (the frozen RTL of ``7520371`` with
the flow of R12) passed in 69 minutes: 89,667 cells at synthesis, 54.2%
utilization at the floorplan over 198.72 x 140.40 um, 13,715 flops in eight
chains of 1,714 or 1,715. Its placement was not taken further.

CI time
-------

The clean-checkout CI run of ``ad206db`` passed in 18.3 minutes at four
threads. Its tests ran beside the flow, and the checks of the placed design
side by side after it, with the ORFS metric reports skipped. The run before
it is the serial ``make ci`` of R13's flow at eight threads, 45.6 minutes,
whose figure for the checks is what remains of its total. The register-file
change of ``6f8981a`` lies between the two. Every database from synthesis to
``3_place.odb`` had the same checksum in the serial run and in a run of these
CI changes on ``5358e5c`` (R13's RTL and placement settings, no metric
reports, four threads).

=================================  ======  =======
step (minutes)                     serial  ad206db
=================================  ======  =======
tests, beside the flow in CI       5.5     4.7
synthesis                          4.1     3.3
floorplan                          2.4     0.8
global placement                   15.9    10.7
resize and detailed placement      8.2     1.8
checks of the placed design        9.5     1.7
total                              45.6    18.3
=================================  ======  =======

Global placement is now most of the run, and the placer itself took 568 s of
it. Its log shows eight routability passes, each reverted to its snapshot
because congestion stayed above the target, and two timing-driven passes
with a full repair_design, but not the time each took. The step took 867 s
at eight threads (231% CPU) in the serial run and 596 s at four, on other
loads of the machine, so more threads are not expected to shorten it.

Trials on databases of other runs, which decided flow changes without a
run of their own, are recorded in ``r10_review_trials`` (power grid, clock
slew, ECO, port registers, on R10 and R12), in the R13 record (clock
leaf split, on R13), in ``r13_eco_trials`` (the ECO stage, on R13) and in
``r19_slew_eco_trial`` (the slew ECO, on R19); R20's slew ECO, which ran as a
stage, is in ``r20_slew_eco``. The global-route trials on R20's database
(``make grt-layer-trial``) that decided R21's flow are in
``r21_fresh_route``. The trial and review scripts that the records name,
and the settings taken out of the flow after R24, are listed in
``flow_history``.
