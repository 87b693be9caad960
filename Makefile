# osu_switch build

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
BUILD_DIR ?= build/flow
NUM_CORES ?= 8

.PHONY: synth floorplan global-place place cts global-route route eco swap-eco close-eco final gds views ci-flow check-floorplan check-floorplan-selftest check-targets check-targets-selftest signoff signoff-build clean-flow FORCE
.DELETE_ON_ERROR:

# ---------------------------------------------------------------------------
# flow: ORFS synthesis, then our own OpenROAD stages
# ---------------------------------------------------------------------------

# DFFHQx4 has no scan twin, so the flops must map to DFFHQN. The platform
# overwrites DONT_USE_CELLS from its own config, so it goes on the command line.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk PROJECT_ROOT=$(CURDIR) \
	WORK_HOME=$(abspath $(BUILD_DIR))/orfs NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE_CELLS)"
ORFS_RESULTS = $(BUILD_DIR)/orfs/results/asap7/osu_switch/base
ORFS_REPORTS = $(BUILD_DIR)/orfs/reports/asap7/osu_switch/base
orfs_value = $(shell $(ORFS) -s print-$(1) | sed 's/^[^:]*: //')

# Library lists come from ORFS, so the stages read what synthesis read. The
# fast list is kept for the hold stages after the clock tree.
STAGE_ENV = PLATFORM_DIR=$(PLATFORM_DIR) PROJECT_ROOT=$(CURDIR) NUM_THREADS=$(NUM_CORES) \
	FLOW_DIR=$(CURDIR)/flow BUILD_DIR=$(abspath $(BUILD_DIR)) \
	TECH_LEF="$(call orfs_value,TECH_LEF)" \
	SC_LEFS="$(call orfs_value,SC_LEF) $(filter-out %fakeram7_256x256.lef %fakeram7_2048x39.lef %fakeram7_256x32.lef,$(call orfs_value,ADDITIONAL_LEFS))" \
	MACRO_LEFS="$(filter %fakeram7_256x256.lef %fakeram7_2048x39.lef %fakeram7_256x32.lef,$(call orfs_value,ADDITIONAL_LEFS))" \
	SLOW_LIBS="$(call orfs_value,WC_NLDM_LIB_FILES) $(call orfs_value,ADDITIONAL_LIBS)" \
	FAST_LIBS="$(call orfs_value,BC_NLDM_LIB_FILES) $(call orfs_value,ADDITIONAL_LIBS)" \
	FLOORPLAN_CELL_AREA=$(FLOORPLAN_CELL_AREA) DROUTE_END_ITER=$(DROUTE_END_ITER)
OPENROAD = /usr/bin/time -f "%e s, %M kB" -o $(basename $@).time openroad -no_init -exit

# Detailed-route passes; a trial pass through the whole flow may cut them.
DROUTE_END_ITER ?= 64

# The outline is frozen with the RTL: placed cell area of run place-4 in um2,
# macros excluded (doc/floorplan.rst). Empty, the outline follows synthesis.
FLOORPLAN_CELL_AREA ?= 14935

# Stage inputs. A stage runs again when the content of one of its inputs or
# settings changes; the stamps hold their hashes.
RTL = $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard rtl/wrappers/*.sv))
# The stages read the flow's constraints, which take the functional ones.
SDC = constraints/osu_switch_func.sdc constraints/osu_switch_flow.sdc
# Synthesis takes its clock period from flow/config.mk, not from the constraints.
SYNTH_INPUTS = $(RTL) flow/config.mk flow/synth_keep.tcl
FLOORPLAN_INPUTS = $(BUILD_DIR)/1_synth.v flow/setup.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl $(SDC)
GLOBAL_PLACE_INPUTS = $(BUILD_DIR)/2_floorplan.odb flow/setup.tcl flow/global_place.tcl $(SDC) flow/scan_stitch.tcl
PLACE_INPUTS = $(BUILD_DIR)/3_1_global_place.odb flow/setup.tcl flow/place.tcl $(SDC)
CTS_INPUTS = $(BUILD_DIR)/3_place.odb flow/setup.tcl flow/cts.tcl flow/clock_tree.tcl flow/ports.tcl flow/scan_reorder.tcl $(SDC)
GLOBAL_ROUTE_INPUTS = $(BUILD_DIR)/4_cts.odb flow/setup.tcl flow/clock_route.tcl flow/global_route.tcl $(SDC)
ROUTE_INPUTS = $(BUILD_DIR)/5_1_grt.odb flow/setup.tcl flow/detail_route.tcl
ECO_INPUTS = $(BUILD_DIR)/5_2_route.odb flow/setup.tcl flow/names.tcl flow/extract.tcl flow/eco_open.tcl flow/eco_procs.tcl flow/ports.tcl flow/tree_moves.tcl flow/eco.tcl $(SDC)
# The threshold swap reads the post-route ECO's database. A build restarted
# from another routed database in the build folder names it here (run route-9
# took the database of the tree ECO stage that commit d1a873e took out).
ECO_DB ?= $(BUILD_DIR)/5_3_eco.odb
SWAP_ECO_INPUTS = $(ECO_DB) flow/setup.tcl flow/names.tcl flow/extract.tcl flow/eco_open.tcl flow/eco_procs.tcl flow/eco_swap.tcl $(SDC)
# The closing ECO judges the swap's routed database on a fresh extraction.
CLOSE_ECO_INPUTS = $(BUILD_DIR)/5_3_swap.odb flow/setup.tcl flow/names.tcl flow/extract.tcl flow/eco_open.tcl flow/eco_procs.tcl flow/eco_close.tcl $(SDC)
FILL_INPUTS = $(BUILD_DIR)/5_3_close.odb flow/setup.tcl flow/fill.tcl
FINAL_INPUTS = $(BUILD_DIR)/5_4_fill.odb flow/setup.tcl flow/names.tcl flow/final.tcl $(SDC)

$(BUILD_DIR)/synth.stamp: FORCE
	@mkdir -p $(@D)
	@{ echo '$(DONT_USE_CELLS)'; sha256sum $(SYNTH_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(BUILD_DIR)/floorplan.stamp: $(BUILD_DIR)/1_synth.v FORCE
	@{ echo '$(FLOORPLAN_CELL_AREA)'; sha256sum $(FLOORPLAN_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(BUILD_DIR)/global_place.stamp: $(BUILD_DIR)/2_floorplan.odb FORCE
	@sha256sum $(GLOBAL_PLACE_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(BUILD_DIR)/place.stamp: $(BUILD_DIR)/3_1_global_place.odb FORCE
	@sha256sum $(PLACE_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(BUILD_DIR)/cts.stamp: $(BUILD_DIR)/3_place.odb FORCE
	@sha256sum $(CTS_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(BUILD_DIR)/global_route.stamp: $(BUILD_DIR)/4_cts.odb FORCE
	@sha256sum $(GLOBAL_ROUTE_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(BUILD_DIR)/route.stamp: $(BUILD_DIR)/5_1_grt.odb FORCE
	@{ echo '$(DROUTE_END_ITER)'; sha256sum $(ROUTE_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(BUILD_DIR)/eco.stamp: $(BUILD_DIR)/5_2_route.odb FORCE
	@{ echo '$(DROUTE_END_ITER)'; sha256sum $(ECO_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(BUILD_DIR)/swap_eco.stamp: $(ECO_DB) FORCE
	@sha256sum $(SWAP_ECO_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(BUILD_DIR)/close_eco.stamp: $(BUILD_DIR)/5_3_swap.odb FORCE
	@sha256sum $(CLOSE_ECO_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD_DIR)/fill.stamp: $(BUILD_DIR)/5_3_close.odb FORCE
	@sha256sum $(FILL_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(BUILD_DIR)/final.stamp: $(BUILD_DIR)/5_4_fill.odb FORCE
	@sha256sum $(FINAL_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
FORCE:

synth: $(BUILD_DIR)/1_synth.v
$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/synth.stamp
	/usr/bin/time -f "%e s, %M kB" -o $(basename $@).time \
		$(ORFS) do-yosys-canonicalize do-yosys > $(BUILD_DIR)/1_synth.log 2>&1
	cp $(ORFS_REPORTS)/synth_stat.txt $(BUILD_DIR)/1_synth_stat.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

floorplan: $(BUILD_DIR)/2_floorplan.odb
$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/floorplan.stamp
	@echo "openroad flow/floorplan.tcl > $(BUILD_DIR)/2_floorplan.log"
	@$(STAGE_ENV) $(OPENROAD) flow/floorplan.tcl > $(BUILD_DIR)/2_floorplan.log 2>&1

global-place: $(BUILD_DIR)/3_1_global_place.odb
$(BUILD_DIR)/3_1_global_place.odb: $(BUILD_DIR)/global_place.stamp
	@echo "openroad flow/global_place.tcl > $(BUILD_DIR)/3_1_global_place.log"
	@$(STAGE_ENV) $(OPENROAD) flow/global_place.tcl > $(BUILD_DIR)/3_1_global_place.log 2>&1

place: $(BUILD_DIR)/3_place.odb
$(BUILD_DIR)/3_place.odb: $(BUILD_DIR)/place.stamp
	@echo "openroad flow/place.tcl > $(BUILD_DIR)/3_place.log"
	@$(STAGE_ENV) $(OPENROAD) flow/place.tcl > $(BUILD_DIR)/3_place.log 2>&1

cts: $(BUILD_DIR)/4_cts.odb
$(BUILD_DIR)/4_cts.odb: $(BUILD_DIR)/cts.stamp
	@echo "openroad flow/cts.tcl > $(BUILD_DIR)/4_cts.log"
	@$(STAGE_ENV) $(OPENROAD) flow/cts.tcl > $(BUILD_DIR)/4_cts.log 2>&1

global-route: $(BUILD_DIR)/5_1_grt.odb
$(BUILD_DIR)/5_1_grt.odb: $(BUILD_DIR)/global_route.stamp
	@echo "openroad flow/clock_route.tcl > $(BUILD_DIR)/5_1_clock.log"
	@$(STAGE_ENV) /usr/bin/time -f "%e s, %M kB" -o $(BUILD_DIR)/5_1_clock.time openroad -no_init -exit \
		flow/clock_route.tcl > $(BUILD_DIR)/5_1_clock.log 2>&1
	@echo "openroad flow/global_route.tcl > $(BUILD_DIR)/5_1_grt.log"
	@$(STAGE_ENV) $(OPENROAD) flow/global_route.tcl > $(BUILD_DIR)/5_1_grt.log 2>&1

# detailed route, the post-route ECO and fill
route: $(BUILD_DIR)/5_4_fill.odb
eco: $(BUILD_DIR)/5_3_eco.odb
$(BUILD_DIR)/5_2_route.odb: $(BUILD_DIR)/route.stamp
	@echo "openroad flow/detail_route.tcl > $(BUILD_DIR)/5_2_route.log"
	@$(STAGE_ENV) $(OPENROAD) flow/detail_route.tcl > $(BUILD_DIR)/5_2_route.log 2>&1

$(BUILD_DIR)/5_3_eco.odb: $(BUILD_DIR)/eco.stamp
	@echo "openroad flow/eco.tcl > $(BUILD_DIR)/5_3_eco.log"
	@$(STAGE_ENV) $(OPENROAD) flow/eco.tcl > $(BUILD_DIR)/5_3_eco.log 2>&1

swap-eco: $(BUILD_DIR)/5_3_swap.odb
$(BUILD_DIR)/5_3_swap.odb: $(BUILD_DIR)/swap_eco.stamp
	@echo "openroad flow/eco_swap.tcl > $(BUILD_DIR)/5_3_swap.log"
	@$(STAGE_ENV) ECO_DB=$(notdir $(ECO_DB)) $(OPENROAD) flow/eco_swap.tcl > $(BUILD_DIR)/5_3_swap.log 2>&1

close-eco: $(BUILD_DIR)/5_3_close.odb
$(BUILD_DIR)/5_3_close.odb: $(BUILD_DIR)/close_eco.stamp
	@echo "openroad flow/eco_close.tcl > $(BUILD_DIR)/5_3_close.log"
	@$(STAGE_ENV) $(OPENROAD) flow/eco_close.tcl > $(BUILD_DIR)/5_3_close.log 2>&1

$(BUILD_DIR)/5_4_fill.odb: $(BUILD_DIR)/fill.stamp
	@echo "openroad flow/fill.tcl > $(BUILD_DIR)/5_4_fill.log"
	@$(STAGE_ENV) $(OPENROAD) flow/fill.tcl > $(BUILD_DIR)/5_4_fill.log 2>&1

final: $(BUILD_DIR)/6_final.odb
$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/final.stamp
	@echo "openroad flow/final.tcl > $(BUILD_DIR)/6_final.log"
	@$(STAGE_ENV) $(OPENROAD) flow/final.tcl > $(BUILD_DIR)/6_final.log 2>&1

# GDS by ORFS's KLayout merge, from our final DEF
gds: $(BUILD_DIR)/6_final.gds
$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.odb
	cp $(BUILD_DIR)/6_final.def $(BUILD_DIR)/6_final.odb $(ORFS_RESULTS)/
	$(ORFS) do-gds > $(BUILD_DIR)/6_gds.log 2>&1
	cp $(ORFS_RESULTS)/6_final.gds $@

# layout picture, cells coloured by unit
%.png: %.odb flow/picture.py flow/picture_png.py
	openroad -python -no_init flow/picture.py $< $@

# ---------------------------------------------------------------------------
# flow checks
# ---------------------------------------------------------------------------

# Every stage stops on a constraint that matches nothing, and the floorplan on
# an unconnected supply. ci-flow then checks both modes' constraints on the
# placed design (unconstrained endpoints), and the floorplan check adds macros,
# keep-outs, pins, routing layers and scan.
CHECK_DB ?= $(BUILD_DIR)/3_place.odb
check-floorplan:
	CHECK_DB=$(CHECK_DB) openroad -no_init -exit scripts/check_floorplan.tcl

ci-flow: $(BUILD_DIR)/3_1_global_place.odb
	@for mode in func shift; do \
		echo "openroad flow/check_constraints.tcl ($$mode) > $(BUILD_DIR)/check_$$mode.log"; \
		$(STAGE_ENV) CHECK_DB=$(BUILD_DIR)/3_1_global_place.odb CHECK_MODE=$$mode CHECK_SDC=constraints/osu_switch_$$mode.sdc \
			openroad -no_init -exit flow/check_constraints.tcl > $(BUILD_DIR)/check_$$mode.log 2>&1 \
			|| { tail -n 20 $(BUILD_DIR)/check_$$mode.log; exit 1; }; \
	done
	CHECK_DB=$(BUILD_DIR)/3_1_global_place.odb CHECK_LEGAL=0 openroad -no_init -exit scripts/check_floorplan.tcl \
		> $(BUILD_DIR)/check_floorplan.log 2>&1 || { cat $(BUILD_DIR)/check_floorplan.log; exit 1; }
	tail -n 12 $(BUILD_DIR)/check_floorplan.log

# The check must fail on a floorplan with one macro turned R90 and one egress
# pin moved to the west edge.
check-floorplan-selftest: $(BUILD_DIR)/2_floorplan.odb
	BUILD_DIR=$(abspath $(BUILD_DIR)) openroad -no_init -exit tests/cases/floorplan_rotated_macro.tcl \
		> $(BUILD_DIR)/selftest_case.log 2>&1 || { cat $(BUILD_DIR)/selftest_case.log; exit 1; }
	if CHECK_DB=$(BUILD_DIR)/selftest_bad.odb openroad -no_init -exit scripts/check_floorplan.tcl \
		> $(BUILD_DIR)/selftest.log 2>&1; then \
		echo "check_floorplan passed a bad floorplan"; exit 1; fi
	grep -q "is R90, rotated against the rows" $(BUILD_DIR)/selftest.log
	grep -q "out0_data\[0\] .* is off its edge" $(BUILD_DIR)/selftest.log
	grep "FAIL" $(BUILD_DIR)/selftest.log

# Clock tree, hold-buffer, SLVT and utilization targets on the tree and later
# stages, against the skew table in the clocking document.
TARGETS_DB ?= $(BUILD_DIR)/6_final.odb
check-targets:
	$(STAGE_ENV) CHECK_DB=$(TARGETS_DB) SKEW_TABLE=doc/clocking.rst \
		CHECK_SPEF_SLOW=$(CHECK_SPEF_SLOW) CHECK_SPEF_FAST=$(CHECK_SPEF_FAST) \
		openroad -no_init -exit scripts/check_targets.tcl > $(BUILD_DIR)/check_targets.log 2>&1 \
		|| { grep -v "^\[INFO" $(BUILD_DIR)/check_targets.log | tail -n 30; exit 1; }
	grep -v "^\[INFO" $(BUILD_DIR)/check_targets.log | tail -n 30

# The check must fail on a skew table whose offset disagrees with the tree and
# on a database with every logic cell turned SLVT.
check-targets-selftest: $(BUILD_DIR)/4_cts.odb
	BUILD_DIR=$(abspath $(BUILD_DIR)) openroad -no_init -exit tests/cases/targets_all_slvt.tcl \
		> $(BUILD_DIR)/targets_case.log 2>&1 || { cat $(BUILD_DIR)/targets_case.log; exit 1; }
	if $(STAGE_ENV) CHECK_DB=$(BUILD_DIR)/targets_bad.odb SKEW_TABLE=tests/cases/skew_table_wrong_offset.rst \
		openroad -no_init -exit scripts/check_targets.tcl > $(BUILD_DIR)/targets_selftest.log 2>&1; then \
		echo "check_targets passed a bad database"; exit 1; fi
	grep -q "SLVT cells are" $(BUILD_DIR)/targets_selftest.log
	grep -q "skew table: .* early in the tree" $(BUILD_DIR)/targets_selftest.log
	grep "FAIL" $(BUILD_DIR)/targets_selftest.log

# Sign-off from a clean build folder: every stage to GDS and the hand-off
# views, then sign-off's full run and our own checks. Each runs even when an
# earlier one fails, and the target fails if any did.
signoff:
	rm -rf $(BUILD_DIR)
	$(MAKE) signoff-build

# The same on the build folder as it stands: a stage whose inputs changed is
# made again, and so are the stages after it (a run restarted from a stage).
signoff-build:
	$(MAKE) gds
	$(MAKE) -j4 NUM_CORES=2 views
	status=0; \
	signoff run signoff/osu_switch.toml -j $(NUM_CORES) --out $(BUILD_DIR)/signoff > $(BUILD_DIR)/signoff.log 2>&1 || status=1; \
	tail -n 3 $(BUILD_DIR)/signoff.log; \
	$(MAKE) check-floorplan CHECK_DB=$(BUILD_DIR)/6_final.odb || status=1; \
	$(MAKE) check-targets CHECK_SPEF_SLOW=$(BUILD_DIR)/6_final.spef CHECK_SPEF_FAST=$(BUILD_DIR)/6_final.spef || status=1; \
	$(MAKE) scan-shift SCAN_NETLIST=$(BUILD_DIR)/6_final.odb || status=1; \
	$(MAKE) four-state || status=1; \
	exit $$status

clean-flow:
	rm -rf $(BUILD_DIR)

include ci.mk
include views.mk
include tests/tests.mk
