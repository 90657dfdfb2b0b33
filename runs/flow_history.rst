Settings and scripts taken out of the flow
==========================================

After R24 the flow was cut down to what ``make signoff`` and ``make ci``
run. Each setting below had kept one value since the run in its record, so
the code that its other values chose never ran, and the trial and review
targets ran outside both builds. Commit ``a0cb1a8`` is the last one that
has them all, and the record named for each says why it took its value.

=========================  ===============  ============================
setting                    last value       record
=========================  ===============  ============================
``CLOCK_SPLIT_PS``         35               ``r14_split_at_global_route``
``CLOCK_SPLIT_SPAN_UM``    35               ``r14_split_at_global_route``
``CLOCK_SPLIT_ROUNDS``     0                ``r14_split_at_global_route``
``GATE_PLACE_ENABLES``     0                ``r14b_no_split``
``CTS_LEAF_FANOUT``        0                ``r14b_cts_cluster_trial``
``ECO_EDITS``              ``vt``           ``r15_registered_enables``
``ECO_SLEW_MARGIN``        30               ``r20_slew_eco``
``ECO_CLOCK_SLEW_PS``      60               ``r20_slew_eco``
``POST_GRT_REPAIR``        1                ``r21_fresh_route``
``POST_GRT_HOLD``          1                ``r21_fresh_route``
``POST_GRT_FINAL_ROUTE``   ``incremental``  ``r21_fresh_route``
=========================  ===============  ============================

Scripts kept for the records
----------------------------

The scripts that gave a record its figures are kept in ``runs/scripts/``,
with the make target that ran them until ``a0cb1a8`` (none for those
written later). None of them is part of the flow.

============================  =====================  ================================
script                        former target          records
============================  =====================  ================================
``report_place.tcl``          ``place-review``       none names it
``report_stage.tcl``          ``stage-review``       ``r08_tree_and_global_route``,
                                                     ``r11_macro_clocks_and_grt_repair``,
                                                     ``r13_first_frozen_signoff``,
                                                     ``r13_correlation``
``clock_slew.tcl``            ``clock-slew``         ``r10_review_trials``,
                                                     ``r13_first_frozen_signoff``,
                                                     ``r22_two_passes``
``ir_trial.tcl``              ``ir-trial``           ``r10_review_trials``
``clock_split_trial.tcl``     ``clock-split-trial``  ``r13_first_frozen_signoff``
``clock_split.tcl``           none                   ``r13_first_frozen_signoff``,
                                                     ``r19_slew_eco_trial``
``correlation.tcl``           none                   ``r13_correlation``
``correlation.py``            none                   ``r13_correlation``
``data_slew_nets.tcl``        none                   ``r13_data_slew``, ``r17_density``,
                                                     ``r19_closing``, ``r20_slew_eco``,
                                                     ``r21_fresh_route``
``eco_extract.tcl``           ``eco-slew-trial``,    ``r19_slew_eco_trial``,
                              ``eco-extract-bad``    ``r20_slew_eco``
``grt_layer_trial.tcl``       ``grt-layer-trial``    ``r21_fresh_route``,
                                                     ``r22_two_passes``
``grt_finish_probe.tcl``      none                   ``r29_finishing_rounds``,
                                                     ``r30_queue_names``
``clock_arrival_census.tcl``  none                   ``r30_queue_names``
``estimate_vs_routed.tcl``    none                   ``r31_routed_eco``
``final_margins.tcl``         none                   ``r31_routed_eco``
``leaf_slew.tcl``             none                   ``r31_routed_eco``
============================  =====================  ================================

Each runs through the ORFS ``run`` target on a build and reads its settings
from the command line, for example::

  make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$PWD/build/flow \
    DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R" \
    run RUN_SCRIPT=$PWD/runs/scripts/clock_slew.tcl RUN_LOG_NAME_STEM=clock_slew \
    CLOCK_SLEW_PS=60

The make targets gave ``CLOCK_SLEW_PS`` and ``ECO_CLOCK_SLEW_PS`` 60 ps,
``REPORT_STAGE`` and ``IR_TRIAL_STAGE`` the final database and
``IR_TRIAL_PDN`` the flow's ``flow/pdn.tcl``, and ``flow/config.mk`` gave the
split trial its 35 ps and 35 um. These now go on the command line.
``clock_split_trial.tcl`` reads ``clock_split.tcl`` beside it.
``eco_extract.tcl`` reads ``flow/eco_lib.tcl``, and ``grt_layer_trial.tcl``
reads ``flow/route_rules.tcl`` and, with ``GRT_TRIAL_POST=1``,
``flow/post_grt.tcl``, so these two follow the flow as it is now;
``grt_finish_probe.tcl`` reads ``flow/route_rules.tcl`` and
``flow/post_grt_procs.tcl`` in the same way.

Scripts not kept
----------------

The slew ECO (``flow/eco_slew.tcl``) made databases rather than figures and
was deleted after R24; ``a0cb1a8`` has it (``r19_slew_eco_trial``,
``r20_slew_eco``). Its new-session detailed route after DRT-1231
(``flow/eco_route.tcl``) is back in the flow since ``d299357``, taken from
``8658f28`` together with the placement and route procedures of
``flow/eco_lib.tcl`` that it needs, for the ECO stage's buffer edits
(``r31_routed_eco``).

Same build
----------

R25c is ``make cts`` and ``make orfs-grt`` in a clean clone of ``387a58a``
(this flow) at fourteen threads, compared with R25 (a clean clone of
``a0cb1a8``, the same threads) by ``runs/scripts/compare_stages.sh``. Every
report and every stage log from synthesis to global route is the same line
for line once times, memory and paths are taken out, the global-route
hook's pass and clock-leaf reports among them, and the stage logs' database
hashes are equal up to the tree. The global-route database differs in its
bytes, while its DEF and its route guides are byte-identical. The SDC
written at placement lists the two derate lines of ``fakeregfile_64x64``,
and the one written at global route those of ``fakeram7_128x64``, in
another place among the derates, and no other line of either differs.
