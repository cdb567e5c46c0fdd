Design review
=============

The plan was reviewed before design work, and again later, each time from the requirements and the plan alone. Each row below is a case that broke the plan as it then stood, with the fix that the specification now carries and the test or run that covers it. Bench runs are named by their plusargs (``design.json``). The protocol models are described in *Protocol model check*.

First review
------------

==== ======== =================================================================== ============================================================= ====================================
Item Severity Failing case                                                        Fix                                                           Covered by
==== ======== =================================================================== ============================================================= ====================================
R1   serious  Peer 7 at highest 99 sends frame 100 and a copy back to back.       Window check and update in one read-modify-write at the       bench ``test=verdict``,
              Both read the window at their header and both pass, so the          verdict, one operation at a time, so a following frame of the same peer      window pipeline model
              flits are delivered twice.                                          sees the update. AHB per-peer writes use the same
                                                                                  pipeline.
R2   serious  A host sends its last request and goes quiet. The reply frame is    Acknowledgement-only frames on a timer and after a            bench ``test=ack``,
              never acknowledged, and 28 such peers stop ``flit_tx_``.            duplicate. A frame that arrives while the buffer waits for    message model
              Both ends full with ``flit_rx_`` credit withheld never see          credit is verified and its acknowledgement applied.
              the acknowledgement that would free them.
R3   serious  Consecutive TX frames in two domains. The fetch for frame k+1       Two key contexts for each direction, each frame carrying      bench ``test=keys``
              replaces H while frame k's last blocks are still hashed, so         its context index.
              frame k is stored with a wrong tag.
R4   serious  A ring stall to make room for a key write returns the written       A key-write token travels in a free ring position and writes  bench ``test=keys``
              word to the block in stage 2, which corrupts N blocks.              the word at each unit in turn.
R5   serious  Flits for peers A and B alternate. Each frame carries one           Up to four open entries, one per peer, each closed at four    bench ``test=interleave``
              flit, and the slice carries 3.2 Gb/s of flits.                      flits or its own timeout.
R6   serious  A domain rolls over twice while phase-0 frames are                  Per-slot use counts over replay entries, ring blocks and      bench ``test=rollover``,
              unacknowledged. The second load overwrites their key and every      received frames. A load into a busy slot waits. A retry limit ``test=retry``
              retransmission fails for good.                                      frees a peer's entries and disables the peer.
R7   serious  An AHB access is accepted while the core is in reset. An AHB        Reset status crossed both ways, ERROR while the core is in    bench ``test=reset_core``
              reset at the edge that raises a key-word request clears the         reset, no reset on held data, requests taken only from a
              held word while the core samples it.                                domain out of reset, a minimum reset length.
R8   serious  A register bank gated by its write strobe sees no clock during      Every gate's enable is its functional enable OR the reset.    bench ``test=reset_ahb``,
              reset and leaves reset unknown.                                                                                                   four-state reset simulation
R9   serious  Stage 1 with the S-box, the select and the link leaves about  Stage 1 holds the S-box alone, the select and the link end          placed timing at SS
              10 ps in LVT.                                                       stage 2.                                                      (``runs/``)
R10  serious  TX to peer 5 with number 7 and RX from peer 5 with number 7         The IV holds sender, receiver, frame type and number.         bench ``test=verdict``
              share key and nonce.
m1   minor    The kit's macro model ORs a write into the old word.                Own overwrite models in ``tb/macros``.                        every bench run
m2   minor    The keystream margin is 0.6 cycles a frame.                         Key words captured at the unit, fetch skipped when the slot   bench ``test=workload``
                                                                                  is unchanged.
m3   minor    At N = 4 the rate is 30.2 Gb/s, not 32.                             Figure corrected in the specification.                        none needed
m4   minor    ``mac_tx_tready`` cannot be registered at the port.                 Two-entry skid register at the west edge.                     bench, every run with
                                                                                                                                                ``mac_tx_tready`` low
m5   minor    Hold buffers, scan hold and the tree were left out of the           The final count is reported beside the synthesized one.       ``runs/``
              cell count.
m6   minor    The ring is the IR hot spot.                                        M8 and M9 straps sized for it, bumps on a 50 um pitch.        sign-off ``ir``
m7   minor    A peer's packet number can reach 2^48 - 1.                          Transmit to it stops with an interrupt.                       bench ``test=retry``
m8   minor    A cumulative acknowledgement read from a bitmap could pass a        Acceptance is in order only, so the acknowledgement is the    bench ``test=order``
              hole that has left the window.                                      highest accepted number and never passes a hole.
m9   minor    Responses from the wrong peer or for a tag not outstanding          They are dropped and counted.                                 bench ``test=order``
              were forwarded.
m10  minor    Receive alone runs near 19 Gb/s.                                    The sustained-load test is full duplex.                       bench ``test=workload``
==== ======== =================================================================== ============================================================= ====================================

Second review
-------------

==== ======== =============================================================== ============================================================= =====================
Case Severity Failing case                                                    Fix                                                           Covered by
==== ======== =============================================================== ============================================================= =====================
1    serious  A lost acknowledgement-only frame leaves a hole in the data     Acknowledgement-only frames have their own number and a type  bench ``test=ack``,
              numbers that nothing fills. The cumulative acknowledgement      bit in header and IV, and stay outside the data window.       message model
              stops there, and a healthy peer reaches its retry limit.
2    serious  An acknowledgement arrives while the entry is being resent      An entry is freed, and its credit returned, only when no      bench ``test=retry``
              and ``mac_tx_tready`` is low. The entry is refilled with a new  transmission of it is in progress. A queued retransmission
              flit and the rest of the frame leaves as plaintext.             is cancelled.
3    serious  A received frame pauses for 100 cycles in a phase that is no    A received frame's slot counts as busy from its header lookup bench ``test=order``
              longer current. A key load overwrites round key 1, the rest of  to its verdict.
              the frame decrypts wrongly and its tag still passes.
4    serious  A frame discarded while the buffer waits for credit is resent   A data frame is accepted only if its number is exactly the    bench ``test=order``,
              after a later one was delivered, so the writes of one peer      next one. Later frames are discarded and resent in order.     message model
              land out of order.
5    serious  A slot is reloaded twice while the link is quiet. The next      Each context is tagged with its slot, and a key write clears  bench ``test=keys``
              frame skips the fetch and uses the old round key 0 and H.       the tag.
6    serious  Both ends' replay entries hold requests, both fabrics wait for  The fabric must grant ``flit_rx_`` credit without waiting     bench ``test=ack``
              ``flit_tx_`` credit before taking responses, and nothing moves. for ``flit_tx_`` credit (port rule in the interface).
==== ======== =============================================================== ============================================================= =====================

Receive and window changes
--------------------------

Two parts of the plan changed after the first review: receive now requests a frame's keystream at once and overlaps delivery with the next frame, and the window engine runs one operation at a time with no forwarding. Both were reviewed again from the requirements and the plan alone. The failing cases are against the plan's text as it then stood. Unit cases are in ``tests/unit/rx_deframer_tb.sv`` and ``tests/unit/rx_sequence_tb.sv``.

==== ======== =============================================================== =================================================================== ==============================
Item Severity Failing case                                                    Fix                                                                 Covered by
==== ======== =============================================================== =================================================================== ==============================
V1   serious  Keystream of a frame dropped at a short ``tlast`` lands as the  Keystream is taken only in the frame's own key context, a           unit case "short frame then a
              first half of the next frame's words, whose flits are then      context is refetched only once its blocks have left the     good    one"
              corrupted under a valid tag.                                    ring, and a dropped frame's requests are cut.
V2   serious  A frame that dropped to verify-only mid-frame is later          ``can_deliver`` is the frame's own "payload kept" state, not        unit cases "credit withheld",
              accepted once the buffer is free, with stale words.             the buffer's state at the verdict.                          "credit out mid-delivery"
V3   serious  A fabric that returns each credit 10 cycles late turns every    Verify-only only after 256 consecutive cycles of credit             unit case "slow credit return"
              next frame into a discard, and the rate collapses.              stall. A shorter stall holds ``mac_rx_tready``.
V4   serious  Verify-only frames keep payload requests and contexts, a third  A verify-only frame requests only its tag mask and withdraws        unit case "credit withheld",
              frame gets no context, and receive stops.                       pending requests.                                                   bench ``test=ack``
V5   serious  The buffer's owner between the older frame's tag and its        The buffer stays held until the window decision, and goes           none that can fail: the
              window decision is not stated.                                  free at once when the frame is not accepted.                        sequence orders it first
V6   serious  Flits are released while the frame's last keystream blocks    A flit starts only when all four words of its slot are       unit     data checks
              are still in the ring.                                          complete.
V7   minor    A received frame's slot is free of busy at its verdict while    The slot stays busy while requests of it are queued or in           unit slot monitor
              its last keystream requests are still queued.                   the ring.
V8   minor    Each accepted frame makes the peer young again, so a steady     Only a peer that owes nothing becomes young.                        unit case "steady stream",
              stream never gets an acknowledgement-only frame.                                                                                    bench ``test=ack``
V9   minor    Numbering that drops an entry clears the owed acknowledgement.  Only a kept numbering clears it.                                    unit case "dropped at
                                                                                                                                                  numbering"
V10  minor    A frame of a peer's old session is looked up, and the peer is   The deframer drops the acknowledgement of a frame whose peer was    bench ``test=stale_ack``,
              then rewritten in place, or disabled and moved to another       written after the frame's header lookup, and the interface states   fails on the frozen RTL and
              domain (``PEER_CMD``). The frame still verifies, and its        the rule. With the fix both cases resend frames 1 and 2 at their    passes with the fix
              acknowledgement is applied to the new session. In bench         retry timeout, and acknowledgement 43 returns no credit. The slice
              ``test=stale_ack`` on the frozen RTL, acknowledgement 43 of     cannot tell an old-session frame whose lookup follows a rewrite in
              the old session released new-session frames 1 and 2 (three      place under the same key (for example one that arrives wholly
              credits back with old frame 43), and they were never resent.    after it) from a frame of the new session, and its acknowledgement
                                                                              is still applied.
V11  minor    A peer command during the 256-cycle clearance is lost.          Peer commands wait for the clearance to end.                        unit case, peer command held
                                                                                                                                                  through the clearance
V12  minor    Keystream and ciphertext reach one word in the same cycle.      One write source a cycle, the beat waits.                           unit coverage count
V13  minor    Acknowledgement-only frames pass one at a time through one      None yet. Recorded as a limit on ``RETRY_TIMEOUT`` for many         none
              scratch entry, so with 40 quiet peers the wait can exceed the   quiet peers.
              retry timeout.
V14  minor    Without the 64-frame bitmap a lost frame makes the link wait a  Accepted: in-order delivery needs the resend anyway, and the        bench ``test=order``
              retry timeout.                                                  window word stays one number.
==== ======== =============================================================== =================================================================== ==============================
