# HAND-OFF VIEWS
# From the routed database: GDS, abstract LEF and netlist, then per corner the SPEF and the timing
# model, then per corner and mode the resolved SDC. Each corner and each mode is read in an
# OpenROAD session of its own.
VIEW_DIR     = $(FLOW_WORK)/views
VIEW_CORNERS = slow fast
VIEW_MODES   = func shift capture
VIEW_WORK    = $(FLOW_WORK)/views_work
VIEW_ENV     = VIEW_ODB=$(FLOW_RESULTS)/6_final.odb VIEW_DIR=$(VIEW_DIR) VIEW_WORK=$(VIEW_WORK) \
	DALEA_ROOT=$(CURDIR)
VIEW_FILES   = dalea_ifs.gds dalea_ifs.lef dalea_ifs.v dalea_ifs_scan_chains.txt \
	$(foreach corner,$(VIEW_CORNERS),dalea_ifs_$(corner).lib dalea_ifs_$(corner)_early.lib dalea_ifs_$(corner).spef \
		dalea_ifs_model_$(corner).sdc $(foreach mode,$(VIEW_MODES),dalea_ifs_$(mode)_$(corner).sdc))

.PHONY: views check-views check-views-bad chip-grid-check chip-grid-check-bad

views: gds
	rm -rf $(VIEW_DIR) $(VIEW_WORK)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_layout \
		$(VIEW_ENV) VIEW_KIND=layout VIEW_CORNER=slow
	# The functional session extracts the corner's SPEF and takes the port slews that the model
	# is written with.
	for corner in $(VIEW_CORNERS); do \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_sdc_func_$$corner \
			$(VIEW_ENV) VIEW_KIND=sdc VIEW_CORNER=$$corner VIEW_MODE=func VIEW_EXTRACT=1 || exit 1; \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_model_$$corner \
			$(VIEW_ENV) VIEW_KIND=model VIEW_CORNER=$$corner VIEW_MODE=func || exit 1; \
		for mode in $(filter-out func,$(VIEW_MODES)); do \
			$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_sdc_$${mode}_$$corner \
				$(VIEW_ENV) VIEW_KIND=sdc VIEW_CORNER=$$corner VIEW_MODE=$$mode || exit 1; \
		done; \
	done
	cp $(FLOW_RESULTS)/6_final.gds $(VIEW_DIR)/dalea_ifs.gds
	cp $(FLOW_RESULTS)/4_scan_chains.txt $(VIEW_DIR)/dalea_ifs_scan_chains.txt
	for view in $(VIEW_FILES); do \
		test -s $(VIEW_DIR)/$$view || { echo "missing view $$view"; exit 1; }; \
	done

# CHECKS
# Ports, outline, each model against the routed block at its corner, and each mode SDC against
# the netlist and the routed block. Each bad case must make its check fail with its own message.
VIEW_CHECKS_WORK = $(FLOW_WORK)/checks/views

check-views:
	python3 scripts/check_views.py --views $(VIEW_DIR) --odb $(FLOW_RESULTS)/6_final.odb \
		--work $(VIEW_CHECKS_WORK) --pending $(CHECKS_PENDING)

check-views-bad:
	tests/cases/views/run_bad_cases.sh $(VIEW_DIR) $(FLOW_RESULTS)/6_final.odb $(VIEW_CHECKS_WORK)

# CHIP SUPPLY
# The abstract in an empty chip under the chip's M8 and M9 grid: every block supply pin must sit
# under a chip strap of its net and centred on it, with no short to the block. The bad cases move
# the chip's M9 straps by 3.2 um, which puts each net on the other's columns: built with pdngen,
# the straps stop at the other net's pins and leave every pin unjoined; drawn over the whole
# height, they short the block. Moved by 0.4 um and drawn over the whole height, they still cover
# the pins but miss the block's straps.
CHIP_GRID_OFFSET ?= 7.56
CHIP_GRID_BLIND  ?= 0
CHIP_GRID_BAD     = $(FLOW_WORK)/chip_grid_bad

chip-grid-check:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/chip_grid_check.tcl RUN_LOG_NAME_STEM=chip_grid \
		CHIP_GRID_LEF=$(VIEW_DIR)/dalea_ifs.lef CHIP_GRID_OFFSET=$(CHIP_GRID_OFFSET) \
		CHIP_GRID_BLIND=$(CHIP_GRID_BLIND) DALEA_ROOT=$(CURDIR)

chip-grid-check-bad:
	mkdir -p $(CHIP_GRID_BAD)
	if $(MAKE) --no-print-directory chip-grid-check CHIP_GRID_OFFSET=10.76 > $(CHIP_GRID_BAD)/swapped.log 2>&1; then \
		echo "chip_grid_check passed with the nets swapped on the block's straps"; exit 1; \
	fi
	grep -q "^chip grid: 0 of 36 block supply pin shapes" $(CHIP_GRID_BAD)/swapped.log || \
		{ echo "chip_grid_check failed on swapped nets, but not with every pin unjoined"; exit 1; }
	grep -m1 "^FAIL block .* has no chip .* strap over it" $(CHIP_GRID_BAD)/swapped.log
	if $(MAKE) --no-print-directory chip-grid-check CHIP_GRID_OFFSET=10.76 CHIP_GRID_BLIND=1 \
		> $(CHIP_GRID_BAD)/short.log 2>&1; then \
		echo "chip_grid_check passed straps on the other net's pins"; exit 1; \
	fi
	grep -q "^FAIL chip .* shorts the block's" $(CHIP_GRID_BAD)/short.log || \
		{ echo "chip_grid_check failed on straps over the other net's pins, but not on a short"; exit 1; }
	grep -m1 "^FAIL chip .* shorts the block's" $(CHIP_GRID_BAD)/short.log
	if $(MAKE) --no-print-directory chip-grid-check CHIP_GRID_OFFSET=7.96 CHIP_GRID_BLIND=1 \
		> $(CHIP_GRID_BAD)/shifted.log 2>&1; then \
		echo "chip_grid_check passed straps 0.4 um off the block's straps"; exit 1; \
	fi
	grep -q "^FAIL chip .* is not centred on the block's pin" $(CHIP_GRID_BAD)/shifted.log || \
		{ echo "chip_grid_check failed on shifted straps, but not on their position"; exit 1; }
	grep -m1 "^FAIL chip .* is not centred on the block's pin" $(CHIP_GRID_BAD)/shifted.log
