SRAM clock pins on gated branches after the clock tree
======================================================

The clock stage takes the SRAMs' clock pins off before the tree is built and puts each one back on the nearest leaf net of the register tree afterwards, so that the SRAMs are clocked with the flops and not ahead of them. The first version took the nearest leaf net that drives any flop. Sign-off's logic checks on run I's repaired global-route database (``signoff run --only structure,size,equiv,rtl,gatesim -D final=build/lse_slice/5_1_global_route``) showed the fault::

    FAIL  equiv        5 of 6 items passed, 511 s
            fail macros: 6 of 909 macro inputs differ from the synthesised netlist: u_sequence.u_tx_state.u_ram/clk, u_sequence.u_rx_window.u_ram/clk, u_ring.g_unit[1].u_round.u_key_store.u_ram/clk, u_ring.g_unit[0].u_round.u_key_store.u_ram/clk, u_replay.u_buffer_lo.u_ram/clk and 1 more
    FAIL  gatesim      12 of 24 items passed, 424 s
            fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL test workload, case full duplex at full rate, cycle 2776 (2775.500 ns): frame from peer 11 number 1 got a failing verdict

Every run passed on the synthesized netlist and failed on the layout's. Six of the seven SRAMs had been hung on leaves behind clock gates of other registers, for example::

    u_ring.g_unit[0].u_round.u_key_store.u_ram   on clknet_2_3__leaf_u_replay.ack_clk
    u_replay.u_buffer_hi.u_ram                   on clknet_4_10_0_u_replay.u_word_gate.gated_clk

so they were clocked only in the cycles in which those gates opened. Only the third round-key store had landed on a leaf of the free ``clk_core`` tree.

The stage now keeps each SRAM's own clock net, walks that net's tree through buffers only (tree, delay and wire buffers, never through a clock gate), and takes the nearest of those leaves that drive flops. On run I's tree database the same procedure puts all seven on leaves of ``clk_core_regs``, the free register tree of ``clk_core``. Detailed routing of run I was stopped, and run J builds the tree again from run I's placement.
