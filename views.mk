# Hand-off views: GDS, abstract LEF, Liberty at SS and FF, netlist, SPEF and
# the SDCs of both modes
VIEWS_DIR = $(BUILD_DIR)/views
views: $(BUILD_DIR)/6_final.gds
	mkdir -p $(VIEWS_DIR)
	for corner in slow fast; do \
		$(STAGE_ENV) VIEWS_DIR=$(abspath $(VIEWS_DIR)) VIEW_CORNER=$$corner openroad -no_init -exit flow/views.tcl \
			> $(VIEWS_DIR)/views_$$corner.log 2>&1 || { tail -n 20 $(VIEWS_DIR)/views_$$corner.log; exit 1; }; \
	done
	cp $(BUILD_DIR)/6_final.gds $(VIEWS_DIR)/osu_switch.gds
	cp $(BUILD_DIR)/6_final.v $(VIEWS_DIR)/osu_switch.v
	cp $(BUILD_DIR)/6_final.spef $(VIEWS_DIR)/osu_switch.spef
	cp constraints/osu_switch_func.sdc constraints/osu_switch_shift.sdc $(VIEWS_DIR)/
