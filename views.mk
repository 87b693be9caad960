# Hand-off views: GDS, abstract LEF, Liberty at SS and FF, netlist, SPEF, the
# SDCs of both modes and the pin table, read back at the end

VIEWS_DIR = $(BUILD_DIR)/views
VIEWS_WORK = $(BUILD_DIR)/views_work

# The run named in the headers of the generated constraints and pin table.
VIEWS_RUN ?=

VIEWS_ENV = BUILD_DIR=$(abspath $(BUILD_DIR)) VIEWS_DIR=$(abspath $(VIEWS_DIR)) \
	VIEWS_WORK=$(abspath $(VIEWS_WORK)) VIEWS_RUN=$(VIEWS_RUN)
VIEWS = $(addprefix $(VIEWS_DIR)/,osu_switch.gds osu_switch.lef osu_switch_slow.lib osu_switch_fast.lib \
	osu_switch.v osu_switch.spef osu_switch_func.sdc osu_switch_shift.sdc pin_table.rst)

.PHONY: views-selftest pin-table

# Every view comes from a session of its own, so make -j writes them side by
# side. The read-back runs on every call.
views: $(VIEWS)
	@for mode in func shift; do \
		echo "openroad flow/views_readback.tcl ($$mode) > $(VIEWS_WORK)/readback_$$mode.log"; \
		$(STAGE_ENV) $(VIEWS_ENV) VIEW_MODE=$$mode openroad -no_init -exit flow/views_readback.tcl \
			> $(VIEWS_WORK)/readback_$$mode.log 2>&1 \
			|| { grep "^readback" $(VIEWS_WORK)/readback_$$mode.log | tail -n 20; exit 1; }; \
		grep "^readback: PASS" $(VIEWS_WORK)/readback_$$mode.log; \
	done

# Liberty, one corner a session
$(VIEWS_DIR)/osu_switch_%.lib: $(BUILD_DIR)/6_final.gds flow/views.tcl flow/setup.tcl constraints/osu_switch_func.sdc
	@mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	@echo "openroad flow/views.tcl ($*) > $(VIEWS_WORK)/views_$*.log"
	@$(STAGE_ENV) $(VIEWS_ENV) VIEW_CORNER=$* openroad -no_init -exit flow/views.tcl \
		> $(VIEWS_WORK)/views_$*.log 2>&1 || { tail -n 20 $(VIEWS_WORK)/views_$*.log; exit 1; }

# constraints, one mode a session
$(VIEWS_DIR)/osu_switch_%.sdc: $(BUILD_DIR)/6_final.gds flow/views_sdc.tcl flow/setup.tcl constraints/osu_switch_%.sdc
	@mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	@echo "openroad flow/views_sdc.tcl ($*) > $(VIEWS_WORK)/sdc_$*.log"
	@$(STAGE_ENV) $(VIEWS_ENV) VIEW_MODE=$* openroad -no_init -exit flow/views_sdc.tcl \
		> $(VIEWS_WORK)/sdc_$*.log 2>&1 || { tail -n 20 $(VIEWS_WORK)/sdc_$*.log; exit 1; }

$(VIEWS_DIR)/osu_switch.lef: $(BUILD_DIR)/6_final.gds flow/views_lef.tcl
	@mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	@echo "openroad flow/views_lef.tcl > $(VIEWS_WORK)/lef.log"
	@$(VIEWS_ENV) openroad -no_init -exit flow/views_lef.tcl > $(VIEWS_WORK)/lef.log 2>&1 \
		|| { tail -n 20 $(VIEWS_WORK)/lef.log; exit 1; }

$(VIEWS_DIR)/pin_table.rst: $(BUILD_DIR)/6_final.gds scripts/pin_table.tcl
	@mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	@echo "openroad scripts/pin_table.tcl > $(VIEWS_WORK)/pin_table.log"
	@PIN_TABLE_DB=$(BUILD_DIR)/6_final.odb PIN_TABLE=$@ PIN_TABLE_RUN=$(VIEWS_RUN) \
		openroad -no_init -exit scripts/pin_table.tcl > $(VIEWS_WORK)/pin_table.log 2>&1 \
		|| { tail -n 20 $(VIEWS_WORK)/pin_table.log; exit 1; }

$(VIEWS_DIR)/osu_switch.gds: $(BUILD_DIR)/6_final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/osu_switch.v: $(BUILD_DIR)/6_final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $(BUILD_DIR)/6_final.v $@

$(VIEWS_DIR)/osu_switch.spef: $(BUILD_DIR)/6_final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $(BUILD_DIR)/6_final.spef $@

# The committed copy of the pin table, from the final database of the run
# that VIEWS_RUN names.
pin-table:
	@test -n "$(VIEWS_RUN)" || { echo "pin-table: name the run, for example VIEWS_RUN=route-3"; exit 1; }
	PIN_TABLE_DB=$(BUILD_DIR)/6_final.odb PIN_TABLE=doc/pin_table.rst PIN_TABLE_RUN=$(VIEWS_RUN) \
		openroad -no_init -exit scripts/pin_table.tcl

# The read-back must fail on views whose pin table has in_data[7] moved, whose
# functional SDC has lost that pin's input delay and whose LEF obstructs the
# notch, and again on views without the fast Liberty.
VIEWS_BAD = $(VIEWS_WORK)/bad
views-selftest: $(VIEWS)
	rm -rf $(VIEWS_BAD)
	mkdir -p $(VIEWS_BAD)
	for file in $(notdir $(VIEWS)); do ln -s $(abspath $(VIEWS_DIR))/$$file $(VIEWS_BAD)/$$file; done
	rm $(VIEWS_BAD)/pin_table.rst $(VIEWS_BAD)/osu_switch_func.sdc $(VIEWS_BAD)/osu_switch.lef
	sed -E '/^in_data\[7\] /s/ ([0-9]+)\.[0-9]{3} / \1.999 /' $(VIEWS_DIR)/pin_table.rst > $(VIEWS_BAD)/pin_table.rst
	sed '/^set_input_delay .*\[get_ports {in_data\[7\]}\]$$/d' $(VIEWS_DIR)/osu_switch_func.sdc > $(VIEWS_BAD)/osu_switch_func.sdc
	awk '/^ *OBS/ { inside = 1 } inside && !done && $$1 == "RECT" && $$2 != 0 { $$2 = 0; done = 1 } { print }' \
		$(VIEWS_DIR)/osu_switch.lef > $(VIEWS_BAD)/osu_switch.lef
	if $(STAGE_ENV) $(VIEWS_ENV) VIEWS_DIR=$(abspath $(VIEWS_BAD)) VIEW_MODE=func \
		openroad -no_init -exit flow/views_readback.tcl > $(VIEWS_WORK)/selftest.log 2>&1; then \
		echo "readback passed views with a moved pin, a missing input delay and a blocked notch"; exit 1; fi
	grep -q "pin table: in_data\[7\] is at .* in the table and at" $(VIEWS_WORK)/selftest.log
	grep -q "in_data\[7\] has no input delay in osu_switch_func.sdc" $(VIEWS_WORK)/selftest.log
	grep -q "LEF obstruction on .* leaves the outline" $(VIEWS_WORK)/selftest.log
	grep "^readback" $(VIEWS_WORK)/selftest.log
	rm $(VIEWS_BAD)/osu_switch_fast.lib
	if $(STAGE_ENV) $(VIEWS_ENV) VIEWS_DIR=$(abspath $(VIEWS_BAD)) VIEW_MODE=func \
		openroad -no_init -exit flow/views_readback.tcl > $(VIEWS_WORK)/selftest_missing.log 2>&1; then \
		echo "readback passed views without the fast Liberty"; exit 1; fi
	grep "^readback" $(VIEWS_WORK)/selftest_missing.log
