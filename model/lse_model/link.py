from collections import OrderedDict, deque
from dataclasses import dataclass, field
from typing import Optional

from . import aes, gcm
from .frame import (ACK_ONLY, DATA, NUMBER_MASK, OPCODE_READ_REQUEST, OPCODE_READ_RESPONSE,
                    SLOTS, Header, flit_opcode, flit_tag, payload_of, seal, slot_flits, slot_of,
                    split, open_frame)

ENTRIES = 28
INITIAL_CREDITS = 27
RX_CREDIT_LIMIT = 16
PEERS = 256
KEY_SLOTS = 16

IRQ_RETRY_LIMIT = 1
IRQ_TX_EXHAUSTED = 2
IRQ_ACK_EXHAUSTED = 4

COUNTERS = ("TX_FRAMES", "TX_RETRANSMITS", "TX_ACK_ONLY", "TX_DROPPED", "RX_ACCEPTED",
            "RX_AUTH_FAIL", "RX_HEADER_DROP", "RX_DUPLICATE", "RX_DISCARD", "RESPONSE_DROP")


class ProtocolError(Exception):
    """The fabric or software broke a rule that the slice relies on."""


@dataclass
class PeerState:
    enable: bool = False
    domain: int = 0
    tx_next: int = 0
    rx_highest: int = 0
    ack_next: int = 0
    tx_exhausted: bool = False
    ack_due: Optional[int] = None        # cycle at which an ack-only frame goes


@dataclass
class Entry:
    peer: int
    opened: int
    flits: list = field(default_factory=list)
    number: Optional[int] = None
    slot: Optional[int] = None
    frame: Optional[bytes] = None
    retries: int = 0
    last_end: Optional[int] = None
    queued: bool = False
    in_flight: bool = False
    release_pending: bool = False


@dataclass
class KeyContext:
    slot: Optional[int] = None
    rk0: int = 0
    h: int = 0


class Slice:
    def __init__(self, node_id, ack_delay=512, retry_timeout=64, retry_limit=7, pack_timeout=64):
        self.node_id = node_id
        self.ack_delay = ack_delay
        self.retry_timeout = retry_timeout
        self.retry_limit = retry_limit
        self.pack_timeout = pack_timeout
        self.now = 0
        self.key_store = [[0] * 16 for _ in range(KEY_SLOTS)]
        self.fetches = {"tx": 0, "rx": 0}
        self.reset()

    # RESET

    def reset(self):
        """Core reset followed by the peer-state clearance. Key memory is kept."""
        self.key_valid = 0
        self.key_phase = 0
        self.pending_key_write = None
        self.contexts = {"tx": KeyContext(), "rx": KeyContext()}
        self.peers = [PeerState() for _ in range(PEERS)]
        self.entries = []
        self.open_entries = OrderedDict()
        self.tx_queue = deque()
        self.in_flight = None
        self.tx_credit = INITIAL_CREDITS
        self.rx_credit = 0
        self.rx_buffer = deque()
        self.scoreboard = {}
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.irq_status = 0
        self.irq_peer = 0
        self.delivered = []
        self.retired = []
        self.verdicts = []

    # REGISTERS

    def write_peer(self, peer, enable, domain, tx_next=1, rx_highest=0, ack_next=1):
        """PEER_CMD write of the staging registers to one peer."""
        state = self.peers[peer]
        state.enable = bool(enable)
        state.domain = domain
        state.tx_next = tx_next
        state.rx_highest = rx_highest
        state.ack_next = ack_next
        state.tx_exhausted = False
        self._service()

    def set_phase(self, domain, phase):
        self.key_phase = (self.key_phase & ~(1 << domain)) | (phase << domain)
        self._service()

    def set_key_valid(self, slot, valid=True):
        if valid:
            self.key_valid |= 1 << slot
        else:
            self.key_valid &= ~(1 << slot)

    def clear_irq(self, bits):
        self.irq_status &= ~bits

    def slot_busy(self, slot):
        domain, phase = slot >> 1, slot & 1
        if (self.key_phase >> domain) & 1 == phase:
            return True
        return any(entry.slot == slot for entry in self.entries)

    def key_busy(self):
        return sum(1 << slot for slot in range(KEY_SLOTS) if self.slot_busy(slot))

    @property
    def key_pending(self):
        return self.pending_key_write is not None

    def key_command(self, slot, word, value):
        """KEY_CMD write. Returns False for the ERROR response."""
        if self.pending_key_write is not None:
            return False
        self.pending_key_write = (slot, word, value)
        self._service()
        return True

    def load_key(self, slot, words):
        """Load all 16 words into a free slot and mark it valid."""
        for word, value in enumerate(words):
            if not self.key_command(slot, word, value) or self.key_pending:
                raise ProtocolError(f"key slot {slot} is busy")
        self.set_key_valid(slot)

    def _write_key_word(self):
        slot, word, value = self.pending_key_write
        if self.slot_busy(slot):
            return
        self.key_store[slot][word] = value
        self.pending_key_write = None

        # The fetch of rk0 and H is skipped while a direction keeps its slot,
        # so a context holding this slot would otherwise keep the old key.
        for context in self.contexts.values():
            if context.slot == slot:
                context.slot = None

    def _cipher(self, direction, slot):
        context = self.contexts[direction]
        if context.slot != slot:
            context.slot = slot
            context.rk0 = self.key_store[slot][0]
            context.h = self.key_store[slot][15]
            self.fetches[direction] += 1
        round_keys = [context.rk0] + self.key_store[slot][1:15]
        return (lambda block: aes.encrypt_block(round_keys, block)), context.h

    def _key_valid(self, slot):
        return (self.key_valid >> slot) & 1 == 1

    def _raise_irq(self, bit, peer):
        self.irq_status |= bit
        self.irq_peer = peer

    # TRANSMIT FLITS

    def flit_in(self, peer, flit):
        if self.tx_credit <= 0:
            raise ProtocolError("flit sent without credit")
        self.tx_credit -= 1

        if flit_opcode(flit) == OPCODE_READ_REQUEST:
            self.scoreboard[flit_tag(flit)] = peer

        entry = self.open_entries.get(peer)
        if entry is not None:
            entry.flits.append(flit)
            self.tx_credit += 1
            if len(entry.flits) == SLOTS:
                self._close(entry)
        else:
            if len(self.open_entries) == 4:
                self._close(next(iter(self.open_entries.values())))
            if len(self.entries) == ENTRIES:
                raise ProtocolError("no free replay entry")
            entry = Entry(peer=peer, opened=self.now, flits=[flit])
            self.entries.append(entry)
            self.open_entries[peer] = entry
        self._service()

    def _close(self, entry):
        del self.open_entries[entry.peer]
        state = self.peers[entry.peer]
        phase = (self.key_phase >> state.domain) & 1
        slot = slot_of(state.domain, phase)

        if state.enable and state.tx_next == NUMBER_MASK:
            state.tx_exhausted = True
            self._raise_irq(IRQ_TX_EXHAUSTED, entry.peer)
        if not state.enable or not self._key_valid(slot) or state.tx_exhausted:
            self.counters["TX_DROPPED"] += 1
            self._free(entry)
            return

        entry.number = state.tx_next
        entry.slot = slot
        state.tx_next += 1
        mask = (1 << len(entry.flits)) - 1
        header = Header(DATA, phase, mask, self.node_id, entry.peer, entry.number, state.rx_highest)
        cipher, h = self._cipher("tx", slot)
        entry.frame = seal(header, payload_of(mask, entry.flits), cipher, h)
        state.ack_due = None
        entry.queued = True
        self.tx_queue.append(entry)

    def _free(self, entry):
        if entry.in_flight:
            entry.release_pending = True
            return
        if entry.queued:
            self.tx_queue.remove(entry)
            entry.queued = False
        if self.open_entries.get(entry.peer) is entry:
            del self.open_entries[entry.peer]
        self.entries.remove(entry)
        self.tx_credit += 1

    # MAC TRANSMIT

    def start_transmit(self):
        """First beat of the next frame is offered. Returns its bytes or None."""
        if self.in_flight is not None:
            raise ProtocolError("a frame is already being sent")
        if not self.tx_queue:
            return None
        item = self.tx_queue.popleft()
        if isinstance(item, bytes):
            self.in_flight = item
            return item
        item.queued = False
        item.in_flight = True
        if item.last_end is None:
            self.counters["TX_FRAMES"] += 1
        else:
            self.counters["TX_RETRANSMITS"] += 1
        self.in_flight = item
        return item.frame

    def finish_transmit(self):
        """The last beat has been taken."""
        item = self.in_flight
        self.in_flight = None
        if isinstance(item, Entry):
            item.in_flight = False
            item.last_end = self.now
            if item.release_pending:
                self._free(item)
        self._service()

    def transmit(self):
        frame = self.start_transmit()
        if frame is not None:
            self.finish_transmit()
        return frame

    def transmit_all(self):
        frames = []
        while True:
            frame = self.transmit()
            if frame is None:
                return frames
            frames.append(frame)

    def _send_ack_only(self, peer):
        state = self.peers[peer]
        state.ack_due = None
        phase = (self.key_phase >> state.domain) & 1
        slot = slot_of(state.domain, phase)
        if not state.enable or not self._key_valid(slot):
            return
        if state.ack_next == NUMBER_MASK:
            self._raise_irq(IRQ_ACK_EXHAUSTED, peer)
            return
        header = Header(ACK_ONLY, phase, 0, self.node_id, peer, state.ack_next, state.rx_highest)
        state.ack_next += 1
        cipher, h = self._cipher("tx", slot)
        self.tx_queue.append(seal(header, payload_of(0, []), cipher, h))
        self.counters["TX_ACK_ONLY"] += 1

    def _retry_limit(self, peer):
        for entry in [entry for entry in self.entries if entry.peer == peer]:
            self._free(entry)
        self.peers[peer].enable = False
        self._raise_irq(IRQ_RETRY_LIMIT, peer)

    # MAC RECEIVE

    def receive(self, frame, well_formed=True):
        """One frame from mac_rx_. Returns the verdict."""
        if not well_formed or len(frame) != 288:
            return self._header_drop(frame[1] if len(frame) > 1 else 0)
        header, _, _ = split(frame)
        peer = header.sender
        state = self.peers[peer]
        slot = slot_of(state.domain, header.phase)
        if header.receiver != self.node_id or not state.enable or not self._key_valid(slot):
            return self._header_drop(peer)

        cipher, h = self._cipher("rx", slot)
        try:
            _, payload = open_frame(frame, cipher, h)
        except gcm.AuthenticationError:
            self.counters["RX_AUTH_FAIL"] += 1
            self.verdicts.append((peer, False))
            self._service()
            return False
        self.verdicts.append((peer, True))

        for entry in [entry for entry in self.entries if entry.peer == peer]:
            if entry.number is not None and entry.number <= header.ack:
                self._free(entry)

        if header.type == DATA:
            if header.number <= state.rx_highest:
                self.counters["RX_DUPLICATE"] += 1
                state.ack_due = self.now
            elif header.number == state.rx_highest + 1 and not self.rx_buffer:
                state.rx_highest = header.number
                self.rx_buffer.extend((peer, flit) for _, flit in slot_flits(payload, header.mask))
                self.counters["RX_ACCEPTED"] += 1
                if state.ack_due is None:
                    state.ack_due = self.now + self.ack_delay
            else:
                self.counters["RX_DISCARD"] += 1
        self._service()
        return True

    def _header_drop(self, peer):
        self.counters["RX_HEADER_DROP"] += 1
        self.verdicts.append((peer, False))
        self._service()
        return False

    # RECEIVED FLITS

    def grant_rx_credit(self, count=1):
        self.rx_credit += count
        if self.rx_credit > RX_CREDIT_LIMIT:
            raise ProtocolError("more than 16 flit_rx_ credits outstanding")
        self._service()

    def rx_buffer_held(self):
        return bool(self.rx_buffer)

    def _drain(self):
        while self.rx_buffer:
            peer, flit = self.rx_buffer[0]
            response = flit_opcode(flit) == OPCODE_READ_RESPONSE
            if response and self.scoreboard.get(flit_tag(flit)) != peer:
                self.rx_buffer.popleft()
                self.counters["RESPONSE_DROP"] += 1
                continue
            if self.rx_credit == 0:
                return
            self.rx_buffer.popleft()
            self.rx_credit -= 1
            if response:
                del self.scoreboard[flit_tag(flit)]
                self.retired.append(flit_tag(flit))
            self.delivered.append((peer, flit))

    # TIME

    def _deadlines(self):
        for entry in self.open_entries.values():
            yield entry.opened + self.pack_timeout
        for state in self.peers:
            if state.ack_due is not None:
                yield state.ack_due
        for entry in self.entries:
            if entry.last_end is not None and not entry.queued and not entry.in_flight:
                yield entry.last_end + 64 * self.retry_timeout

    def advance(self, cycles):
        """Move time on by clk_core cycles, serving every timer on the way."""
        target = self.now + cycles
        while True:
            self._service()
            upcoming = [deadline for deadline in self._deadlines() if self.now < deadline <= target]
            if not upcoming:
                self.now = target
                self._service()
                return
            self.now = min(upcoming)

    def _service(self):
        if self.pending_key_write is not None:
            self._write_key_word()
        for entry in list(self.open_entries.values()):
            if self.now >= entry.opened + self.pack_timeout:
                self._close(entry)
        for peer, state in enumerate(self.peers):
            if state.ack_due is not None and self.now >= state.ack_due:
                self._send_ack_only(peer)
        for entry in list(self.entries):
            if entry not in self.entries or entry.last_end is None:
                continue
            if entry.queued or entry.in_flight or entry.release_pending:
                continue
            if self.now < entry.last_end + 64 * self.retry_timeout:
                continue
            if entry.retries == self.retry_limit:
                self._retry_limit(entry.peer)
                continue
            entry.retries += 1
            entry.queued = True
            self.tx_queue.append(entry)
        self._drain()
