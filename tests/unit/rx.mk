RX_BUILD ?= build/unit/rx
VERILATOR ?= verilator

RX_RTL = rtl/lse_deframer.sv rtl/lse_sequence.sv rtl/lse_clock_gate.sv \
         rtl/lse_sram_256x64.sv rtl/lse_sram_256x128.sv \
         tb/macros/fakeram_256x64.sv tb/macros/fakeram_256x128.sv \
         tests/unit/rx_icg_model.sv

RX_FLAGS = --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2

RX_BENCHES = rx_deframer_tb rx_sequence_tb

.PHONY: rx rx_lint $(addprefix run_,$(RX_BENCHES))

rx: $(addprefix run_,$(RX_BENCHES))

rx_lint:
	$(VERILATOR) --lint-only -Wall -Wno-DECLFILENAME -Wno-MULTITOP $(RX_RTL)

# Verilator prints its own report after $$finish, so the verdict line is
# looked for anywhere in the log, and any failure line overrides it.
$(addprefix run_,$(RX_BENCHES)): run_%:
	mkdir -p $(RX_BUILD)
	$(VERILATOR) $(RX_FLAGS) --top-module $* -Mdir $(RX_BUILD)/$* -o V$* $(RX_RTL) tests/unit/$*.sv
	$(RX_BUILD)/$*/V$* > $(RX_BUILD)/$*.log 2>&1 || true
	cat $(RX_BUILD)/$*.log
	grep -qx "BENCH PASS" $(RX_BUILD)/$*.log
	! grep -q "BENCH FAIL\|%Error\|%Fatal" $(RX_BUILD)/$*.log
	grep "^FIGURE" $(RX_BUILD)/$*.log > $(RX_BUILD)/$*.figures || true
