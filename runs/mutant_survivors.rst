Surviving mutants of the function sign-off
==========================================

The function sign-off (``signoff run signoff/lse_slice.toml --only bench,coverage,mutants``) passed its bars, with 27 of 30 mutants caught over all modules and 18 of 20 in control logic. It left five survivors::

    survivor 21 (all): rtl/lse_sequence.sv:676: u_core_reset.stage_last inverted in 'ack_state[peer] <= ACK_NONE', in the logic of u_sequence.ack_state
    survivor 22 (all): rtl/lse_keystream_ring.sv:570: bit 6 of 'stage_address[k]' inverted in 'stage_address[k][7:4] == 4'(slot)', in the logic of u_ring.g_slot[9].holders
    survivor 32 (all): rtl/lse_sequence.sv:108: 'ones[index] & ones[index - span]' stuck at 1, in the logic of u_sequence.rx_ack_after
    survivor 99 (control): rtl/lse_keystream_ring.sv:334: u_regs.u_file.g_counters[0].u_counter.rst stuck at 0 in '(selected & capture_round_key0) | rst', in the logic of u_ring.g_context[2].u_round_key0_gate.enable
    survivor 105 (control): rtl/lse_deframer.sv:613: '~beat_last' stuck at 1, in the logic of u_deframer.plain_write

Each survivor gets a test that catches it, or a proof that no output can change. The RTL was not changed for any of them. Two are now caught by new cases of the top-level bench and one by a new case of the sequence unit bench. The other two are equivalent to the design, and formal proofs show it.

======= ================================================== ========================================================= ========================
Mutant  Effect                                             Answer                                                    Result
======= ================================================== ========================================================= ========================
21      core reset leaves peer 3's acknowledgement state   ``rx_sequence_tb``, reset with acknowledgements owed      caught (unit bench only)
22      slot 13 in unit 0's stage register flags slot 9    ``test=keys``, busy slots under traffic in slot 13        caught
32      acknowledgement counter carries wrongly at bit 18  ``test=ack``, acknowledgement numbers across every carry  caught
99      round key 0 of receive context 0 kept over reset   proof (abc pdr), deframer and ring                        no output changes
105     redundant term dropped from the buffer write       proof (k-induction), deframer                             no output changes
======= ================================================== ========================================================= ========================

Repeating a mutant
------------------

A mutant can be run in two forms. The exact form is the sign-off's own mutant bench: its mutated netlist (``mutants/mutated.v`` in the sign-off's output folder, every mutant behind ``+signoff_mutant=N``) built with the sign-off's Verilator command line (``mutants/bench0/build.log.cmd``) and the current testbench. The second form is a hand edit of a scratch copy of ``rtl/``, which the unit benches can also run. Mutants 22 and 32 were run in both forms, and mutant 21 as a hand edit. Clean runs use the sign-off's bench command line on ``rtl/`` as it stands. Builds and copies sit in a scratch folder outside the checkout (``$SCRATCH`` below), and the runs were started as the sign-off starts them::

    cd /work/main && $SCRATCH/obj_netlist/bench +verilator+seed+1 +test=keys +signoff_mutant=22 +period_ns=1
    cd /work/main && $SCRATCH/obj_rtl/bench +verilator+seed+1 +test=keys +period_ns=1

The netlist shows where each mutant sits. Mutant 21 is the enable of one memory write port, the reset write of ``ack_state[3]``, and it affects peer 3 alone. Mutant 22 is the slot 9 compare of ``stage_address[0]``. Mutant 32 is the span-4 node at index 25 of the increment tree behind ``rx_ack_after``, which covers bits 18 to 25 of the acknowledgement number.

Mutant 21: reset of the acknowledgement state
----------------------------------------------

The reset write of peer 3's two-bit acknowledgement state is disabled, so an acknowledgement owed to peer 3 survives a core reset. After the clearance every peer is disabled, so that state can only leave through an acknowledgement operation that finds the peer disabled and sends nothing, or through a peer write or disable. No frame, counter, interrupt or register changes at the slice's ports. The sequence engine does spend one operation of four cycles after the clearance, and a lookup, verdict, numbering or peer command that arrives then is delayed by up to four cycles. The ports leave that timing free (a lookup within six cycles, and the verdict pulse comes from the deframer), so the top-level bench cannot catch this mutant without checking timing that the specification does not fix.

The sequence unit has a stated verdict time: a verdict takes five cycles (*lse_slice specification*, Sequence and window). The new last case of ``tests/unit/rx_sequence_tb.sv`` makes peers 1 to 6 due by duplicates. The request of peer 4 is held, so the other five stay due. The case then resets the unit for four cycles, waits for the clearance and raises 24 verdicts nine cycles apart. Each must be decided in five cycles, and no acknowledgement request may follow. Nine and sixteen share no factor, so the three idle cycles between verdicts meet every phase of the 16-cycle due scan.

================================= ====================================================================
Run                               Result
================================= ====================================================================
unit bench, ``rtl/``              BENCH PASS
unit bench, mutated copy          ``ERROR cycle 5791: verdict 2 after the reset took 7 cycles on an idle engine``
================================= ====================================================================

Command, with ``RX_RTL`` pointing at the scratch copy for the mutated run::

    make -f tests/unit/rx.mk run_rx_sequence_tb RX_BUILD=$SCRATCH/unit_rx_m21 RX_RTL="..."

The sign-off's mutant check runs only benches of ``lse_slice``, so the next sign-off run will still list mutant 21, and this section is its answer. The four-state reset check (``scripts/reset_x.sh``) also passes on the mutated copy (``reset_x: PASS, no unknown control output in 600 cycles``).

Mutant 22: slot 9 in the ring
-----------------------------

With bit 6 of ``stage_address[0]`` inverted, a block of slot 13 in unit 0's stage register marks slot 9 as in the ring, and a block of slot 9 there is missed. ``KEY_BUSY`` then shows slot 9 busy while it is neither valid nor used, and a load into slot 9 waits longer than it should (*Interface of lse_slice*, Keys).

The new case of ``test=keys`` loads slot 13 (domain 6, phase 1), sets up peer D in domain 6 and runs traffic both ways in that slot alone while it reads ``KEY_BUSY`` 40 times. A slot that is not valid and has carried no frame in the test must read as not busy.

============================== ========================================================================================
Run                            Result
============================== ========================================================================================
``rtl/``                       BENCH PASS
sign-off netlist, mutant 22    ``KEY_BUSY reads 222a while only slots 0 to 5 and 13 have carried frames`` (cycle 49522)
mutated copy of ``rtl/``       the same line
============================== ========================================================================================

Mutant 32: carry of the acknowledgement counter
-----------------------------------------------

The stuck node holds the claim that bits 18 to 25 are all ones. When bits 0 to 17 of the next acknowledgement number are all ones and one of bits 18 to 25 is zero, the increment also flips bit 26. The existing case ``packet numbers across carry boundaries`` moves transmit numbers across byte carries, but no acknowledgement-only frame crosses a carry there.

The new case of ``test=ack`` sets peer C's acknowledgement counter to 2^k - 1 for k = 1 to 47 in turn. A copy of an accepted frame makes one acknowledgement-only frame due at once, and the bench checks the number that it carries. ``PEER_CMD`` then reads the counter back, and it must be 2^k. These starts put every node of the tree at both values with all lower bits set, so a stuck node of either polarity shows.

============================== =====================================================================================
Run                            Result
============================== =====================================================================================
``rtl/``                       BENCH PASS
sign-off netlist, mutant 32    ``register 068 reads 04040000, expected 00040000`` (cycle 60424)
mutated copy of ``rtl/``       the same line
============================== =====================================================================================

Mutant 99: round key 0 over a reset
-----------------------------------

``round_key0_value`` has no reset. The reset term of its clock gate only reloads it from the idle fetch bus during a reset. Without that term, receive context 0 keeps its old round key 0 through a reset until its next capture. That value is read only into ``inject_state``, and only in the edge where ``take_rx_block`` takes a block of receive context 0. Values loaded into ``inject_state`` at other edges, during reset included, are never used, because a block enters the ring only in the edge where ``take_tx_block`` or ``take_rx_block`` loads it again. The outputs can differ only if a receive block of context 0 is taken after a reset before that context's round key 0 has been captured again.

Two proofs show that this never happens, both with ``sby`` and ``abc pdr``, on copies of the modules that add only the monitors and assertions of ``tests/formal/check_fetch.sv`` and ``tests/formal/check99.sv`` (``make formal`` builds the copies and runs every check):

* In ``lse_deframer`` every keystream request (``block_valid``) names a context whose fetch was accepted since the last reset. PASS in 4 s.
* In ``lse_keystream_ring``, with that assumed on the receive inputs, every block taken on receive context 0 finds that context's round key 0 captured since the last reset. PASS in 48 s.

In both, ``rst`` is assumed in the first cycle, and the clock gates use the latch model of the unit benches with ``multiclock on``. The ring's key stores return free read data, which can only widen what the proof covers. Both checks were seen to fail on a wrong input. Without the assumption, the ring check fails at BMC step 1 (a block right after a reset). With the context inverted in the assertion, the deframer check fails at BMC step 15.

Mutant 105: the last beat in the buffer write
---------------------------------------------

``beat_bad`` is ``~beat_keep_ok | (beat_last ^ beat_final)``, so with ``beat_last`` set, ``~beat_bad`` needs ``beat_final``. ``plain_write`` also needs ``body_payload`` (beats 3 to 34), and ``beat_final`` marks beat 36. Both are loaded from the same next index, so they are never set together, and the term ``~beat_last`` never decides ``plain_write``.

A k-induction proof (``sby``, ``smtbmc z3``, depth 4, 4 s, ``tests/formal/check105.sv``) on a copy of ``lse_deframer`` shows both facts for every reachable state after a reset::

    assert (!(body_payload & beat_final));
    assert (!(body_take & body_payload & frame_normal & ~beat_bad & beat_last));

The second line is exactly the condition in which the mutant writes and the design does not. With ``beat_final`` replaced by ``beat_last`` in the first line, BMC finds a short frame that breaks it at step 9, so the harness can fail. A miter of the whole deframer against the mutated copy (``abc pdr``, 30 minutes) did not finish. A bench case was written first for this mutant: a frame that ends on its first slot beat while the frame before it waits for credit. It passed on the mutated copy, which led to the reading above, and it was not kept.

Bench time and what was not run
-------------------------------

All 12 runs of ``design.json`` pass on ``rtl/`` with the new cases (Verilator, seed 1, 31.8 s of CPU together), and ``make -f tests/unit/rx.mk rx`` passes. The two top-level cases lengthen two runs:

============= ====================== ======================
Run           Simulated time before  Simulated time after
============= ====================== ======================
test=keys     47 us                  56 us
test=ack      54 us                  73 us
============= ====================== ======================

The whole mutation check was not run again, nor any gate-level run. The sign-off's netlist was made from the RTL before commit ``70c103a``, which changed ``ack_valid`` in ``lse_deframer``. None of the five mutants is in that logic, and the clean runs, scratch copies and proofs use the current RTL. The change may move the sign-off's draw. The next run should catch 22 and 32, and it will list 21, 99 and 105 again, with this record as their answer.

Second draw
===========

The next mutant check (``signoff run signoff/lse_slice.toml --only mutants``) drew a new sample on the current RTL and left seven survivors. Mutants 21 and 100 are the 21 and 99 above under new numbers. The other five are answered here. Each was run in the exact form, against ``mutants/mutated.v`` with the sign-off's Verilator command line, and the clean runs use the same bench on ``rtl/``::

    cd /work/main && $SCRATCH/obj_netlist/bench +verilator+seed+1 +test=retry,retry_open,retry_queued +period_ns=1 +signoff_mutant=27

====== ======================================================= ==================================================== =================
Mutant Effect                                                  Answer                                               Result
====== ======================================================= ==================================================== =================
0      scoreboard clear compares the peer with bit 0 cleared   ``test=tag_reissue``, second response after retire   caught
27     retry limit does not mark entry 23 cancelled in FRAMING ``test=retry_queued``, limit with entries waiting    caught
29     a flushed frame leaves ``beat_half`` set                ``test=retry_queued``, limit with a frame read ahead caught
101    invalid state of entry 17 no longer returns to FREE     none, the state is never written                     no output changes
104    a cut frame leaves early in the lookup                  none, every target is already clear there            no output changes
====== ======================================================= ==================================================== =================

Mutant 0: scoreboard clear
--------------------------

The port's delivery and ``tag_retire_valid`` come from the deframer, which follows ``flit_tx_`` itself. The scoreboard clears its own copy of the tag two cycles after the response's first beat, and only that clear compares the record with ``lookup_peer``. With bit 0 forced low, a request to peer A (8'h11) in the response's shadow does not let the clear go ahead, so the tag stays outstanding inside the slice after the port retired it.

``tag_reissue`` now measures the delay from the verdict to a response's first beat (9 cycles). A tag held by B is reissued to A one cycle before A's response would start. The response is delivered and retires the tag, and a second response from A for the same tag must then be dropped. The mutant delivers it::

    BENCH FAIL ... case stale response, tag reissued to the same peer at V+D-1, cycle 58472: response for tag 0d delivered from peer 11, but that tag is not outstanding with it

Mutant 27: cancel of entry 23
-----------------------------

The inverted constant makes entry 23's cancel flag look for OPEN instead of FRAMING. An entry that waits in the close queue when its peer reaches the limit is then numbered later as if live. Its peer is disabled by then, so it is dropped at numbering and ``TX_DROPPED`` counts one.

The new case of ``retry_queued`` sends 24 frames to a silent peer C, which fills entries 0 to 23, with ``RETRY_TIMEOUT`` at 16 so that the limit falls after the last frame has closed. ``TX_DROPPED`` must stay at zero::

    BENCH FAIL ... case retry limit with a frame read ahead and frames waiting to be numbered, cycle 42919: counter 3 reads 1, expected 0

Mutant 29: beat phase after a flush
-----------------------------------

A cancelled frame whose first words were already read is emptied from the word buffer (the flush). The mutant leaves the beat phase at the second half there, so the next frame on ``mac_tx_`` is one beat out of step. The same case holds frame 2 for 250 cycles at its first beat, so frame 3 is sealed, and again after its 34th beat, so the start of frame 3 is read ahead when the limit falls. A frame to A sent after the limit must leave whole::

    BENCH FAIL ... case retry limit with a frame read ahead and frames waiting to be numbered, cycle 42764: mac_tx_tlast is 1 on beat 35

Mutant 101: default state arm
-----------------------------

The netlist shows the mutated net as the enable of ``entry_state[17] <= FREE`` in the ``default`` arm of the state case, which is taken only for the unused code 3'd7. Every assignment of ``entry_state`` writes a code from 0 to 6 and the reset writes FREE, so the arm is unreachable after the first reset, and no output can change. No proof was run.

Mutant 104: early leave from a cut frame
----------------------------------------

``cut_leave`` is used by the FETCH and MODE arms of the engine, where the mutant does not change it, and to clear ``hash_full``, ``length_pending`` and ``frame_slot_held``. The mutant can also raise it while ``frame_cut`` is set in LOOKUP or in the first HEADER cycle after a cut. In those cycles no ``check_pass`` has been made for the frame, and the previous frame left all three registers clear (its hash finished before COMPARE, or an abandon or cut cleared them). No output can change. No proof was run.

Read-tag model
--------------

The bench marked a read request outstanding in the cycle before its first beat on ``flit_tx_``, so a response whose first beat shared that cycle would have seen it. The mark now lands after the ``flit_rx_`` check of the first-beat cycle. ``tag_reissue`` covers both sides of that cycle: a request to the responding peer in the response's first cycle leaves the response dropped and the tag outstanding, and a request to another peer in that cycle leaves the old peer's response delivered. With the old model, the second case fails on correct RTL::

    BENCH FAIL test tag_reissue, case response from the old peer, tag reissued at V+D, cycle 9977: response for tag 0d delivered from peer 11, but that tag is not outstanding with it

==================================== ========================= ==========================
Run                                  Simulated time before     Simulated time after
==================================== ========================= ==========================
test=order,tag_reissue,...           63 us                     66 us
test=retry,retry_open,retry_queued   41 us                     44 us
==================================== ========================= ==========================

``signoff run signoff/lse_slice.toml --only design,bench`` passes (16 of 16). The mutant check was not run again with the new bench, so its next run will draw afresh and list 101 and 104 again, with this record as their answer.

Run at 2b23ad6
==============

The function run of ``2b23ad6``, whose RTL is that of ``49f3e82`` (``signoff run signoff/lse_slice.toml --only design,bench,coverage,mutants``, with the cases above in the bench), passed its bars with 28 of 30 mutants caught over all modules and 16 of 20 in control logic. Mutants 15 and 19 were set aside by rule. Six survived::

    survivor 21 (all): rtl/lse_sequence.sv:698: u_core_reset.stage_last inverted in 'ack_state[peer] <= ACK_NONE', in the logic of u_sequence.ack_state
    survivor 31 (all): rtl/lse_deframer.sv:731: u_deframer.body_take stuck at 1 in 'body_take & body_payload', in the logic of u_deframer.hash_high
    survivor 100 (control): rtl/lse_keystream_ring.sv:334: u_regs.u_file.g_counters[0].u_counter.rst stuck at 0 in '(selected & capture_round_key0) | rst', in the logic of u_ring.g_context[2].u_round_key0_gate.enable
    survivor 101 (control): rtl/lse_replay.sv:808: the value after 'if (release_vector[e]) begin' stuck at 0 in 'for (int e = 0; e < ENTRIES; e++) begin', in the logic of u_replay.entry_state
    survivor 103 (control): rtl/lse_deframer.sv:643: 'engine == ENGINE_MODE' stuck at 1 in '(engine == ENGINE_MODE) & key_ready', in the logic of u_deframer.cut_leave
    survivor 110 (control): rtl/lse_deframer.sv:624: '~beat_last' stuck at 1, in the logic of u_deframer.plain_write

Mutants 21, 100 and 110 are the first draw's 21, 99 and 105, and 101 and 103 are the second draw's 101 and 104, answered above. Mutant 31 is new and has no answer yet. It forces ``body_take`` high in the term ``body_take & body_payload`` that feeds ``hash_high``, and neither a test nor a proof has been made for it.

Run at d9f8757
==============

The function run of ``d9f8757`` (``signoff run signoff/lse_slice.toml --only lock,design,bench,coverage,mutants``), whose RTL changes only the word capture of the sequence unit, passed its bars: bench 16 of 16 (27,453 Mb/s, verdict 9 cycles, 45.8 s of simulation in all), 99.5% of lines and 99.4% of branches, 29 of 30 mutants caught over all modules and 16 of 20 in control logic, with one more in each draw classed as equivalent. Mutants 15 and 19 were set aside by rule. The draw kept its numbers. Five survived::

    survivor 21 (all): rtl/lse_sequence.sv:710: u_core_reset.stage_last inverted in 'ack_state[peer] <= ACK_NONE', in the logic of u_sequence.ack_state
    survivor 100 (control): rtl/lse_keystream_ring.sv:334: u_regs.u_file.g_counters[0].u_counter.rst stuck at 0 in '(selected & capture_round_key0) | rst', in the logic of u_ring.g_context[2].u_round_key0_gate.enable
    survivor 101 (control): rtl/lse_replay.sv:808: the value after 'if (release_vector[e]) begin' stuck at 0 in 'for (int e = 0; e < ENTRIES; e++) begin', in the logic of u_replay.entry_state
    survivor 103 (control): rtl/lse_deframer.sv:643: 'engine == ENGINE_MODE' stuck at 1 in '(engine == ENGINE_MODE) & key_ready', in the logic of u_deframer.cut_leave
    survivor 110 (control): rtl/lse_deframer.sv:624: '~beat_last' stuck at 1, in the logic of u_deframer.plain_write

Each is the mutant of the same text answered above: 21 by the sequence unit bench, 100 and 110 by their proofs, and 101 and 103 by the arguments of the second draw, which have no proof. Those answers were not run again at ``d9f8757``, whose change lies outside their logic. The sign-off classed mutant 31 (``body_take`` stuck at 1 in the term that feeds ``hash_high``) and mutant 106 (``!output_free`` stuck at 1 in the framer's skid buffer) as equivalent in this run; the project has neither a test nor a proof of its own for 31.

Run at 1eea48e and 1cedb41
==========================

The function run of ``1eea48e`` (the RTL that frees an acknowledged entry whose frame is picked but not offered, and the entries waiting to be numbered at the retry limit) passed its bars with 28 of 30 and 16 of 20 mutants caught, and left two new survivors::

    survivor 27 (all): rtl/lse_replay.sv:933: bit 0 of a constant inverted in 'FRAMING: begin', in the logic of u_replay.entry_cancel (Yosys's $eq, pin B, bit 0 of 2)
    survivor 101 (control): rtl/lse_replay.sv:896: the value after 'SENDING: begin' stuck at 0 in 'for (int e = 0; e < ENTRIES; e++) begin', in the logic of u_replay.entry_state

In the mutated netlist, 27 changes only entry 23: its cancel flag is no longer set when the retry limit releases it while the framer encrypts its frame, so the entry goes to SENDING at its seal and keeps its credit. Mutant 101 changes only entry 18: released in SENDING before its first beat is offered, it is never freed. Its text is that of the old 101, but the net is another one, since the RTL moved.

=========== ====================================================== ==============================================================
Mutant      Answer                                                 Failure on the sign-off's mutated netlist
=========== ====================================================== ==============================================================
27          ``test=retry_framing``: limit while frames 23 and 24   26 credits 201 cycles after the retry limit, 27 expected
            of peer B are encrypted
101         ``test=retry_backlog`` and ``ack_backlog``: limit and  25 credits 26 cycles after the limit, 26 expected; no credit
            acknowledgement on entry 18, sealed and not offered    43 cycles after the acknowledgement's verdict
=========== ====================================================== ==============================================================

Each new case passes on the RTL and with no mutant selected. The function run of ``1cedb41``, which carries them, passed: bench 16 of 16, 99.4% of lines and 99.3% of branches, 29 of 30 mutants caught over all modules and 17 of 20 in control, one more in each draw classed as equivalent (31 and 106). Mutants 27 and 101 are caught. Four survived, each with the answer given above for the same text: 21 by the sequence unit bench, 100 and 110 by their proofs, and 103 by an argument without a proof.

The cases aim at one entry each through the order in which entries are granted and the framer's speed. Their guards on the ports catch a shift of about one frame time, and a smaller change to either could move the release out of its window without a failure.

Run at 3e0cbac
==============

The function run of ``3e0cbac`` (``signoff run signoff/lse_slice.toml --only lock,design,bench,coverage,mutants -j 4`` on a clean clone), whose RTL frees an entry at once at the retry limit or an acknowledgement wherever it waits and replaces the close queue's 32 places by a waiting flag and an arrival order per entry, passed its bars: bench 16 of 16 (27,453 Mb/s, verdict 9 cycles, 41 s of simulation in all), 99.4% of lines (2,114 of 2,126) and 99.3% of branches (974 of 981), 29 of 30 mutants caught over all modules and 16 of 20 in control logic, with one more in each draw classed as equivalent (30, ``body_take`` stuck at 1 in the term that feeds ``hash_high``, the text of the former 31; and 105, ``!output_free`` stuck at 1 in the framer's skid buffer, the former 106). Mutants 15 and 19 were set aside by rule. Five survived::

    survivor 21 (all): rtl/lse_sequence.sv:710: u_core_reset.stage_last inverted in 'ack_state[peer] <= ACK_NONE', in the logic of u_sequence.ack_state
    survivor 99 (control): rtl/lse_keystream_ring.sv:334: u_regs.u_file.g_counters[0].u_counter.rst stuck at 0 in '(selected & capture_round_key0) | rst', in the logic of u_ring.g_context[2].u_round_key0_gate.enable
    survivor 100 (control): rtl/lse_replay.sv:877: the value after 'if (release_vector[e]) begin' stuck at 0 in 'for (int e = 0; e < ENTRIES; e++) begin', in the logic of u_replay.entry_state
    survivor 102 (control): rtl/lse_deframer.sv:643: 'engine == ENGINE_MODE' stuck at 1 in '(engine == ENGINE_MODE) & key_ready', in the logic of u_deframer.cut_leave
    survivor 109 (control): rtl/lse_deframer.sv:624: '~beat_last' stuck at 1, in the logic of u_deframer.plain_write

Mutants 21, 99, 102 and 109 carry the texts of 21, 100, 103 and 110 of the run at ``1cedb41`` and keep their answers: 21 the sequence unit bench, 99 and 109 their proofs, 102 an argument without a proof. The text of mutant 100 names a release branch, but in the mutated netlist (``mutants/mutated.v``) the signal it cuts enables ``entry_state[17] <= 3'h0`` only when that state matches none of the codes 0 to 6, which is the ``default`` arm of the state case; the second draw's mutant 101 above was the same arm of the same entry, and its argument (the arm is unreachable after the first reset) answers this one. No proof was run for it.

Lines and branches that the bench leaves uncovered include two of the new RTL: the numbering stage's return to idle when the retry limit falls while its number request waits (``lse_framer``, NUMBER_REQUEST), and an acknowledgement that cancels a frame held in an encryption context. Neither is reached by a case of the bench; the coverage bars are met without them.
