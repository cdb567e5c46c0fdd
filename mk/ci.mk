SIGNOFF_JOBS ?= 8

.PHONY: ci ci-function ci-early ci-floorplan

ci: ci-function ci-flow ci-early ci-floorplan check-cells-selftest

# The floorplan check judges the legalised placement, as the sign-off's own checks do: global
# placement is not legal, and cells at the keep-out's edge may still overlap it there.
ci-floorplan: ci-flow
	$(MAKE) place
	$(MAKE) check-floorplan FLOORPLAN_CHECK_DB=build/lse_slice/3_place.odb

ci-function:
	signoff run signoff/lse_slice.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function -j $(SIGNOFF_JOBS)

ci-early: ci-flow
	signoff run signoff/lse_slice.toml --early build/lse_slice/3_1_place_gp.odb --out build/signoff/ci-early -j $(SIGNOFF_JOBS)
