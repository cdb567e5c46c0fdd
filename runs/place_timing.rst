Timing of the first placements
==============================

Run C placed the RTL as it then stood at 169 um by 270.4 um with timing-driven global placement, electrical repair and detailed placement, and no timing repair. Clocks are ideal, with 30 ps of setup uncertainty and the 5% derate of the SDC, at SS::

    3_place: setup_wns_ps -527.8  setup_tns_ps -1230472.6  hold_wns_ps 26.0  utilization_pct 52.7  cells 95622  slvt_pct 7.2

Of 6,193 failing clk_core endpoints, 3,079 are in the replay unit and 2,122 in the deframer. The round units are nearly closed (worst -9.6 ps, S-box stage of unit 1), so the plan's stage split holds. The misses come from single-cycle control logic elsewhere, with 30 to 50 logic levels, which no sizing or buffering repairs:

================================================================ ========= ==========
Path (startpoint to endpoint)                                    Endpoints Worst (ps)
================================================================ ========= ==========
u_replay.flit_peer_q to u_replay.entry_fill and entry_state            135     -527.8
u_replay.entry_state to u_replay.u_read_tags ... peer_q              2,048     -482.2
u_deframer.response_check_tag to u_replay.response_result_hit            1     -441.8
u_replay.entry_state to u_replay.u_read_tags ... valid_q               152     -437.6
u_deframer.block_context to u_ring.inject_state                        128     -370.6
u_replay.flit_peer_q to u_replay.close_fifo                            160     -294.1
u_replay (unnamed flop g_26839) to u_framer.number_request_peer          8     -255.1
u_deframer.header_high to u_deframer.slot_in_receive                    16     -219.4
u_ghash.add_hash_tx to u_ghash.hash_tx, hash_rx and partial            304     -217.4
u_deframer.beat_index to u_deframer.g_buffer[*].stored               1,758     -147.0
================================================================ ========= ==========

The first two runs, on earlier RTL, were led by other paths that the RTL has since lost or shortened: u_ring.link_valid to u_regs.key_write_valid (-780 ps, 45 levels through the ring's free-position search into the key-load handshake) and u_sequence.operation_peer to u_sequence.ack_state (-458 ps).

Later RTL
---------

Run G placed a later RTL (85,988 synthesized cells) at 170 um by 272 um, with the same flow::

    3_place: setup_wns_ps -285.0  setup_tns_ps -82024.5  hold_wns_ps 32.0  utilization_pct 51.4  cells 87702  slvt_pct 9.8

Only 856 clk_core endpoints fail. The hash unit now meets timing (+26.8 ps), and the round units miss by 51 ps on the link from one unit into the next unit's S-box stage:

================================================================ ========= ==========
Path (startpoint to endpoint)                                    Endpoints Worst (ps)
================================================================ ========= ==========
u_deframer.response_check_tag to u_replay.u_read_tags.bank_hit          16     -285.0
u_framer.tag_context to u_replay.u_buffer_hi.u_ram/addr_in               4     -178.2
u_deframer.lookup_valid to u_regs.u_file peer number registers         144     -177.6
u_framer.g_context[*].slot_q to u_deframer.outstanding                  10     -168.1
u_replay.beat_q to u_read_tags clock gates and valid_q                 512     -167.6
u_sequence.operation_number to operation_number_before                 13     -159.7
u_ring.g_unit[k].u_round.link_state to unit k+1 stage_state             20      -51.3
================================================================ ========= ==========

Run C's design, after the clock tree, read -656 ps and -1,648 ns of TNS before repair. Its repair of every failing endpoint was stopped after half an hour without finishing a pass, and the clock stage now repairs the worst paths only (cts_scan_order.rst).

Unchecked: the figures rest on placement parasitics, and on the typical-only fakeram views derated by 10%, so they are estimates.
