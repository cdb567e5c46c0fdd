# SCAN SHIFT SIMULATION
SCAN_DIR := build/checks/scan
SCAN_SELFTEST_DIR := $(SCAN_DIR)/selftest
SCAN_DB ?=
SCAN_OPENROAD := openroad -exit -no_init -threads 4
SCAN_TB := tb/scan/scan_clock_gate.sv tb/macros/fakeram_256x128.sv tb/macros/fakeram_256x64.sv tb/scan/scan_shift_tb.sv

# Gate and C++ optimization are off because on this flat netlist they add minutes to the build
# and save under a second of run time.
SCAN_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -j 4 --build-jobs 4 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -fno-gate \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --top-module scan_shift_tb

.PHONY: check-scan check-scan-selftest

# $(call scan_trace,FOLDER,DATABASE,MUTATION)
define scan_trace
env SCAN_DB=$(2) SCAN_OUT=$(1) SCAN_MUTATE=$(3) $(SCAN_OPENROAD) scripts/scan_netlist.tcl > $(1)/trace.log 2>&1
endef

# $(call scan_build,FOLDER)
define scan_build
env SCAN_OUT=$(1) $(YOSYS) -q -c scripts/scan_cells.tcl || exit 1; \
  $(SCAN_VERILATOR) -I$(1) -Mdir $(1)/obj -o scan_shift $(1)/cells.v $(1)/lse_slice.v $(SCAN_TB) > $(1)/verilator.log 2>&1 \
  || { tail -n 20 $(1)/verilator.log; exit 1; }
endef

check-scan:
	@mkdir -p $(SCAN_DIR)
	@start=$$(date +%s); \
	$(call scan_trace,$(SCAN_DIR),$(SCAN_DB),) || { grep -E '^(FAIL|PASS|Error)' $(SCAN_DIR)/trace.log; exit 1; }; \
	grep -E '^(PASS|scan_netlist: reading)' $(SCAN_DIR)/trace.log; \
	echo "check-scan: traced in $$(( $$(date +%s) - start )) s"
	@start=$$(date +%s); \
	$(call scan_build,$(SCAN_DIR)); \
	echo "check-scan: simulation built in $$(( $$(date +%s) - start )) s"
	$(SCAN_DIR)/obj/scan_shift +chains=$(SCAN_DIR)/chain_summary.txt > $(SCAN_DIR)/shift.log 2>&1 \
	  || { grep -E 'scan_shift|FAIL|PASS' $(SCAN_DIR)/shift.log; exit 1; }
	@grep -E '^(scan_shift|PASS)' $(SCAN_DIR)/shift.log

# Every case breaks the chains of the placed database in memory, and the trace must fail on it.
# The netlist with a moved scan input must also fail the simulation against the intact table.
check-scan-selftest:
	@mkdir -p $(SCAN_SELFTEST_DIR)/reference
	@$(call scan_trace,$(SCAN_SELFTEST_DIR)/reference,$(SCAN_DB),) \
	  || { echo "check-scan-selftest: the intact database fails the trace"; grep '^FAIL' $(SCAN_SELFTEST_DIR)/reference/trace.log; exit 1; }
	@for case in tests/cases/scan_*.tcl; do \
	  folder=$(SCAN_SELFTEST_DIR)/$$(basename $$case .tcl); \
	  mkdir -p $$folder; \
	  if $(call scan_trace,$$folder,$$(cat $(SCAN_SELFTEST_DIR)/reference/database.txt),$$case); then \
	    echo "check-scan-selftest: $$case passed the trace"; exit 1; \
	  fi; \
	  if ! grep -q '^FAIL' $$folder/trace.log; then \
	    echo "check-scan-selftest: $$case stopped without a verdict"; tail -n 3 $$folder/trace.log; exit 1; \
	  fi; \
	  echo "check-scan-selftest: $$case fails the trace as it must:"; grep '^FAIL' $$folder/trace.log; \
	done
	@$(call scan_build,$(SCAN_SELFTEST_DIR)/scan_broken)
	@if $(SCAN_SELFTEST_DIR)/scan_broken/obj/scan_shift +chains=$(SCAN_SELFTEST_DIR)/reference/chain_summary.txt \
	    > $(SCAN_SELFTEST_DIR)/scan_broken/shift.log 2>&1; then \
	  echo "check-scan-selftest: the broken netlist passed the simulation"; exit 1; \
	fi
	@grep -q '^.*FAIL scan_shift: [1-9][0-9]* of' $(SCAN_SELFTEST_DIR)/scan_broken/shift.log \
	  || { echo "check-scan-selftest: the broken simulation stopped without a verdict"; tail -n 5 $(SCAN_SELFTEST_DIR)/scan_broken/shift.log; exit 1; }
	@echo "check-scan-selftest: the broken netlist fails the simulation as it must:"
	@grep -E 'scan_shift' $(SCAN_SELFTEST_DIR)/scan_broken/shift.log
