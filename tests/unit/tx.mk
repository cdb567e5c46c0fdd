TX_BUILD ?= build/unit/tx
VERILATOR ?= verilator
TX_FLAGS = --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --assert -j 2

TX_RTL = rtl/lse_replay.sv rtl/lse_read_tags.sv rtl/lse_framer.sv rtl/lse_skid_buffer.sv \
         rtl/lse_clock_gate.sv rtl/lse_sram_256x128.sv
TX_MODELS = tb/macros/fakeram_256x128.sv tests/unit/clock_gate_cell.sv
CRYPTO_RTL = rtl/lse_sbox.sv rtl/lse_mix_columns.sv rtl/lse_round_unit.sv rtl/lse_keystream_ring.sv \
             rtl/lse_ghash.sv

TX_BENCHES = tx_replay_tb tx_framer_tb

.PHONY: tx tx_lint $(addprefix tx_run_,$(TX_BENCHES))

tx: $(addprefix tx_run_,$(TX_BENCHES))

tx_lint:
	$(VERILATOR) --lint-only -Wall -Wno-DECLFILENAME -Wno-MULTITOP tests/unit/tx_lint.vlt $(TX_RTL) $(TX_MODELS)

# The framer bench runs with the real keystream ring and hash unit, so it checks whole frames
# against the known frames of tests/cases.
$(addprefix tx_run_,$(TX_BENCHES)): tx_run_%:
	mkdir -p $(TX_BUILD)
	$(VERILATOR) $(TX_FLAGS) --top-module $* -Mdir $(TX_BUILD)/$* -o V$* \
	  $(TX_RTL) $(CRYPTO_RTL) $(TX_MODELS) tests/unit/$*.sv
	$(TX_BUILD)/$*/V$* > $(TX_BUILD)/$*.log 2>&1 || true
	tail -n 30 $(TX_BUILD)/$*.log
	grep -q "^BENCH PASS" $(TX_BUILD)/$*.log
	! grep -q "BENCH FAIL\|^ERROR\|%Error\|%Fatal" $(TX_BUILD)/$*.log
