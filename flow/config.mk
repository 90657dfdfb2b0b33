DALEA_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
DALEA_PLAN ?= $(WORK_HOME)/plan

# DESIGN
export DESIGN_NAME     = dalea_ifs
export DESIGN_NICKNAME = dalea_ifs
export PLATFORM        = asap7
export VERILOG_FILES   = $(sort $(wildcard $(DALEA_ROOT)/rtl/*.sv))
export SDC_FILE        = $(DALEA_ROOT)/constraints/flow.sdc
export DALEA_FLOW_SDC  = $(SDC_FILE)
export NUM_CORES       = 8

# LIBRARIES
# LVT comes first, so flops, clock buffers and tie cells are LVT, and SLVT is taken only where
# repair needs it.
export ASAP7_USE_VT    = LVT SLVT
export CORNER          = WC
export CORNERS         = slow fast

MACRO_NAMES            = fakeram7_128x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# The port driver named by the limits is an RVT buffer, so the RVT buffer library is read for it
# at both corners. Its cells are on the dont-use list.
DRIVER_SLOW_LIB        = $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
DRIVER_FAST_LIB        = $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(DRIVER_SLOW_LIB)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(DRIVER_FAST_LIB)

# SYNTHESIS
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ABC_AREA                = 0
# The stock full and half adder map gives slow ripple chains at this clock.
export ADDER_MAP_FILE          =

# FLOORPLAN
-include $(DALEA_PLAN)/outline.mk
export MACRO_PLACEMENT_TCL = $(DALEA_PLAN)/macros.tcl
export IO_CONSTRAINTS      = $(DALEA_PLAN)/pins.tcl
export POST_FLOORPLAN_TCL  = $(DALEA_ROOT)/flow/scan_swap.tcl
export PDN_TCL             = $(DALEA_ROOT)/flow/pdn.tcl
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

# PLACEMENT
# The register file packs into part of its fence at this density and global route detours round
# it, but a lower density spread the forward unit too and cost setup (runs/r17_density.rst).
export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(DALEA_ROOT)/flow/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL   = $(DALEA_ROOT)/flow/fence_release.tcl
export POST_DETAIL_PLACE_TCL  = $(DALEA_ROOT)/flow/place_connect.tcl

# CLOCK TREE
# LVT buffers with BUFx12 at the root. CTS_ARGS replaces the stock arguments, so clustering and
# clock-net repair are named again.
CTS_BUFFERS                   = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -root_buf BUFx12_ASAP7_75t_L -buf_list {$(CTS_BUFFERS)}
export PRE_CTS_TCL            = $(DALEA_ROOT)/flow/pre_cts.tcl
# Each register-file entry gate is copied so that every copy clocks the registers nearest it,
# since an entry's registers spread over the whole register file (flow/gate_place.tcl,
# runs/r15_gate_split_trial.rst).
export GATE_SPLIT             = 4
# A group of registers wider than this half-perimeter is bisected again, since R16's slow register
# clock pins were all behind its widest groups (runs/r17_density.rst).
export GATE_SPLIT_SPAN_UM     = 45
# Port delays follow the built tree, so timing repair waits for the SDC to be read again.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(DALEA_ROOT)/flow/post_cts.tcl
# The margins cover the error of the global-route estimate against sign-off's extraction
# (runs/r13_correlation.rst), and the setup margin the 28.4 ps that R16 lost between the two
# (runs/r17_density.rst).
# Scan chains regrouped by clock leaf after the tree (1) or kept in their placement order (0),
# and the kit's delay cells free for hold repair (1) or barred as the platform has them (0)
# (flow/post_cts.tcl, runs/r26_hold_buffers.rst).
export SCAN_ORDER_BY_LEAF     = 0
export HOLD_DELAY_CELLS       = 0
export SETUP_SLACK_MARGIN     = 40
export HOLD_SLACK_MARGIN      = 15

# REPAIR
# Design repair aims 36% under the Liberty slew limit of 320 ps, since routed slew on the long
# register-file nets reads up to 1.56 times the global-route estimate (runs/r13_data_slew.rst).
export SLEW_MARGIN            = 36

# ROUTING
export PRE_GLOBAL_ROUTE_TCL   = $(DALEA_ROOT)/flow/route_rules.tcl
# Lowest layer of the clock nets' routes (flow/route_rules.tcl): the tree's wire estimate is M5's.
export CLOCK_MIN_LAYER        = M4
# The whole design is routed again at the stage's end and repaired for slew and hold on that route,
# and the repaired nets are routed incrementally (flow/post_grt.tcl, runs/r21_fresh_route.rst).
export POST_GLOBAL_ROUTE_TCL  = $(DALEA_ROOT)/flow/post_grt.tcl
# Passes of that new route and repair, and the slew margin (%) of every pass after the first. The
# margin is wider since routed slew on the long register-file nets reads about twice its estimate
# there (runs/r22_two_passes.rst).
export POST_GRT_PASSES        = 3
export POST_GRT_SLEW_MARGIN   = 50
# After the last pass, the register clock pins of a leaf that read over POST_GRT_CLOCK_PIN_PS at the
# slow corner's estimate get a POST_GRT_CLOCK_BUFFER beside them, in up to POST_GRT_CLOCK_ROUNDS
# rounds (flow/post_grt.tcl, runs/r24_clock_repeaters.rst).
export POST_GRT_CLOCK_PIN_PS  = 50
export POST_GRT_CLOCK_ROUNDS  = 2
export POST_GRT_CLOCK_BUFFER  = BUFx4_ASAP7_75t_L
# Then up to POST_GRT_FINISH_ROUNDS rounds repair slew, setup and hold on the route that the hook
# left, with no new route of the whole design, until nothing is over the slew
# limit and setup and hold are met at the estimate (flow/post_grt_procs.tcl,
# runs/r29_finishing_rounds.rst).
export POST_GRT_FINISH_ROUNDS = 3
# A round whose setup repair leaves a miss can delay the capture registers under CAPTURE_SKEW_LIMIT
# ps by up to CAPTURE_SKEW_LEVELS BUFx4 levels on their clock, as far as every path they launch
# keeps CAPTURE_SKEW_MARGIN ps (flow/capture_skew.tcl, runs/r30_queue_names.rst). It is off (0
# levels): the ECO applies the same skew on extracted parasitics, where the global-route estimate
# reads the register file's paths too well, and the stages up to detailed route stay those that
# made R30's routed database, on which R31c's layout was made (runs/r31_routed_eco.rst).
export CAPTURE_SKEW_LIMIT     = 20
export CAPTURE_SKEW_MARGIN    = 15
export CAPTURE_SKEW_LEVELS    = 0
# Timing is repaired at global route, with global-route parasitics at both corners.
export SKIP_INCREMENTAL_REPAIR = 0

# ECO
# The extracted routed database takes Vt swaps (flow/eco.tcl), which keep every wire, on setup
# paths under ECO_SETUP_MARGIN; hold paths under ECO_HOLD_MARGIN are reported. What the swaps
# leave takes buffers, whose nets are routed again (flow/eco_apply.tcl): a net with a pin over the
# slew limit is split by an ECO_SLEW_BUFFER, and where setup is still missed the capture registers
# under ECO_SKEW_LIMIT ps take up to ECO_SKEW_LEVELS BUFx4 levels on their clock, as far as every
# path they launch keeps ECO_SKEW_MARGIN ps (flow/capture_skew.tcl).
export ECO_SETUP_MARGIN       = 5
export ECO_HOLD_MARGIN        = 5
export ECO_SLEW_BUFFER        = BUFx8_ASAP7_75t_L
export ECO_SKEW_LIMIT         = 20
export ECO_SKEW_MARGIN        = 15
export ECO_SKEW_LEVELS        = 2
# Leaf clock drivers whose register clock pins read over this slew (ps) at the slow corner take
# their SLVT twin in the ECO, as do the drivers of nets over the Liberty slew limit. On the ECO's
# routed result, a register clock pin over it on a net that the ECO routed again, or slowed, fails
# until its leaf is split (flow/eco_clock.tcl). Sign-off's clock limit is 60 ps at TT, which reads
# about a tenth lower (runs/r22_two_passes.rst).
export ECO_CLOCK_LEAF_PS      = 55

# FINISHING
export PRE_FINAL_REPORT_TCL   = $(DALEA_ROOT)/flow/final_layers.tcl
export POST_FINAL_REPORT_TCL  = $(DALEA_ROOT)/flow/final_timing.tcl
