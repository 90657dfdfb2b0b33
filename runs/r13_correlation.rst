R13 correlation of the last repair with sign-off
================================================

R13 closed its last repair (global route, ``repair_timing -setup_margin 0
-hold_margin 10``) at +0.020 ps setup, and sign-off read -71.8 ps at SS on
the register-file entry-gate enables and -7.0 ps hold at FF on seven
endpoints. We compared the timing that the repair saw with the timing of
the extracted routes, path by path and net by net, to choose settings for
the next whole run.

Method
------

Both sides use the flow's libraries, ``6_final.sdc`` (same as
``5_1_grt.sdc``), propagated clocks and four threads
(``runs/scripts/correlation.tcl`` through the ORFS ``run`` target):

* Estimate: ``5_1_grt.odb`` with ``estimate_parasitics -global_routing``
  after the platform's ``setRC.tcl``, taken from the guides stored in the
  database. This gives +0.020 ps setup at SS and +6.4 ps hold at FF, the
  repair's own figures after its last incremental route.
* Extracted: sign-off's flat ``layout/final.odb`` (``6_final.odb`` with the
  escaped slashes renamed, needed to annotate sign-off's SPEF fully) with
  ``parasitics/SS.spef`` and ``FF.spef`` on the slow and fast corners. The
  three sign-off SPEF files are identical.

The endpoints are sign-off's 200 worst setup endpoints of ``func`` at SS and
200 worst hold endpoints at FF. Full paths were written for the first 50 of
each, and ``runs/scripts/correlation.py`` compares slack, clock arrival,
wire and cell delay, load slew and the per-net C and R of both SPEF files
(``estimate_parasitics -spef_file`` for the estimate), and groups every
routed net of 5 um or more by layer (``report_wire_length
-detailed_route``).

The extracted side reproduces sign-off: -71.8 ps setup SS (TNS -1,060 ps),
-7.0 ps hold FF (TNS -19.5 ps). All 200 setup endpoints and 195 hold
endpoints agree with sign-off within 0.05 ps. The five others are
port-launched (``ref_valid``, ``ref_last``, ``scan_in``), and differ by
8.8 ps because ``6_final.sdc`` holds port delays fixed from the flow's own
clock arrival. Cells are the same on both sides (93,482 instances, no master
changed), so every difference below comes from parasitics.

The flow's own ``6_final.spef`` on ``6_final.odb`` gives the same figures
(-71.8 ps and -1,060.3 ps setup, -7.0 ps and -19.5 ps hold), and the same
slack to 0.05 ps on all 400 endpoints. Only the estimate before detailed
routing is off.

Slack
-----

Sign-off minus estimate, in ps:

=========================  =========  ======  ======  ======  ======
endpoints                  count      mean    median  worst   best
=========================  =========  ======  ======  ======  ======
setup, entry-gate ENA      66         -46.6   -48.3   -81.7   -8.7
setup, u_rate_select       66         -7.4    -8.6    -26.2   +22.3
setup, u_interp            33         -1.7    +0.7    -32.7   +12.2
setup, u_forward           26         +14.0   +14.8   -0.3    +22.8
setup, u_inverse           9          +5.7    +4.0    -4.6    +17.4
hold FF, all 200           200        -6.1    -5.7    -24.3   +3.2
=========================  =========  ======  ======  ======  ======

On the 50 worst setup paths, the launch and capture clocks both arrive
earlier in the extraction (-24.7 and -23.6 ps on average), so the clock adds
little. The data path is slower by 25.8 ps of wire delay and 13.6 ps of cell
delay. The worst path (``u_forward/w1_slot[0]`` to the ENA of
``g_tile[2].g_row[3].g_column[2]``) gains 77.7 ps of data delay. Most of it is
on the enable net behind ``wire10852`` (BUFx24, 30 loads) and in the OR3x1
that it drives::

  estimate   30   55.8105   19.5436  39.6211  898.4367 v u_regfile/wire10852/Y (BUFx24_ASAP7_75t_L)
                           200.6629  66.2674  964.7041 v u_regfile/_24705_/A (OR3x1_ASAP7_75t_SL)
  extracted  30   59.0295   19.0731  41.3032  891.9336 v u_regfile/wire10852/Y (BUFx24_ASAP7_75t_L)
                           292.9609  97.1401  989.0737 v u_regfile/_24705_/A (OR3x1_ASAP7_75t_SL)

The nets with the largest wire-delay error on the 50 setup paths are all
enable nets of the register file. They are 140-280 um long, have 21-35 pins
and about 200 vias, and run mostly on M3 and M4:

=====================  ======  ======  =====  =====  ======  ======  ======  ======  ======
net                    C est   C ext   R est  R ext  wire    wire    slew    slew    routed
                       fF      fF      ohm    ohm    est ps  ext ps  est ps  ext ps  um
=====================  ======  ======  =====  =====  ======  ======  ======  ======  ======
u_regfile/net7514      32.7    40.5    6928   7715   81.6    114.9   251.0   347.8   187
u_regfile/net10847     29.5    35.3    6693   7880   43.1    74.3    133.3   224.5   168
u_regfile/net10851     40.1    43.3    8101   8544   66.3    97.1    200.7   293.0   223
u_regfile/net7504      24.7    30.0    5732   6334   65.2    95.0    199.3   286.7   138
u_regfile/net7518      27.2    33.2    5365   6239   69.3    97.5    255.2   329.5   161
u_regfile/_08389_      48.8    59.0    7869   8283   56.3    84.3    204.1   276.6   281
u_regfile/net7532      33.6    40.2    5724   5933   76.0    103.4   235.7   314.9   193
u_regfile/net7602      35.6    42.1    8237   9057   69.7    93.3    216.9   286.5   207
=====================  ======  ======  =====  =====  ======  ======  ======  ======  ======

R is the sum of the net's resistors, C its total capacitance including
coupling. Over all 191 data nets of these paths the median ratio is 1.02 for
C and 0.95 for R. The error is held in these few long nets.

Layer RC
--------

The ratios over all 23,122 routed nets of 5 um or more (medians) are below.
"Model" is the platform's layer C and R times the routed length by layer,
with 17.2 ohm per via:

=======  ======  =========  =========  =============  =============
layer    nets    C ext/est  R ext/est  C ext/model    R ext/model
=======  ======  =========  =========  =============  =============
M2       1,098   0.86       0.87       0.96           0.83
M3       3,609   0.94       0.88       1.02           0.90
M4       2,326   0.89       0.83       0.95           0.92
M5       1,614   1.05       0.92       1.08           0.95
M6       276     1.16       0.92       1.17           0.93
M7       400     1.35       0.92       1.36           0.93
mixed    13,799  0.91       0.90       1.01           0.90
all      23,122  0.92       0.89       1.01           0.90
=======  ======  =========  =========  =============  =============

A net is counted on a layer when that layer carries 70% of its length.
Sorted by length, extracted over estimated C is 0.89 for 5-20 um, 0.93 for
20-50 um, 0.99 for 50-100 um and 1.15 for 100-200 um. The 2,094 clock nets
read 0.83 for C and 0.82 for R, and the clock-port net ``clk`` reads 18.7 fF
estimated against 11.3 fF extracted. Below 5 um the hold-path nets read a
median of 0.59, because a global-route guide is at least a GCell long.

The platform's layer values on the real routes match the extraction (C
1.01, R 0.90), so the error of the estimate lies in the global-route
topology. It depends on net length, not on layer. A factor per layer
(``LAYER_PARASITICS_FILE`` in place of the platform's ``setRC.tcl``) that
raises C by the 15-25% the long enable nets need would also raise it on
14,000 short nets and every clock net, which the estimate already reads
12-20% high. Short-net pessimism is what makes the estimated hold look
better than it is, so we keep the platform's layer RC and set margins.

Hold misses
-----------

=======================================================  =================================  =========  ========
endpoint                                                 start point                        estimate   sign-off
=======================================================  =================================  =========  ========
u_regfile/g_tile[0].g_row[2].g_column[2].value[6] SI     u_interp/v1_round_offset[6]        +13.7      -7.0
u_interp/v2_pair[2] D                                    u_interp/v1_pair[2]                +20.1      -4.2
u_interp/v2_round_offset[6] D                            u_interp/v1_round_offset[6]        +11.0      -3.8
u_interp/v2_half D                                       u_interp/v1_half                   +18.0      -2.3
u_interp/v2_pair[1] D                                    u_interp/v1_pair[1]                +10.1      -1.1
u_interp/v2_index[2] D                                   u_interp/v1_index[2]               +10.6      -0.8
u_interp/v2_round_offset[0] D                            u_interp/v1_round_offset[0]        +10.1      -0.4
=======================================================  =================================  =========  ========

Only the first is a register-file scan input. It is a chain hop from
u_interp into u_regfile (lines 5311 and 5312 of ``3_scan_chains.txt``). The other six are the
functional v1 to v2 copies in u_interp. Every one of them is launched from
the gated ``u_interp/v1_clock`` subtree. The estimate puts that subtree's
clock pins 21.6 ps later than the extraction (204.9 against 183.3 ps at FF),
and the capturing subtrees (``vlane_clock``, the register-file entry clock)
only 9-15 ps later. The short data nets add 3-16 ps of estimated delay. The
repair met its 10 ps margin on every one of them, so the margin was not too
small for the repair. Correlation left them, and chain order adds the scan
hop between two gated subtrees of different units.

Recommendation
--------------

* ``SETUP_SLACK_MARGIN = 25`` in ``flow/config.mk``. Outside the entry gates
  the worst error is -32.7 ps, so 25 ps keeps those paths within 10 ps.
* In ``constraints/flow.sdc`` only, ``set_clock_uncertainty -setup 85`` on the
  128 entry-gate clock pins (``u_regfile/*u_gate/u_cell/CLK``), 60 ps over
  the clock's 25 ps. With the 25 ps margin the gate enables are repaired to
  85 ps over the estimate, against an error of at most -81.7 ps.
* ``HOLD_SLACK_MARGIN = 15`` (was 10). This covers the mean hold error plus
  2.5 standard deviations.
* In ``constraints/flow.sdc`` only, ``set_clock_uncertainty -hold 25`` on the
  66 ``u_interp/v2_*`` clock pins, 17 ps over the clock's 8 ps. This covers
  the six v1 to v2 copies (worst error -24.3 ps).
* Keep the platform's layer RC.

On R13's estimate these settings put 399 setup endpoints (118 today) and
about 2,000 hold endpoints (7 today) under repair. At R13's 0.073 um2 per
hold buffer, the hold-buffer share would rise from 1.8% to about 2.8%. A
25 ps hold margin for everything would put 13,573 endpoints under repair,
which is why the hold margin is targeted. The pin uncertainties were read
on ``5_1_grt.odb``: they find 128 and 66 pins, and move the slacks by -60
and -17 ps. ORFS's ``write_sdc`` keeps all 194 pin lines.

Weaknesses and open points
--------------------------

* No repair, route or sign-off was run with the recommended settings. The
  figures assume the next tree and routes err as R13's did, but the clock
  leaf split that follows R13 changes the tree.
* The u_interp to u_regfile scan hop stays at risk. It would be about
  -5.7 ps at sign-off with a 15 ps margin if its -20.7 ps error repeats. Its
  fix is chain order, which is not done here.
* Routing ``5_1_grt.odb`` again from scratch, as
  ``runs/scripts/report_stage.tcl`` does for its global-route review, gives
  -36.9 ps setup and -25.7 ps hold instead of the repair's +0.020 and
  +6.4 ps. The guides in the database do carry parasitics in this
  OpenROAD, so that review does not show what the repair saw. We did not
  change it here.
* Per-net R is the sum of resistors, not the resistance to the critical load.
  Only the routed side has length by layer, because guides read back report
  no global-route length.
* Sign-off reads sequential Liberty copies without the ``when`` on the ICG
  CLK to GCLK arc. Our extracted side uses the platform files and still
  matches sign-off on every register endpoint, so this does not enter the
  figures.

Reproduction::

  export CORRELATION_STAGE=5_1_grt CORRELATION_OUT=<dir>/grt \
         CORRELATION_SETUP_PINS=<setup endpoints> CORRELATION_HOLD_PINS=<hold endpoints> \
         CORRELATION_FULL_PATHS=50
  make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=<build>/flow NUM_CORES=4 \
    run RUN_SCRIPT=$PWD/runs/scripts/correlation.tcl RUN_LOG_NAME_STEM=correlation_grt
  # again with CORRELATION_STAGE=6_final_flat (sign-off's layout/final.odb) and
  # CORRELATION_SPEF_SLOW/FAST set to sign-off's SS.spef and FF.spef
  runs/scripts/correlation.py --estimate <dir>/grt --extracted <dir>/signoff \
    --estimate-spef <dir>/grt/estimate_slow.spef --extracted-spef SS.spef \
    --signoff-setup <list> --signoff-hold <list> --all-lengths <report_wire_length csv>
