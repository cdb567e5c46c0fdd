`verilator_config
// The top connects KEY_PHASE to the framer, but the numbering response already carries the slot.
lint_off -rule UNUSEDSIGNAL -file "*rtl/lse_framer.sv" -match "*key_phase*"
