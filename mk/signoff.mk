.PHONY: signoff signoff-own

# The whole sign-off: every stage from a clean build, the command, then the project's own checks.
# SIGNOFF OPEN exits 0, so only misses that are not on the pending list fail here.
signoff: finish views
	status=0; \
	signoff run signoff/lse_slice.toml -j 8 || status=1; \
	$(MAKE) signoff-own || status=1; \
	exit $$status

signoff-own: check-reset-x check-reset-x-selftest check-scan check-cells-selftest
	$(MAKE) cells-report CELLS_REPORT_INPUT=build/lse_slice/6_final.odb
	$(MAKE) check-floorplan FLOORPLAN_CHECK_DB=build/lse_slice/3_place.odb
	env CHECK_UTILIZATION=0 $(MAKE) check-floorplan FLOORPLAN_CHECK_DB=build/lse_slice/6_final.odb
