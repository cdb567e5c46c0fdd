SIGNOFF_JOBS ?= 8

.PHONY: ci ci-function ci-early

ci: ci-function ci-flow ci-early check-floorplan check-cells-selftest

ci-function:
	signoff run signoff/lse_slice.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function -j $(SIGNOFF_JOBS)

ci-early: ci-flow
	signoff run signoff/lse_slice.toml --early build/lse_slice/3_1_place_gp.odb --out build/signoff/ci-early -j $(SIGNOFF_JOBS)
