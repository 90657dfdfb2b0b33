R13 data slew: the 112 pins over 320 ps
=======================================

R13's sign-off reads data slew up to 384.5 ps at SS on 112 pins against the
320 ps Liberty limit, and 354.7 ps at TT and 353.2 ps at FF on 47 pins each.
We listed the nets behind these pins on R13's own databases to find out why
repair left them.

``runs/scripts/data_slew_nets.tcl`` was run through the ORFS ``run`` target
with four threads, twice:

* on ``6_final.odb`` with the CORNERS slow Liberty and the sign-off
  ``parasitics/SS.spef`` read for the slow corner. The pins are those of the
  sign-off ``timing/func/SS/max_slew.rpt``. The slew read back agrees with
  sign-off (``u_regfile/_15824_/B1`` 384.5 ps).
* on ``5_1_grt.odb`` with ``route.guide`` read back and
  ``estimate_parasitics -global_routing``, the estimate that repair at global
  route works from.

The final-database case, in a copy with the R13 results under ``build/flow``::

  DATA_SLEW_ODB=6_final.odb DATA_SLEW_SDC=6_final.sdc \
  DATA_SLEW_SPEF=<r13>/build/signoff/dalea_ifs/parasitics/SS.spef \
  DATA_SLEW_PINS=<r13>/build/signoff/dalea_ifs/timing/func/SS/max_slew.rpt \
  DATA_SLEW_OUT=final_ss.tsv \
  make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$PWD/build/flow \
    DONT_USE_CELLS="..." NUM_CORES=4 run RUN_SCRIPT=$PWD/runs/scripts/data_slew_nets.tcl

The global-route case uses ``5_1_grt.odb``, ``5_1_grt.sdc`` and an empty
``DATA_SLEW_SPEF``. For each pin the script gives the net, its driver and cell, fanout, routed
length (``report_wire_length``, detailed route on the final database, global
route on the other), half-perimeter of the net's pins, wire and pin
capacitance, and the source of the net and of the paired input of AO loads.
A pin list with no violated pins stops it (checked with
``max_capacitance.rpt``). Layer lengths and total wire resistance below were
read from ``6_final.def`` and ``SS.spef`` by hand and are not in the script.

Classes
-------

The 112 SS pins are on 14 nets. The TT and FF lists fall on five of them
(``net9387``, ``net7514``, ``net7602``, ``net7487``, ``net7703``).

====================================  ====  ====  ==========
class                                 nets  pins  worst SS
====================================  ====  ====  ==========
write-enable decode (row/column hit)  9     77    370.3 ps
read select                           3     31    384.5 ps
write data (``w1_data[55]``)          1     1     321.8 ps
``u_interp`` QN and scan input        1     3     334.9 ps
read AND-OR tree                      0     0     n/a
====================================  ====  ====  ==========

The write-enable nets were named from their loads. 69 of their 77 pins are
AO222x2 write-data inputs, and the other input of the same AND term is
``w0_data`` (W0 column hit), ``w1_data`` (W1 row hit) or
``u_inverse/u_row_idct/out_data`` (W2 row hit). Six are OR3 clock-gate
enables and two are repair buffers. The read selects are ``r3_select[28]``
(tile 7 column 0, behind ``net9387``), ``r0_select[6]`` and ``r0_select[8]``.
Three pins are outside the register file: ``u_interp/v2_source[23]`` drives
107 um from its QN to a scan input and a buffer with an SDFHx1.

Worst nets
----------

=====================  ================  ====  =====  ======  =====  ====  ====  ======
net                    source            pins  SS ps  est ps  route  HPWL  wire  driver
=====================  ================  ====  =====  ======  =====  ====  ====  ======
``u_regfile/net9387``  r3_select[28]     20    384.5  291.9   177    108   35.1  BUFx3
``u_regfile/net7514``  W1 row hit        18    370.3  270.7   187    91    40.5  BUFx5
``r0_select[6]``       r0_select[6]      6     349.1  270.6   187    104   40.4  INVx2
``u_regfile/net7703``  W1 row hit        8     337.6  251.1   151    78    32.4  BUFx5
``u_regfile/net7487``  W0 column hit     8     335.6  269.2   181    97    35.0  BUFx6f
``u_interp/_00644_``   v2_source[23] QN  3     334.9  236.2   107    81    24.2  SDFHx1
``u_regfile/net7602``  W1 row hit        9     332.7  254.3   207    110   42.1  BUFx10
``u_regfile/net7532``  W1 row hit        10    332.5  251.0   193    105   40.1  BUFx5
``u_regfile/net7599``  W2 row hit        6     331.7  213.0   165    96    35.8  BUFx5
``r0_select[8]``       r0_select[8]      5     330.6  267.7   175    120   36.5  INVx2
``u_regfile/net7518``  W1 row hit        11    329.5  255.2   161    85    33.2  BUFx3
``u_regfile/net7640``  W2 row hit        6     329.2  232.7   176    95    37.9  BUFx5
``u_regfile/_10454_``  W0 column decode  1     327.2  268.8   186    135   39.7  AND3x2
``w1_data[55]``        w1_data[55]       1     321.8  252.2   154    106   32.2  INVx2
=====================  ================  ====  =====  ======  =====  ====  ====  ======

SS is the worst pin with SS.spef and est the same pin in the global-route
estimate of ``5_1_grt.odb``. Route and HPWL are in um and wire is the SS.spef
wire capacitance in fF. The buffers are repair buffers from placement, with
fanout 20 to 34. The INVx2 drivers sit in ``u_forward`` with fanout 9 to 13.

Cause
-----

The nets are long multi-load routes, 150 to 207 um routed in the register
file, 1.4 to 2.1 times their half-perimeter, and the slew is set by the wire
rather than by the driver. At the BUFx10 of ``net7602`` the driver pin reads
75 ps and the far pin 332.7 ps, and FF reads 353 ps where SS reads 384 ps.

None of them was changed after global route: driver, size and fanout are the
same in both databases. Repair at global route aims at 272 ps (SLEW_MARGIN
15), and 13 of the 14 nets read under that in the estimate, so they were left
because the estimate was low. Per pin, the routed slew is 1.22 to 1.56 times
the estimate (median 1.31). ``net9387`` reads 291.9 ps in the estimate of the
final ``5_1_grt.odb``, over the target; repair_timing, hold buffers and
incremental routing ran after repair_design, and why it was left is not
traced.

The estimate is low in both resistance and capacitance. Global route is 3 to
14% longer than the routed wire, yet SS.spef carries 11 to 42% more wire
capacitance (median 24%). Summed over each net's routed layers (mostly M3 to
M5), the ``setRC.tcl`` resistance is 1.40 to 1.79 times lower than the
extracted one, which is 25 to 53 ohm/um. Vias are in the extracted sum and
not in ours, so part of that ratio is via resistance.

Fix
---

* Repair must see routed RC. A margin from the worst routed/estimate ratio,
  ``SLEW_MARGIN = 36`` (1 - 1/1.56, a 204.8 ps target), covers all 112 pins;
  30 covers 106 and 25 covers 71. The better fix is a project
  ``LAYER_PARASITICS_FILE`` (``load.tcl`` reads one in place of
  ``setRC.tcl``) with signal-layer resistance near 1.6 times and capacitance
  near 1.25 times the platform values, correlated against the sign-off
  extraction over every signal net. It would also narrow the setup gap of R13
  (global route +0.020 ps, sign-off -71.8 ps on the write-decode paths).
* The planned per-entry write-enable registers should hold the port choice
  too (three one-hot bits, or the enable and a two-bit port, for each of the
  128 entries), so that each entry's AO222 inputs and its gate are driven by
  its own flops. Registering only the gate enables leaves 69 of the 77
  write-enable pins on the decode nets that fail now.
* The read selects and the write data stay as they are in RTL and rely on
  the repair above. Four copies of each ``r0..r3_select`` bit (one per entry,
  384 more flops) were considered and not proposed: the loads of one entry
  already span about 100 um half-perimeter (``net9387`` is tile 7 column 0
  alone, 108 um), so each copy would still need buffering.

Not checked
-----------

* No repair or route was run with the new margin or RC, so a clean sign-off
  is predicted, not shown, and the area of a 36% margin is not known.
* The ratios come from the 14 nets that failed, the worst by selection, and
  the RC scale factors need the full correlation before use.
