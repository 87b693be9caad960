# Test command for every landing: function checks by signoff, the flow through
# global placement with its own checks, and signoff's early constraint checks.

SIGNOFF = signoff run signoff/osu_switch.toml -j 8

.PHONY: ci ci-function ci-early

ci: ci-function four-state four-state-selftest scan-shift-selftest reset-race reset-race-selftest ci-flow check-floorplan-selftest ci-early

ci-function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

ci-early: $(BUILD_DIR)/3_1_global_place.odb
	$(SIGNOFF) --early $(BUILD_DIR)/3_1_global_place.odb --out build/signoff/ci-early

# Feed points for the IR-drop check at the block's bump plan (generated, committed)
.PHONY: bumps
bumps: $(BUILD_DIR)/2_floorplan.odb
	openroad -python -no_init scripts/bump_sources.py $(BUILD_DIR)/2_floorplan.odb signoff/bumps.toml
