# Crypto datapath unit testbenches: make -f tests/unit/unit.mk [UNIT_BUILD=dir]

UNIT_BUILD ?= build/unit
VERILATOR ?= verilator
UNIT_FLAGS = --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --assert -Itests/unit

RTL_CRYPTO = rtl/lse_sbox.sv rtl/lse_mix_columns.sv rtl/lse_round_unit.sv rtl/lse_keystream_ring.sv \
             rtl/lse_ghash.sv rtl/lse_sram_256x128.sv rtl/lse_clock_gate.sv
MODELS = tb/macros/fakeram_256x128.sv tests/unit/clock_gate_cell.sv
REFERENCE = tests/unit/aes_reference.sv

UNIT_TESTS = sbox round_unit ghash ring ring_n4 gcm

.PHONY: unit $(addprefix unit_,$(UNIT_TESTS))

unit: $(addprefix unit_,$(UNIT_TESTS))

unit_sbox:
	mkdir -p $(UNIT_BUILD)
	$(VERILATOR) $(UNIT_FLAGS) --top-module sbox_tb --Mdir $(UNIT_BUILD)/sbox \
	  $(REFERENCE) rtl/lse_sbox.sv tests/unit/sbox_tb.sv
	$(UNIT_BUILD)/sbox/Vsbox_tb

unit_round_unit:
	mkdir -p $(UNIT_BUILD)
	$(VERILATOR) $(UNIT_FLAGS) --top-module round_unit_tb --Mdir $(UNIT_BUILD)/round_unit \
	  $(REFERENCE) $(RTL_CRYPTO) $(MODELS) tests/unit/round_unit_tb.sv
	$(UNIT_BUILD)/round_unit/Vround_unit_tb

unit_ghash:
	mkdir -p $(UNIT_BUILD)
	$(VERILATOR) $(UNIT_FLAGS) --top-module ghash_tb --Mdir $(UNIT_BUILD)/ghash \
	  $(REFERENCE) $(RTL_CRYPTO) $(MODELS) tests/unit/ghash_tb.sv
	$(UNIT_BUILD)/ghash/Vghash_tb

unit_ring:
	mkdir -p $(UNIT_BUILD)
	$(VERILATOR) $(UNIT_FLAGS) --top-module ring_tb --Mdir $(UNIT_BUILD)/ring \
	  $(REFERENCE) $(RTL_CRYPTO) $(MODELS) tests/unit/ring_tb.sv
	$(UNIT_BUILD)/ring/Vring_tb

# The same bench with four round units, the largest accepted size.
unit_ring_n4:
	mkdir -p $(UNIT_BUILD)
	$(VERILATOR) $(UNIT_FLAGS) --top-module ring_tb -GUNITS=4 --Mdir $(UNIT_BUILD)/ring_n4 \
	  $(REFERENCE) $(RTL_CRYPTO) $(MODELS) tests/unit/ring_tb.sv
	$(UNIT_BUILD)/ring_n4/Vring_tb

unit_gcm:
	mkdir -p $(UNIT_BUILD)
	$(VERILATOR) $(UNIT_FLAGS) --top-module gcm_tb --Mdir $(UNIT_BUILD)/gcm \
	  $(REFERENCE) $(RTL_CRYPTO) $(MODELS) tests/unit/gcm_tb.sv
	$(UNIT_BUILD)/gcm/Vgcm_tb
