`verilator_config

// Only bit 1 of HTRANS is read, because BUSY and IDLE get the same answer.
lint_off -rule UNUSEDSIGNAL -file "*/lse_ahb_bridge.sv" -match "*ahb_htrans*"
