REGS_BUILD ?= build/unit/regs
VERILATOR ?= verilator

REGS_RTL = rtl/lse_sync.sv rtl/lse_reset_sync.sv rtl/lse_clock_gate.sv rtl/lse_gated_register.sv \
           rtl/lse_ahb_bridge.sv rtl/lse_register_file.sv rtl/lse_ahb_regs.sv \
           tests/unit/clock_gate_cell.sv

REGS_FLAGS = --binary --timing --timescale 1ps/1ps -j 2 -Wno-fatal --x-assign unique --x-initial unique

# Nominal clocks at two phases, then ratios far from 2.5 in both directions. The last run
# shortens the core reset to 6 ns, which the handshake must survive without help from the
# reset length.
REGS_RUNS = core_period_ps=1000+ahb_period_ps=2500+seed=1 \
            core_period_ps=1000+ahb_period_ps=2500+ahb_phase_ps=700+seed=2 \
            core_period_ps=1000+ahb_period_ps=3700+ahb_phase_ps=300+seed=3 \
            core_period_ps=1000+ahb_period_ps=1300+ahb_phase_ps=450+seed=4 \
            core_period_ps=1000+ahb_period_ps=1010+seed=5 \
            core_period_ps=1300+ahb_period_ps=700+ahb_phase_ps=120+seed=6 \
            core_period_ps=1000+ahb_period_ps=2500+core_reset_ps=6000+seed=7

.PHONY: regs regs_lint

regs: $(REGS_BUILD)/Vregs_tb
	@for run in $(REGS_RUNS); do \
	  arguments=$$(echo "+$$run" | sed 's/+/ +/g'); \
	  seed=$$(echo "$$run" | sed 's/.*seed=//'); \
	  log=$(REGS_BUILD)/regs_tb.$$(echo "$$run" | tr '+=' '._').log; \
	  $(REGS_BUILD)/Vregs_tb $$arguments +verilator+rand+reset+2 +verilator+seed+$$seed > $$log 2>&1; \
	  echo "$$run: $$(grep '^BENCH' $$log | tail -n 1)"; \
	  grep -qx 'BENCH PASS' $$log || exit 1; \
	  ! grep -q 'BENCH FAIL\|%Error\|%Fatal' $$log || exit 1; \
	done

$(REGS_BUILD)/Vregs_tb: tests/unit/regs_tb.sv $(REGS_RTL)
	mkdir -p $(REGS_BUILD)
	$(VERILATOR) $(REGS_FLAGS) --top-module regs_tb -Mdir $(REGS_BUILD) $(REGS_RTL) tests/unit/regs_tb.sv

regs_lint:
	$(VERILATOR) --lint-only -Wall -Wno-DECLFILENAME -Wno-MULTITOP tests/unit/regs_lint.vlt $(REGS_RTL)
