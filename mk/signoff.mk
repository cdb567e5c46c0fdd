.PHONY: signoff signoff-own

# The whole sign-off: every stage from a clean build, the command, then the project's own checks.
# SIGNOFF OPEN exits 0, so only misses that are not on the pending list fail here. The command
# reads no view and none of the project's own checks, so the views and those checks run beside it,
# on the final layout that finish left (logs in the build's logs, printed at the end).
signoff: finish
	status=0; \
	$(MAKE) views > $(BUILD)/logs/make_views.log 2>&1 & views=$$!; \
	$(MAKE) signoff-own > $(BUILD)/logs/signoff_own.log 2>&1 & own=$$!; \
	signoff run signoff/lse_slice.toml -j 12 || status=1; \
	if wait $$views; then echo "views: done"; else tail -n 40 $(BUILD)/logs/make_views.log; echo "views: FAILED"; status=1; fi; \
	cat $(BUILD)/logs/signoff_own.log; \
	if wait $$own; then echo "signoff-own: done"; else echo "signoff-own: FAILED"; status=1; fi; \
	exit $$status

signoff-own: check-reset-x check-reset-x-selftest check-scan check-cells-selftest
	$(MAKE) cells-report CELLS_REPORT_INPUT=build/lse_slice/6_final.odb
	$(MAKE) check-floorplan FLOORPLAN_CHECK_DB=build/lse_slice/3_place.odb
	env CHECK_UTILIZATION=0 $(MAKE) check-floorplan FLOORPLAN_CHECK_DB=build/lse_slice/6_final.odb
