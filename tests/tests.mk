# Four-state simulation and scan shift simulation

# The scan run takes any netlist or database, for example
# make scan-shift SCAN_NETLIST=build/flow/3_1_global_place.odb
SCAN_NETLIST ?= $(BUILD_DIR)/6_final.odb

.PHONY: four-state four-state-selftest scan-shift scan-shift-selftest

four-state:
	tests/four_state/run.sh

four-state-selftest:
	tests/four_state/run.sh selftest

scan-shift: $(SCAN_NETLIST)
	tests/scan/scan_shift.sh $(SCAN_NETLIST)

scan-shift-selftest:
	tests/scan/scan_shift.sh selftest

# Gate-level simulation of presetn during an APB request
.PHONY: reset-race reset-race-selftest

reset-race:
	tests/reset_race/run.sh

reset-race-selftest:
	tests/reset_race/run.sh selftest
