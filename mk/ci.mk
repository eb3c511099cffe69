SIGNOFF_CONFIG := signoff/vcr.toml
SIGNOFF_FUNCTION_CHECKS := lock,design,bench,mutants,coverage

.PHONY: ci ci-function ci-early

# the floorplan check reads the legalized placement, since cells in a halo are only moved out there
ci: ci-function place-ci ci-early check-floorplan
	@echo "ci: 4 passed, 0 failed"

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_FUNCTION_CHECKS) -j 8 --out $(BUILD)/signoff/ci-function

ci-early: place-ci
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.odb -j 8 --out $(BUILD)/signoff/ci-early
