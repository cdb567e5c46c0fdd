Interface of lse_slice
======================

This note gives what is seen at the ports and registers of ``lse_slice``, enough to verify the block from outside. The frame layout, the cryptographic rules and every case where two requests meet on one resource are stated here. The reasons behind them are in the specification (*lse_slice specification*).

Clocks and resets
-----------------

Two clocks enter the block and are asynchronous to each other.

======== ========= =========================================================
Clock    Frequency Serves
======== ========= =========================================================
clk_core 1.0 GHz   MAC, flit and read-tag ports, every function of the slice
clk_ahb  400 MHz   AHB-Lite port and interrupt
======== ========= =========================================================

Each domain has an active-low reset, ``rst_core_n`` and ``rst_ahb_n``. Either may be asserted and released at any time, without regard to the other clock. Inside, each passes through its own reset synchronizer and acts as a synchronous reset.

Minimum length
   Each reset must stay low for at least 16 cycles of ``clk_core`` and 6 cycles of ``clk_ahb``, whichever is longer (16 ns at the nominal clocks). That covers the reset synchronizer of its own domain (two cycles), the clock-gate latch, the synchronizer that carries the reset status into the other domain (two cycles of that clock) and one request and acknowledge round trip between the domains.

Core reset alone
   Every register of the core domain is cleared, in-flight frames are abandoned, replay entries and read tags are freed and the keystream ring is emptied. Memory contents are kept, but the configuration registers return to their reset values, so every key slot reads as not valid. After release the block clears the state of all 256 peers (enable cleared, numbers zero), which takes 256 cycles of ``clk_core``. During the reset and that clearance ``mac_rx_tready`` is low, no ``flit_tx_credit`` is issued, and no frame, flit, verdict or retire leaves the block. The MAC and the fabric on ``clk_core`` are expected to share ``rst_core_n``, so the fabric starts again with no ``flit_tx_`` credit and issues ``flit_rx_`` credit afresh. An AHB access during the core reset completes with an ERROR response, and ``ahb_irq`` is low.

AHB reset alone
   The AHB slave returns to idle with ``ahb_hreadyout`` high and ``ahb_hresp`` low. An access that was waiting for the core is dropped. If the core had already taken it, it is still carried out in the core, exactly once, but its response is lost. The core keeps every register and carries on with its traffic. The first access after the AHB reset ends is served normally. ``ahb_irq`` keeps following ``IRQ_STATUS`` and ``IRQ_ENABLE`` throughout.

Both resets together
   The same as the core reset, with the AHB side idle.

MAC ports (west)
----------------

The MAC ports are AXI4-Stream with 64-bit data on ``clk_core``. A beat moves in a cycle where ``tvalid`` and ``tready`` are both high.

============= === ===== ==========================================================
Port          Dir Width Meaning
============= === ===== ==========================================================
mac_tx_tvalid out 1     transmit beat valid
mac_tx_tready in  1     the MAC takes the beat
mac_tx_tdata  out 64    beat, byte lane 0 (bits 7:0) is the first byte on the wire
mac_tx_tkeep  out 8     always 8'hff
mac_tx_tlast  out 1     last beat of a frame (beat 36)
mac_rx_tvalid in  1     receive beat valid
mac_rx_tready out 1     the slice takes the beat
mac_rx_tdata  in  64    beat, byte lane 0 is the first byte
mac_rx_tkeep  in  8     must be 8'hff on every beat of a well-formed frame
mac_rx_tlast  in  1     last beat of a frame
============= === ===== ==========================================================

A transmitted frame is sent without gaps: once its first beat is offered, ``mac_tx_tvalid`` stays high until the last beat has been taken. Frames are separated by at least one cycle with ``mac_tx_tvalid`` low. ``mac_tx_tready`` may be low in any cycle. On receive, the slice lowers ``mac_rx_tready`` as it needs to pace the stream to the keystream ring and the hash unit, and the MAC may lower ``mac_rx_tvalid`` in any cycle.

Frame format
------------

Every frame has exactly 36 beats (288 bytes): a 16-byte header, four 64-byte flit slots and a 16-byte tag. The header is the additional authenticated data of AES-256-GCM, the 256 bytes of slots are the plaintext, and the tag is the full 16-byte GCM tag.

Bytes go on the wire in order, byte lane 0 first. A 16-byte block ``b0 .. b15`` of GCM occupies two beats: ``b0`` to ``b7`` in lanes 0 to 7 of the first beat, ``b8`` to ``b15`` in lanes 0 to 7 of the second. Below, a block is written as a 128-bit value with ``b0`` in bits 127:120, as in the GCM specification.

======== ====== ==============================
Beats    Blocks Content
======== ====== ==============================
1 to 2   0      header (additional data)
3 to 34  1 - 16 slots 0 to 3, eight beats each
35 to 36 17     tag
======== ====== ==============================

Header fields:

======= =============== ==============================================================
Bits    Field           Meaning
======= =============== ==============================================================
127     type            0 data frame, 1 acknowledgement-only frame
126     phase           key phase of the sender's key slot
125:122 slot mask       bit i set when slot i carries a flit, clear for a NOP slot
121:120 reserved        sent as 0, ignored on receive
119:112 sender          node identity of the sender
111:104 receiver        node identity of the receiver
103:56  number          packet number (data frame) or acknowledgement number
55:8    acknowledgement highest data packet number received in order from the receiver
7:0     reserved        sent as 0, ignored on receive
======= =============== ==============================================================

A node's identity is the value of its ``NODE_ID`` register. The peer index used at the flit ports and in the per-peer registers is the other node's identity, so a slice never has a peer equal to its own identity.

Encryption
~~~~~~~~~~

The key slot of a frame is ``{domain, phase}``, four bits, where the domain (three bits) belongs to the peer and the phase comes from the header. The 96-bit IV is:

======= ========
IV bits Content
======= ========
95:88   sender
87:80   receiver
79      type
78:48   zero
47:0    number
======= ========

The sender and receiver fields give the direction, so a frame from A to B and a frame from B to A never share an IV under one key. The type bit keeps data frames and acknowledgement-only frames apart, as they are numbered separately. With ``J0 = IV || 0x00000001``, block ``i`` of the slots (``i`` = 1 to 16) is XORed with ``E(K, IV || (i + 1))``, and the tag is ``GHASH(H, header, ciphertext) xor E(K, J0)`` with ``H = E(K, 0^128)``. The length block is constant: 128 bits of additional data and 2048 bits of ciphertext.

Flits
~~~~~

A flit is 64 bytes, eight beats of 64 bits at the flit ports and one slot of a frame. Only the first beat is read by the slice:

========== ====== ==================================================================================
First beat Field  Meaning
========== ====== ==================================================================================
7:0        opcode 8'h00 NOP, 8'h01 read request, 8'h02 read response, any other value passed through
15:8       tag    read tag of a read request or read response
========== ====== ==================================================================================

Beat k of the flit in slot s is beat 3 + 8s + k of the frame, with the same byte lanes, so the opcode is the first byte of the slot. An entry fills its slots from slot 0 in the order in which its flits arrive, so a frame with fewer than four flits has mask 4'b0001, 4'b0011 or 4'b0111. A NOP slot is sent as 64 zero bytes. A slot whose mask bit is clear is never delivered, whatever its content. A slot whose mask bit is set is delivered whatever its opcode, 8'h00 included, unless it is a read response that is dropped (below).

Flit ports (east)
-----------------

===================== === ===== ===========================================================
Port                  Dir Width Meaning
===================== === ===== ===========================================================
flit_tx_valid         in  1     beat of a flit to transmit
flit_tx_data          in  64    beat
flit_tx_peer          in  8     destination peer, held for all eight beats of the flit
flit_tx_credit        out 1     one-cycle pulse that grants one flit of credit
flit_rx_valid         out 1     beat of a received flit
flit_rx_data          out 64    beat
flit_rx_peer          out 8     peer that sent the flit
flit_rx_credit        in  1     one-cycle pulse that grants one flit of credit to the slice
flit_rx_verdict_valid out 1     one-cycle pulse, one per received frame
flit_rx_verdict_ok    out 1     the frame's tag verified
flit_rx_verdict_peer  out 8     sender of the frame
tag_retire_valid      out 1     one-cycle pulse, a read tag is retired
tag_retire_tag        out 8     the tag
===================== === ===== ===========================================================

Transmit flits
~~~~~~~~~~~~~~

The fabric sends a flit only while it holds a credit, and spends one credit on the flit's first beat. The eight beats of a flit come in order and are not interleaved with another flit, but ``flit_tx_valid`` may drop between them. The slice counts beats, so there is no last-beat signal.

Each credit stands for a whole replay entry that the slice holds free for that flit. After the reset clearance the slice grants 27 credits, one a cycle, and then one more for each entry or reservation that becomes free:

* A flit opens a new entry when its peer has no open entry, and uses the entry that its credit reserved.
* A flit for a peer that already has an open entry is packed into it, and the reservation of its credit is returned as a new credit.
* Up to four entries are open at once, one for each of four peers. A flit for a fifth peer closes the entry that has been open longest.
* An entry closes when it holds four flits or ``PACK_TIMEOUT`` cycles after the first beat of its first flit, whichever is first, but never before that flit is complete. Its unused slots are NOP.
* An entry is freed, and its credit returned, when an acknowledgement releases it, when its frame is dropped at numbering, or when its peer reaches the retry limit. An entry is never freed while its frame is being sent on ``mac_tx_``, which starts in the cycle in which its first beat is offered. An acknowledgement or a retry limit that falls during the transmission takes effect when the last beat has been taken. A retry limit cancels every other frame of that peer that is queued but not yet offered, first transmission or retransmission, and an acknowledgement cancels the queued retransmission of a frame that it releases.

Read requests are recorded at the first beat of the flit: the tag is marked outstanding with the flit's peer. If the tag is already outstanding, the newer peer replaces the older one. The fabric must not reuse a tag that is outstanding, except after it has given up on the request. A request whose entry is dropped at numbering or freed at the retry limit keeps its tag outstanding, and no retire will come for it, so the fabric must time out such requests itself.

Received flits
~~~~~~~~~~~~~~

The slice sends a flit only while it holds a credit from ``flit_rx_credit``, and sends its eight beats in eight consecutive cycles. The fabric has no ready signal and must take every beat. The fabric may grant at most 16 credits beyond those spent.

The fabric must grant ``flit_rx_`` credit without waiting for ``flit_tx_`` credit, and must have room for every response that it can owe. If it held back ``flit_rx_`` credit until it could send, two ends that both serve requests could block each other for good. While credit is withheld, later frames of the same peer are discarded and resent, so a hold longer than (``RETRY_LIMIT`` + 1) x ``RETRY_TIMEOUT`` x 64 cycles (32,768 cycles at the reset values) disables the peer at the other end.

Flits of a frame are delivered in slot order, and frames of one peer in packet-number order. A read response (opcode 8'h02) is delivered only if its tag is outstanding with the peer that sent the frame, counting every read request whose first beat on ``flit_tx_`` came before the response's first beat on ``flit_rx_``. It then retires the tag: ``tag_retire_valid`` pulses with the tag in the cycle of the flit's first beat on ``flit_rx_``. A request of that tag whose first beat comes in that cycle or later stays outstanding. Any other response is dropped and counted in ``RESPONSE_DROP``. A dropped response needs no credit and does not count as a delivery that waits for credit.

Verdicts
~~~~~~~~

Every frame received on ``mac_rx_`` gives exactly one verdict pulse, at most 12 cycles after its last beat was taken when no transmit frame competes for the hash unit. ``flit_rx_verdict_ok`` is high when the tag verified. A frame dropped at its header (below) gives a verdict with ``ok`` low. Verdicts come in the order in which the frames were received.

Receive rules
~~~~~~~~~~~~~

A received frame is first checked at its header. It is dropped without decryption, counted in ``RX_HEADER_DROP``, if the receiver field is not ``NODE_ID``, if the sender's peer state is disabled, or if its key slot is not valid in ``KEY_VALID``. A frame that does not have exactly 36 beats with ``tkeep`` all ones is dropped at its ``tlast`` and counted the same way.

A frame that passes the header check is decrypted and its tag checked. A frame whose tag fails is dropped, changes no state and is counted in ``RX_AUTH_FAIL``. For a frame whose tag verifies:

* Its acknowledgement field is applied. Every replay entry to that peer whose packet number is at most the acknowledgement is released. A smaller acknowledgement than one already applied releases nothing. If the peer was written (``PEER_CMD``) after the frame's header lookup, the frame belongs to the peer's old session and its acknowledgement is dropped, so that it cannot release entries of the new session.
* An acknowledgement-only frame does nothing more.
* A data frame whose number is exactly one more than the highest number accepted from that peer is accepted, if the receive buffer is free. Its flits are delivered, the highest number becomes its number, and an acknowledgement becomes owed to the peer. It is counted in ``RX_ACCEPTED``.
* A data frame whose number is at most the highest accepted is a duplicate. It is dropped, counted in ``RX_DUPLICATE``, and an acknowledgement-only frame is sent to the peer soon after. This holds whether or not the receive buffer is free.
* A data frame whose number is higher than the next is discarded with the window unchanged and counted in ``RX_DISCARD``. The sender will retransmit it.
* While the receive buffer holds an earlier frame whose delivery waits for ``flit_rx_`` credit, the next frame is held at the MAC port. Once the delivery has waited 256 consecutive cycles, the next frame is taken, verified only, and discarded the same way, and its acknowledgement is still applied. The bound lies well below ``RETRY_TIMEOUT`` x 64 at its reset value (4,096 cycles). A frame whose reception spans the cycle in which the wait reaches 256 may be accepted or discarded.

Frames of one peer are checked and their window updated one at a time, in arrival order. A frame that follows another of the same peer sees that frame's update, so two copies of one frame can never both be accepted. A per-peer write from the AHB port is applied between two frames' updates, never inside one.

Transmit rules
~~~~~~~~~~~~~~

When an entry closes, it is numbered: it takes the peer's next packet number and the key slot of the peer's domain at its current phase (``KEY_PHASE``), and its header carries the highest number accepted from that peer as the acknowledgement. If the peer is disabled, its slot is not valid, or its next number is 2^48 - 1, the entry's flits are dropped, the entry is freed and ``TX_DROPPED`` counts one. The peer's next number stays as it was. The last case also sets ``IRQ_STATUS.TX_EXHAUSTED``, and every later entry to that peer is dropped the same way until its next number is written again. Retransmissions and acknowledgement-only frames to it go on.

Data frames are sent once their tag is known. A frame that has not been acknowledged ``RETRY_TIMEOUT`` x 64 cycles after its last transmission ended is sent again, unchanged, at most ``RETRY_LIMIT`` times. A frame is therefore sent at most 1 + ``RETRY_LIMIT`` times. On an idle ``mac_tx_``, a frame that is due starts again within about ``RETRY_TIMEOUT`` x 64 + 150 cycles of the end of its last transmission. ``RETRY_TIMEOUT`` x 64 must exceed 2 x ``ACK_DELAY`` plus the round trip of the link, or a peer that acknowledges late is resent to needlessly. At its next timeout, the peer's entries are all freed, open and queued ones included, the peer is disabled for both directions, ``IRQ_STATUS.RETRY_LIMIT`` is set and ``IRQ_PEER`` names the peer.

An acknowledgement owed to a peer is carried by the next data frame numbered for that peer. If none is numbered within ``ACK_DELAY`` to 2 x ``ACK_DELAY`` cycles, an acknowledgement-only frame is sent: four NOP slots, type 1, its number taken from the peer's acknowledgement counter. An acknowledgement-only frame takes none of the 27 data entries and is never acknowledged or resent. A receiver applies it only through its acknowledgement field, so a copy does nothing. The frame carries the highest number accepted from the peer when it was requested, and the current phase of the peer's domain. It is not sent if the peer is disabled or that slot is not valid in the cycle in which its first beat would be offered, and the owed acknowledgement is then forgotten. One whose first beat has been offered is sent whole. Up to two acknowledgement-only frames of one peer can be requested and not yet sent, one in the scratch entry and one waiting for it. With ``mac_tx_`` free and no data frame waiting, the first beat follows the request by about 125 cycles, and by up to about 500 cycles beside full receive traffic. When an acknowledgement-only frame is due and the counter is 2^48 - 1, no frame is sent, acknowledgement-only frames to that peer stop and ``IRQ_STATUS.ACK_EXHAUSTED`` is set. Acknowledgements still travel in data frames.

The order in which first transmissions, retransmissions and acknowledgement-only frames leave on ``mac_tx_`` is free, except that first transmissions of one peer leave in packet-number order.

Keys
~~~~

Each of the 16 key slots holds the 15 round keys of an AES-256 key and its hash subkey, written word by word through ``KEY_DATA0`` to ``KEY_DATA3`` and ``KEY_CMD``. Word ``w`` (0 to 14) is round key ``w`` and word 15 is ``H``, each as a 128-bit value with the first byte in bits 127:120 (``KEY_DATA3`` holds bits 127:96). Software sets the slot's bit in ``KEY_VALID`` once all 16 words are loaded.

A load into a slot waits while the slot is busy: while it is valid and the current phase of its domain, while any replay entry holds a frame of that slot, while any keystream block of that slot is in flight, or while a received frame of that slot is between its header and its verdict. ``KEY_BUSY`` shows the busy slots. The wait has no time limit, so a key load does not hold the AHB port: ``STATUS.KEY_PENDING`` is set until the word has been written into every round unit. A write to ``KEY_CMD`` while a load is pending gets an ERROR response.

After reset no slot is valid, so the first keys may be loaded into either phase. A key rollover for domain ``d`` is done as follows. Load the other phase's slot, set its bit in ``KEY_VALID``, then flip bit ``d`` of ``KEY_PHASE`` at both ends. Frames already numbered keep their slot, and retransmissions use it. The old slot may be loaded again once ``KEY_BUSY`` shows it free at both ends, since each end's ``KEY_BUSY`` covers only the frames that it sent and receives.

AHB-Lite port (north)
---------------------

============= === ===== =======================================
Port          Dir Width Meaning
============= === ===== =======================================
ahb_hsel      in  1     slave select
ahb_haddr     in  12    byte address
ahb_htrans    in  2     transfer type (IDLE, BUSY, NONSEQ, SEQ)
ahb_hwrite    in  1     write
ahb_hsize     in  3     transfer size
ahb_hwdata    in  32    write data
ahb_hready    in  1     previous transfer complete on the bus
ahb_hreadyout out 1     this slave is ready
ahb_hresp     out 1     ERROR response
ahb_hrdata    out 32    read data
ahb_irq       out 1     interrupt, level, on clk_ahb
============= === ===== =======================================

Only 32-bit accesses to word-aligned addresses are supported. Any other size, an unaligned address, an address outside the register map, a write to a read-only register, or any access while the core is in reset gets the two-cycle ERROR response of AHB-Lite. Every register lives in the core domain, so each access waits for one request and acknowledge round trip between the clocks, at most six wait cycles of ``clk_ahb`` at the nominal clocks. A ``PEER_CMD`` write waits until the command is complete. Accesses are served one at a time, in order.

``ahb_irq`` is high while any bit of ``IRQ_STATUS`` is set together with its bit in ``IRQ_ENABLE``.

The AHB port leaves reset at the third rising edge of ``clk_ahb`` after ``rst_ahb_n`` rises, once the reset synchronizer has released. Until then it is still in reset: it answers a zero-wait OKAY with no effect, and the master must keep ``ahb_htrans`` at IDLE, as during reset. The first cycle after the reset ends is that third edge, and a transfer started there is served normally. After ``rst_core_n`` rises, accesses still get ERROR for up to 2 cycles of ``clk_core`` and 3 of ``clk_ahb``.

Registers
~~~~~~~~~

====== ============== ====== ========== ========================================================================
Offset Name           Access Reset      Fields
====== ============== ====== ========== ========================================================================
0x000  ID             RO     0x4C534510 + N 31:8 0x4C5345, 7:4 version 1, 3:0 number of round units
0x004  NODE_ID        RW     0          7:0 node identity of this slice
0x008  STATUS         RO     0          0 KEY_PENDING, 1 INIT_BUSY (peer-state clearance after reset)
0x00C  KEY_PHASE      RW     0          7:0 current phase of each domain
0x010  KEY_VALID      RW     0          15:0 slot loaded, bit {domain, phase}
0x014  KEY_BUSY       RO     -          15:0 slot busy
0x018  KEY_CMD        RW     0          7:0 word address {slot, word}; a write starts a load of KEY_DATA into it
0x020  KEY_DATA0      RW     0          bits 31:0 of the key word
0x024  KEY_DATA1      RW     0          bits 63:32
0x028  KEY_DATA2      RW     0          bits 95:64
0x02C  KEY_DATA3      RW     0          bits 127:96
0x030  ACK_DELAY      RW     512        15:0 cycles before an owed acknowledgement is sent alone
0x034  RETRY_TIMEOUT  RW     64         15:0 retransmission timeout in units of 64 cycles
0x038  RETRY_LIMIT    RW     7          3:0 retransmissions before the peer is disabled
0x03C  PACK_TIMEOUT   RW     64         15:0 cycles an entry stays open after its first flit
0x040  IRQ_STATUS     RW1C   0          0 RETRY_LIMIT, 1 TX_EXHAUSTED, 2 ACK_EXHAUSTED
0x044  IRQ_ENABLE     RW     0          2:0
0x048  IRQ_PEER       RO     0          7:0 peer of the latest interrupt event
0x050  PEER_INDEX     RW     0          7:0 peer for PEER_CMD
0x054  PEER_CONFIG    RW     0          3 enable, 2:0 domain
0x058  PEER_TX_LO     RW     0          31:0 of the next transmit packet number
0x05C  PEER_TX_HI     RW     0          15:0 = bits 47:32
0x060  PEER_RX_LO     RW     0          31:0 of the highest number accepted
0x064  PEER_RX_HI     RW     0          15:0 = bits 47:32
0x068  PEER_ACK_LO    RW     0          31:0 of the next acknowledgement number
0x06C  PEER_ACK_HI    RW     0          15:0 = bits 47:32
0x070  PEER_CMD       WO     -          0 write the staging registers to peer PEER_INDEX, 1 read them back
0x080  TX_FRAMES      RW     0          data frames sent for the first time
0x084  TX_RETRANSMITS RW     0          retransmissions
0x088  TX_ACK_ONLY    RW     0          acknowledgement-only frames sent
0x08C  TX_DROPPED     RW     0          entries dropped at numbering
0x090  RX_ACCEPTED    RW     0          data frames accepted
0x094  RX_AUTH_FAIL   RW     0          frames whose tag failed
0x098  RX_HEADER_DROP RW     0          frames dropped at the header or malformed
0x09C  RX_DUPLICATE   RW     0          duplicate data frames
0x0A0  RX_DISCARD     RW     0          data frames discarded out of order, while the buffer was held, or whose peer was disabled or moved to another domain after the header lookup
0x0A4  RESPONSE_DROP  RW     0          read responses of accepted frames dropped
====== ============== ====== ========== ========================================================================

Bits outside a register's fields read as zero, and writes to them are ignored. Counters count events and wrap at 2^32. A write of any value clears a counter, and an event in the same cycle as the write leaves it at 1. A write to ``IRQ_STATUS`` clears the bits written as one, and a bit set by an event in that cycle stays set. When a retry-limit event and a number event coincide, ``IRQ_PEER`` takes the retry-limit peer. ``KEY_DATA`` may be written while a load is pending, and the load uses the words as they were at the ``KEY_CMD`` write. ``PEER_CMD`` with both bits set, or zero, gets an ERROR response, and a read of it returns zero.

Per-peer state
~~~~~~~~~~~~~~

A ``PEER_CMD`` write copies ``PEER_CONFIG``, ``PEER_TX``, ``PEER_RX`` and ``PEER_ACK`` into the peer's transmit and receive state in one step, and a read copies them back. Against traffic, the write lands between frames. A frame of the peer numbered before it keeps its number, and one whose verdict comes after it sees the new state. Disabling a peer while a frame of it is being received makes that frame's window check fail (the frame is discarded), and its flits are not delivered. Frames numbered before a ``PEER_CMD`` write disables the peer are still sent and resent.

A ``PEER_CMD`` write must never set ``PEER_TX`` or ``PEER_ACK`` to a number that the peer has already used under a key that is still loaded in its domain, because the IV would then repeat under that key. A peer is therefore set up afresh (enable set, ``PEER_TX`` = 1, ``PEER_RX`` = 0, ``PEER_ACK`` = 1) at both ends, and only after both slots of its domain have been loaded with new keys. This also holds after a retry limit. Any other write, such as one that changes only the enable bit or the domain, writes back the numbers that a ``PEER_CMD`` read returned. While the peer is disabled none of its numbers can change, so such a write is exact. Against an enabled peer, an entry or acknowledgement-only frame may be numbered between the read and the write, and the write then sets a number that was already used. A write that disables an enabled peer is therefore allowed, but the peer may afterwards only be set up afresh as above.

Read and write ordering
~~~~~~~~~~~~~~~~~~~~~~~

========================================== ==================================================================================
Requests that meet                         Outcome
========================================== ==================================================================================
two frames of one peer at the window       in arrival order, each sees the other's update
AHB peer write and a frame's window update either order, each atomic
AHB key load and traffic on that slot      load waits until the slot is not busy
key phase change and entries being framed  entries numbered after the write take the new phase
acknowledgement and retransmission         release waits for the end of a transmission in progress, a queued one is cancelled
acknowledgement and entry numbering        an acknowledgement releases only entries numbered before it arrives
peer write and a received acknowledgement  a frame looked up before the write has its acknowledgement dropped
credit return and flit arrival             free, the credit count never exceeds the free entries
read request and response with one tag     the request is recorded at its first beat, before it can be sent, and a response sees the requests of earlier cycles
KEY_VALID or NODE_ID write, header check   either order, the check sees the old or the new value
two counters events in one cycle           both counted
========================================== ==================================================================================

Scan
----

======== === ===== ==================================
Port     Dir Width Meaning
======== === ===== ==================================
scan_en  in  1     shift enable, 0 in functional mode
scan_in  in  8     chain inputs
scan_out out 8     chain outputs
======== === ===== ==================================

In the ``shift`` mode both clocks run at 100 MHz from the tester with ``scan_en`` high. Each chain shifts on the rising edge. The kit's scan flip-flop has only an inverting output, so a chain delivers its input inverted when it has an odd number of flip-flops. *Integration notes* lists each chain's length and polarity.
