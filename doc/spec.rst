lse_slice specification
=======================

``lse_slice`` encrypts and authenticates memory flits for one share of a 400GbE port with AES-256-GCM, and drops replayed frames. Thirty-two slices share the port, with frames spread across them by peer. The block is one flat level on the ASAP7 kit at 1.0 GHz, built from the restricted cell list. The ports, registers and every externally visible rule are in *Interface of lse_slice*. This note gives the organisation behind them, the rates, memories, clocks and resets, the timing budget, the floorplan and the power grid.

RTL freeze: the RTL was frozen at commit ``dd2adf0``, declared after the whole sign-off run on run K's routed layout. Any later change under ``rtl/`` needs a reason from a report, a review or a failing test, given in its commit message. Four changes followed, each with failing bench cases. The first is review finding V10 (``test=stale_ack``, commits ``784988a`` and ``70c103a``: the deframer drops the acknowledgement of a frame whose peer was written after its header lookup). The second mends the retry limit (open and queued entries), the read-tag retire, the verdict of a short frame, the credit wait of a dropped response and the send of an acknowledgement-only frame, and restores two replay assertions (``test=retry_open``, ``retry_queued``, ``tag_reissue``, ``verdict_short``, ``response_credit``, ``ack_disabled`` and ``ack_invalid``, merged at ``7e9f88e``), with the port register of the response judgement and three shorter paths that the clock stage of ``7e9f88e`` asked for, and a fourth, the sequence unit's word capture selected by its step and operation registers, that the clock stage of ``49f3e82`` asked for (``runs/trial_repaired_rtl.rst``). A third frees at once, with its credit, an entry whose frame an acknowledgement releases while it is picked for ``mac_tx_`` but not offered, and an entry that waits to be numbered when its peer reaches the retry limit (``test=ack_queued``, ``retry_numbering`` and ``retry_framing``, commit ``1eea48e``). A fourth frees at once every entry that the retry limit or an acknowledgement releases before its first beat is offered, wherever it waits (the close queue, the numbering stage or an encryption context), so that no freed entry keeps its credit while ``mac_tx_`` stalls; the close queue keeps a waiting flag and an arrival order for each entry in place of 32 places, and holds back no credit (``test=retry_marked`` and ``retry_context``, commit ``3e0cbac``). The frozen RTL is now that of ``3e0cbac``.

Units
-----

=============== ================================== =====================================================================================
Unit            Module                             Content
=============== ================================== =====================================================================================
round unit, x N lse_round_unit                     two pipeline stages, its own 256x128 round-key store
keystream ring  lse_keystream_ring                 2N positions, inject and exit at every unit, key contexts, fetch and key-write tokens
hash            lse_ghash                          128 x 32 digit-serial GF(2^128) multiplier shared by both directions
framer          lse_framer                         numbering, encryption in place, hash, tag, MAC transmit with skid register
deframer        lse_deframer                       header check, decryption, hash, tag compare, one-frame buffer, flit delivery
sequence        lse_sequence                       transmit numbers, receive window, acknowledgement-only frames, peer commands
replay          lse_replay                         replay entries and credits, retransmission, read-tag scoreboard
registers       lse_ahb_regs                       AHB-Lite slave, crossings, register file, key loads
wrappers        lse_sram_256x128, lse_sram_256x64, lse_clock_gate, lse_sync, lse_reset_sync
=============== ================================== =====================================================================================

``NUM_ROUND_UNITS`` (N) may be 3 or 4. It is 3 in this design, which meets the keystream rate and comes nearest the planned size.

Keystream ring
~~~~~~~~~~~~~~

A round unit has two stages. Stage 1 is SubBytes on the 16 bytes, while the unit's key store is read. Stage 2 is ShiftRows, MixColumns (not in round 14), AddRoundKey with the word from the store, then the inject select and the register that feeds the next unit. A block visits the units in ring order and does one round at each. The key-store address for a pass is registered on the edge that starts stage 1, so it is formed in the previous unit's stage 2 from the block's slot and next round.

The ring has 2N positions and moves one position a cycle. A block injected after unit u leaves after round 14 at unit u + 14 (mod N), and the exit collector passes it to its direction. Every unit has an inject select, so a position that a block has just left can take a new block at the next unit, and no empty position passes a waiting request. At most one block is injected in a cycle, so at most one leaves in a cycle and the exit collector is a one-hot select.

The round-key store of every unit holds the same content. At address ``{slot, word}``, words 0 to 14 hold round keys 0 to 14 and word 15 holds the hash subkey H. Each pass reads one word, so round key 0 is applied at injection from a register, and H is needed by the hash unit outside the ring. Each direction has two key contexts. A context holds round key 0 and H of one slot, and a tag that names the slot. A frame fills one context with a key-fetch token, which occupies one ring position for two passes: it reads word 0 at its first unit and word 15 at the next, and the words are captured at the unit. The fetch is skipped when the context already holds the slot. A key write to a slot clears every context tag that names it, so a slot that was reloaded is always fetched again.

Two contexts are needed because the keystream of frame k + 1 starts while frame k is still being hashed. With one context, the fetch for frame k + 1 would replace H under frame k's last blocks.

A key-store write travels as a key-write token in the next free position and writes the same word at each unit in turn. A stall of the ring cannot replace it, because a store that writes in a cycle returns the written word and not the key that the block in stage 2 needs.

Hash
~~~~

The hash unit is one 128 x 32 digit-serial multiplier, four cycles a block, with an accumulator and an H register for each direction. TX and RX take turns by block, and RX wins when both wait, so an uncontended receive frame reaches its verdict in a fixed time. A frame hashes its header, its 16 ciphertext blocks and the constant length block, 18 blocks or 72 cycles.

Transmit
~~~~~~~~

Flits from ``flit_tx_`` are written as plaintext into a replay entry, two 64-bit beats to a 128-bit word. An entry has 18 words: header, 16 slot words and tag. The 28 entries fill 504 of the 512 words of the two replay buffers. Entries 0 to 26 hold data frames, and entry 27 is the scratch space in which acknowledgement-only frames are encrypted and hashed before they are sent, since those frames must also go out only once their tag is known. Up to four entries are open at once, one for each peer, so interleaved peers still fill frames.

When an entry closes, the framer has it numbered by the sequence unit, fetches the key context, requests the tag mask and 16 keystream blocks, XORs each keystream block into the plaintext word and writes the ciphertext back, and hashes the header, ciphertext and length block. The tag is written into the entry's last word. The frame is then queued for the MAC, which reads it from the entry. A retransmission reads the same words again.

A two-entry skid register at the west edge takes ``mac_tx_tready`` directly, since that input cannot be registered at the port without losing a beat.

Receive
~~~~~~~

The deframer checks the header against ``NODE_ID``, the peer's enable and the slot's valid bit, with one lookup of the peer's window word for its domain. For a frame that passes, the tag mask and the 16 keystream blocks are requested at once, back to back, from a set of request registers of their own, so they keep flowing while the next header is taken. Ciphertext is hashed as it arrives. Keystream and ciphertext may reach a buffer word in either order: the first is written and the second is XORed into it. The tag is compared as soon as the length block has been hashed, and the verdict strobe follows. The window decision is then made in one read-modify-write of the peer's window word, and a passing, accepted frame releases its flits to ``flit_rx_``.

The next frame is decrypted into the buffer while the previous one is delivered. Its word w, and its keystream request for word w, wait until the older frame has sent word w, and the new frame owns the buffer from its verdict. ``mac_rx_tready`` paces the stream to the hash unit and to that room. The first tag beat is held until the tag mask is in, so the verdict time does not depend on the ring's share.

A read response is judged against every read request taken on ``flit_tx_`` up to the cycle before its first beat on ``flit_rx_``. The deframer keeps its own port register of the request fields, so the request of that last cycle is only in a flop while the first beat is already on the port. The first beat and its retire therefore leave their flops unjudged, and ``flit_rx_valid`` and ``tag_retire_valid`` are gated at the output by that cycle's verdict. The verdict is a few levels of logic on flops, which fits the 500 ps and 450 ps output budgets. A response turned down there is cancelled in the same cycle, before its second beat.

When the buffer holds a verified frame whose delivery has waited 256 consecutive cycles for ``flit_rx_`` credit, the next frame is received and verified all the same, and its acknowledgement is applied. A shorter wait only holds ``mac_rx_tready``, so ordinary credit latency does not turn into discards. Its payload is discarded and its window left unchanged, so the peer sends it again. A frame that is already being decrypted and finds itself behind a delivery that has run out of credit drops to the same verify-only mode. Without that rule, two ends whose buffers both wait for credit would never see the acknowledgements that free their replay entries.

Sequence and window
~~~~~~~~~~~~~~~~~~~

The sequence unit owns the transmit-state and window memories and serves numbering, acknowledgement-only frames, header lookups, verdicts, peer disables and AHB peer commands. It runs one operation at a time (read, capture, compute, write), and each write lands before the next read, so back-to-back frames of one peer always see each other's update and no forwarding path is needed. A verdict takes five cycles, which is far inside the 80 cycles of a frame. The order of priority is lookup, verdict, disable, peer command, numbering and acknowledgement-only frame. A lookup is served within six cycles.

A verdict is decided in this order:

* an acknowledgement-only frame is discarded, since it has no window,
* a frame whose peer is disabled, or whose domain changed after its header lookup, is discarded,
* a number at or below the highest accepted is a duplicate, whether the buffer was free or not,
* the next number with the buffer free is accepted,
* anything else is discarded.

An owed acknowledgement moves through the states young, old and due. An accepted frame makes the peer young, and an epoch timer of ``ACK_DELAY`` cycles ages every peer one step, so a peer becomes due between one and two delays after its first unacknowledged frame. A duplicate makes it due at once. A scan of 16 peers a cycle finds due peers and raises an acknowledgement-only request within about 22 cycles. The state is cleared when a data frame is numbered for the peer, when its acknowledgement-only frame is requested, and by a peer write or disable.

Data frames are accepted only in order: the number must be exactly one more than the highest accepted. Duplicates are dropped and answered with an acknowledgement-only frame, and frames after a gap are discarded. This keeps the writes of one peer in order, and it makes a 64-frame bitmap unnecessary, since the highest accepted number alone tells a duplicate from a new frame.

Acknowledgement-only frames carry their own number, taken from a per-peer counter, and the type bit in the header and IV. They are outside the data window and the cumulative acknowledgement. A receiver applies one only through its acknowledgement field, which releases nothing that was already released, so a lost, late or repeated acknowledgement-only frame does no harm.

Replay and read tags
~~~~~~~~~~~~~~~~~~~~

The replay unit keeps, for each entry, its state, peer, packet number, slot, retry count and age. An acknowledgement releases every entry of the peer whose number is at most the acknowledged one. An entry that is being sent is released only when its last beat has been taken, because the next flit could otherwise overwrite the words that are still to be sent. The read-tag scoreboard holds 256 tags, each with a valid bit and the peer that the request went to.

Frames and rates
----------------

Every frame has 36 beats: a 16-byte header, four 64-byte slots and a 16-byte tag. The fixed size makes every frame's tag mask ready long before its tag arrives, keeps replay entries one size, and makes the length block constant.

=================================== ===================================
Quantity                            Value at N = 3
=================================== ===================================
ring passes a cycle                 N = 3
keystream blocks a frame            17 (tag mask and 16 payload blocks)
ring passes a frame, fetch included 17 x 14 + 2 = 240
cycles a frame                      240 / 3 = 80
keystream rate                      17 x 128 bit / 80 ns = 27.2 Gb/s
limit                               27 Gb/s, 80.6 cycles a frame
hash cycles a frame                 18 x 4 = 72
full duplex, cycles a frame pair    160 (ring) against 144 (hash)
=================================== ===================================

At N = 4 the ring needs 60 cycles a frame, but the limit stays 27 Gb/s. The hash, at 144 cycles a frame pair, then bounds the rate at 30.2 Gb/s (about 29.8 Gb/s is measured). Thirty-two slices at 27.2 Gb/s carry 870 Gb/s of keystream, which covers 800 Gb/s full duplex with the header and tag overhead of 32 bytes in 288.

Receive alone takes 88 cycles a frame at N = 3 and 90 at N = 4 (87.9 and 89.9 measured), bound by the hash and the header lookup, and about 158 cycles beside transmit with the ring shared. Receive goes first on the ring and on the hash, so when receive alone would fill them, transmit gets only what receive leaves (about 11.9 Gb/s at N = 3 and 6.4 Gb/s at N = 4 with receive saturated). The sustained-load test is therefore full duplex, and the figure is taken over a steady window of at least 40 frame pairs with no key loads in it.

The verdict follows the last beat by the last payload block's hash (four cycles), the length block (four more), the compare and the output register, about 10 cycles against the limit of 12.

Memories
--------

=============== =================== ===== =================================================================================
Instance        Macro               Words Word layout
=============== =================== ===== =================================================================================
round-key store fakeram_256x128     256   address {slot, word}, words 0 to 14 round keys, word 15 H
TX state        fakeram_256x64      256   47:0 next packet number, 50:48 domain, 51 enable
RX window       fakeram_256x128     256   47:0 highest accepted, 95:48 next acknowledgement number, 98:96 domain, 99 enable
replay buffers  2 x fakeram_256x128 512   28 entries of 18 words
=============== =================== ===== =================================================================================

The kit's Liberty for these macros is typical only, so timing derates them by 10%, and every figure that rests on it is an estimate. The kit's simulation model ORs a write into the old word, so the RTL and netlist runs use the project's own model of each macro, in which a write replaces the word (``tb/macros``). Each macro's pins are on one vertical edge (M4), and it is placed so that its pins face the logic it serves.

Clocks
------

``clk_core`` (1.0 GHz) clocks everything except the AHB slave and its side of the crossings, which run on ``clk_ahb`` (400 MHz). The two clocks are asynchronous.

Each AHB access crosses in a four-phase request and acknowledge handshake built from ``lse_sync``, with held data both ways:

* The AHB side holds the word address from the address phase and the write data from the edge that raises the request. The held registers have no reset, and the request is raised only while the synchronized acknowledge is low.
* The core takes the synchronized request only when it is idle, the AHB domain is out of reset, and it has seen the request low since its own reset. It performs the access, holds the read data and an error flag, and raises the acknowledge, which it drops when the request falls.
* If the request falls while the access runs (an AHB reset), the core finishes the access once without acknowledging it. If the core reset status rises first, the AHB side drops the request and answers ERROR.

The interrupt level and each domain's reset status cross through their own ``lse_sync``.

Clock gates are placed in the RTL through ``lse_clock_gate``, which holds the kit's ICG cell with ``scan_en`` as its test enable: ring positions, hash accumulators and H registers, the receive buffer, the read-tag scoreboard and the register banks. A gate's enable is its functional enable OR its domain's reset, so a synchronous reset reaches every flop behind a gate.

Resets
------

Both resets are synchronous inside the block. Each raw reset passes through a two-flop reset synchronizer of its own domain, and its status is carried into the other domain by ``lse_sync``. The rules of each reset alone, and their minimum length, are given in *Interface of lse_slice*. The minimum length is derived from the slowest path that a reset must clear:

* two cycles of the own clock to pass the reset synchronizer,
* one cycle for the clock-gate latch to open with the reset in its enable,
* two cycles of the other clock for the reset status to cross,
* one request and acknowledge round trip, so that a transfer in flight is seen to end.

With the core at 1 ns and the AHB clock at 2.5 ns this comes to 16 cycles of ``clk_core`` and 6 of ``clk_ahb``.

Scan
----

Every flop is a mux-scan flop, and the chains are stitched after placement by location, in eight chains whose lengths differ by at most one flop. The kit's scan flops have no asynchronous reset and only an inverting output. The AHB-domain flops lead the last chain, which then passes into core flops through one lockup latch. The latch is clocked by ``clk_ahb`` and is transparent while that clock is low. No chain ends on the first stage of a synchronizer. In the ``shift`` mode both clocks come from the tester at 100 MHz.

Timing budget
-------------

At SS, 0.63 V, 100 C, the scan flop's clock to output (85 ps), its setup (33 ps), the uncertainty (30 ps) and the 5% derate leave about 800 ps of logic and wire in a 1 ns cycle.

* Stage 1 of a round unit holds the S-box alone. A 16-level S-box takes about 705 ps in LVT and 567 ps in SLVT, so it uses SLVT cells where placed timing needs them.
* Stage 2 starts from the key read, which arrives about 240 ps after the edge, and ends with MixColumns, AddRoundKey, the inject select and the link to the next unit, about 430 ps.
* The hash multiplier is about 10 XOR levels a cycle.
* Every input from a 350 ps or 500 ps port is registered at the port, and every such output comes from a flop. ``flit_rx_valid`` and ``tag_retire_valid`` are the exceptions, since a read response's first beat and its retire are gated there by the judgement of their cycle (*Receive*).

If placed timing misses by more than 5%, the round unit gets a third stage with the S-box split in two (3N positions and 42 cycles of block latency). Rate and verdict budget are unchanged by that.

Floorplan
---------

The outline is a rectangle with a 1.6:1 aspect, the long side north-south, at 52% utilization (standard cells, taps and macros over the core area) on the placed design of the frozen RTL. The first estimate was 8,900 um2 of cells with scan and 9,130 um2 of macros, a core of about 34,600 um2, 150 um wide and 240 um tall. The placed design of the frozen RTL fills 51.8% of the 170 um by 272 um outline (run K's placement); 52% would be 169.6 um by 271.4 um, and the layout keeps 170 um by 272 um (*Outline derivation*).

========== =============================================================================================================================================================================
Region     Content
========== =============================================================================================================================================================================
north band AHB slave, registers, key staging and crossings, AHB pins on the north edge
north-east 12 x 12 um keep-out: no cells, and no signal routing below M6
centre     the ring as a compact loop, each key store beside its unit with pins facing it
west       MAC pins in the middle of the west edge, receive ingress, decryption, hash and transmit egress, the window and TX-state memories with pins facing the header logic
east       flit and retire pins in the middle of the east edge below the keep-out, replay buffers between the flit ingress and the ring, receive buffer and scoreboard near ``flit_rx_``
south      macros may stand on the south edge, which has no pins
========== =============================================================================================================================================================================

Macros stand upright (R0 or MY), flush with the core edge or at least 14 um from it, with room in front of their pins for hold buffers. Signals use M1 to M7, and power M8 and M9.

Power grid
----------

The grid reaches M9. Standard-cell rails on M1 and M2 join straps on the lower layers, and M8 and M9 straps carry the current from the bumps. Static IR drop is judged at feed points that model each rail's bumps on a 50 um pitch. The limit is 2.5% of the supply on each rail. For the IR analysis each round-key macro draws 3.0 mW and each other macro 1.5 mW. The ring is the hot spot, at about 1.6 W/mm2 against 1.2 W/mm2 for the block, so the M8 and M9 straps are sized for it.

Cell budget
-----------

The plan allowed about 49,000 synthesized cells at N = 3. The first synthesis of the full RTL gave 93,700, and the current RTL gives 89,022 (``runs/synth_cells.txt``). A fourth round unit would add about 5,150 cells, so N = 3 stays, being nearer the plan. The planned size is corrected to about 91,000 cells for these reasons:

* The read-tag scoreboard holds 256 tags, each with a valid bit and an 8-bit peer, in flip-flops (2,300 flops and their select), since no eighth SRAM is planned.
* Each of the 28 replay entries keeps its 48-bit packet number, peer, slot, age and retry count in flip-flops, so that an acknowledgement can be compared without reading the buffers.
* The receive buffer (2,048 bits) takes keystream and ciphertext in either order, which needs a merge on every bit.
* The register block has ten 32-bit counters, and the sequence unit keeps two bits of acknowledgement state for each of 256 peers.
* The kit's cells are small, so an ASAP7 netlist has more cells for the same logic than the plan's estimate assumed.

============================= ============= ==========
Unit                          Cells (plan)  Synthesized
============================= ============= ==========
round units, 3                13,500        13,613
keystream ring                2,500         4,859
hash                          9,000         12,772
framer                        4,000         8,775
deframer                      7,000         13,989
sequence                      2,500         7,546
replay                        8,000         23,333
registers                     2,500         4,018
total                         49,000        89,022
============================= ============= ==========

Hold buffers, scan hold and the clock tree add about 13,000 cells in the tree database of run h (99,291 instances after repair at global route).
