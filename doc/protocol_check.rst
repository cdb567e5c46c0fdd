Protocol model check
====================

The link protocol of ``lse_slice`` and the window engine that carries it were model-checked in Murphi before their RTL was trusted. There are two models in ``model/murphi``: one of the messages between two slices, and one of the sequence unit's window engine, cycle by cycle. ``make model`` builds each with rumur, compiles the verifier with ``cc -O2 -mcx16``, runs it on two threads and fails if a property fails or a run takes longer than five minutes. The target is not part of CI.

Results
-------

=============== ============================================= ========= =========== ======== ======
Model           Size                                          States    Rules fired Run time Result
=============== ============================================= ========= =========== ======== ======
link_messages   2 ends, 2 replay entries and 2 flits per end, 1,340,788 7,080,080   92 s     pass
                1 frame in flight per direction, retry
                limit 1
window_pipeline 2 peers, numbers 1 to 2, 2 frames between     7,452,024 21,852,264  39 s     pass
                lookup and verdict, one side request
=============== ============================================= ========= =========== ======== ======

Every property below was also seen to fail on a scratch copy of the model with one rule broken on purpose (for example, no acknowledgement-only frames, a release during transmission, an acceptance of any higher number, a memory write that lands a cycle late, or a verdict served out of arrival order).

Link messages
-------------

The model has two ends, A and B, joined by a link that can drop a frame, alter it, duplicate it and deliver frames of the two directions in any order. Each end follows the rules in Interface of lse_slice, sections Receive rules, Transmit rules, Transmit flits and Received flits:

* data frames with packet numbers, acknowledgement-only frames and a cumulative acknowledgement in every frame,
* two replay entries per end, released only by a verified acknowledgement and never while the frame is being sent,
* retransmission on a timeout and the retry limit, which frees the peer's entries and disables the peer,
* the one-frame receive buffer, with ``flit_rx_`` credit that the fabric may withhold for as long as it likes but must give in the end,
* discard with the window unchanged when the buffer is held or the number is not the next one,
* one read tag per end, retired only by a verified response from the peer that the request went to.

An altered frame stands for a forged or corrupted one. Its tag fails, and the model gives it the largest acknowledgement so that applying it would show. Fabric A sends a read request and a write, fabric B a write and then the response to A's request.

The model checks these properties:

==================================================================== =====================
Property                                                             Checked by
==================================================================== =====================
An entry is released only after the peer accepted its frame.         assertion at release
No entry is freed while its frame is being sent.                     assertion at release
No acknowledgement is applied beyond what the peer accepted.         invariant
No frame is accepted with a number that its sender has not used.     invariant
Flits are delivered once, in order, and never from an altered frame. assertion at delivery
A read response retires a tag outstanding with its sender.           error at delivery
A retransmission follows a lost or discarded frame.                  assertion at timeout
Every state can still drain (entries free, link and buffers empty).  liveness
A drained link with both peers enabled has delivered every flit.     invariant
==================================================================== =====================

The last invariant also requires every read tag to be retired.

A message that a state does not expect is an error: a frame of an unknown kind, or a second read request while the response to the first is owed.

The liveness property alone cannot tell a deadlock from a link that keeps losing frames, because a loss followed by the retry limit always drains the link. The model therefore has a switch after which the link loses nothing more. From every state reached after the switch, the link must drain without any further loss, so a deadlock cannot hide behind a drop.

Window engine
-------------

The second model follows the sequence unit as specified in lse_slice specification, section Sequence and window. The engine runs one operation at a time in four cycles (read, capture, compute, write). A new operation is granted in the write cycle of the previous one, or in the capture cycle of a lookup, and reads in the next cycle. The priority is lookup, verdict, then the lower requests. An acknowledgement-only update is granted only after two idle cycles. The window memory is single ported, and its read data appears in the cycle after the read.

The deframer side holds up to two frames between header lookup and verdict, so two frames of one peer can follow each other closely. Every verdict, AHB peer write, peer disable and acknowledgement-only update can meet any other on either peer.

The model keeps a reference copy of each peer's word, updated atomically in grant order, and checks:

* every verdict and every memory write equals the atomic result, so no AHB write or earlier acceptance is lost or torn,
* no number is accepted twice between two peer writes, and every acceptance is of the highest accepted number plus one,
* decisions come in the order the frames arrived,
* a lookup returns the current word and is done within 6 cycles of ``lookup_valid``,
* a peer with no operation in flight holds its reference value.

The 6-cycle bound is exact. The worst case is a lookup that arrives in the read cycle of another operation, and the check fails with a limit of 5.

Counterexamples
---------------

**Acknowledgement-only update behind an acceptance.** This was found by the first draft of the window model, which followed the overlapped pipeline of the architecture plan, with a pending write forwarded only to a following verdict.

1. A verdict for peer 0, number 1, reads the window word (highest 0).
2. In the next cycle the verdict accepts, and an acknowledgement-only update for peer 0 reads the same word, still with highest 0.
3. The verdict writes highest 1. The update, which gets no forwarded value, computes its new ack-only number on the old word and writes highest 0 back.
4. A second copy of frame 1 is then accepted.

This breaks the rule in Interface of lse_slice, section Receive rules, that two copies of one frame are never both accepted. The design as specified runs one operation at a time, so there is no forwarding path and the current model passes. If the engine is ever overlapped again, a pending write must be forwarded to every following access of the same peer, not only to a verdict.

Bench case: accept number n from a peer, request an acknowledgement-only frame for that peer in the next cycle, then send frame n again and expect a duplicate with the window still at n.

**Owed acknowledgement lost at a disable.** This was found by the first draft of the link model, whose stalled-acknowledgement check did not yet count a disable as a loss.

1. A and B each send one data frame.
2. A accepts B's frame, so A owes B an acknowledgement.
3. A's frame is lost, its retransmission is lost too, and A reaches its retry limit.
4. The retry limit disables B at A. A's entries are freed and the owed acknowledgement is dropped.
5. B's entry now waits with nothing lost since its last send. B retransmits, A drops the frame at the header, and B reaches its own retry limit.

This follows Interface of lse_slice, section Transmit rules (the peer is disabled for both directions), and breaks no rule. The model now counts a disable as a loss.

Bench case: drop every frame from A until A reaches its retry limit while A holds an accepted, unacknowledged frame from B, then check that B frees its entry only through its own retry-limit interrupt and that no flit is delivered twice.

**Both ends full with credit withheld.** A scratch variant was run with a fabric that grants ``flit_rx_`` credit only while it has a free transmit entry, which the port rule forbids, and a receiver that stops taking frames while its buffer is held, which the receive rules forbid.

1. A holds both replay entries. B has accepted A's first frame, and A holds B's first frame in its buffer.
2. A's fabric has no free entry, so it withholds credit.
3. B's next frame carries the acknowledgement that would free A's entries, but it waits on the link behind A's held buffer.
4. Nothing can move. The liveness property fails.

With either rule restored the variant passes: the receiver verifies the frame and applies its acknowledgement while the buffer is held, or the fabric grants credit without waiting for transmit credit. The design keeps both.

Bench case: fill the replay entries at both ends, withhold ``flit_rx_`` credit at both, and check that a frame arriving while the buffer is held still gives a verdict, releases entries through its acknowledgement, returns ``flit_tx_`` credit and counts in ``RX_DISCARD``.

**Retry limit reached without any loss.** A scratch query asked whether a peer can be disabled with no frame lost on the link. It can:

1. A sends frame 1, and B accepts it into its buffer. B's fabric withholds credit.
2. A sends frame 2, and B discards it because the buffer is held.
3. A retransmits frame 2, and B discards it again.
4. A reaches its retry limit and disables B.

This is the documented behaviour, but it sets a limit on the fabric. Credit withheld for about (``RETRY_LIMIT`` + 1) x ``RETRY_TIMEOUT`` x 64 cycles, 32,768 cycles (about 33 us) at the reset values, disables a healthy peer.

Bench case: hold ``flit_rx_`` credit at one end while the other retransmits, and expect the retry-limit interrupt only when the hold exceeds that time.

Decisions made for the models
-----------------------------

Interface of lse_slice does not state the following. The design takes the choices below, and the specification should say so.

* A retransmission timeout fires only when nothing that could still acknowledge the entry is on the link or owed by the peer. This stands for ``RETRY_TIMEOUT`` x 64 being longer than 2 x ``ACK_DELAY`` plus a round trip (4,096 cycles against 1,024 plus a round trip at the reset values). A shorter timeout is legal but spends retries on healthy peers.
* An acknowledgement becomes owed when a data frame is accepted and due at once after a duplicate. Sending an acknowledgement-only frame, or numbering a data frame for the peer, clears it.
* A disable at the retry limit drops the acknowledgement owed to that peer. The peer learns of the disable only through its own retry limit.
* Flits of a frame accepted before its peer is disabled are still delivered from the buffer.
* Read tags outstanding with a disabled peer, and tags of requests dropped at numbering, are never retired. The interface says nothing about them, and the fabric must time them out itself. This is open.
* A verdict for a disabled peer is a discard, even when its number is at or below the highest accepted.

What the models leave out
-------------------------

* Packing, open entries and ``PACK_TIMEOUT``. A flit is numbered as it arrives, and a frame carries one flit.
* Key slots, phases and the busy rule, number exhaustion and the acknowledgement-only numbers, which matter only to the IV.
* A third node, so a response from the wrong peer is not exercised. Only the tag and its sender are compared.
* Reordering and duplication within one direction. Each direction holds one frame in flight, so the link's duplicate rule never fires. A frame that overtakes its predecessor is discarded like a lost one, and duplicates still come from retransmissions. An earlier version of the model, before the switch to a lossless link, passed with two frames in flight from A (4.0 million states, 278 s). The current model at that size runs past the limit.
* More than one flit of ``flit_rx_`` credit. Delivery and credit are one step.
* In the window model: the domain check (the enable check exercises the same path), numbering and peer reads, the transmit-state memory, the acknowledgement state registers (so the two idle cycles before an acknowledgement-only update are not checked), ``ack_frame_valid`` back-pressure, the clearance after reset and resets in general.
