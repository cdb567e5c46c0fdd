import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir))

from lse_model import frame, link  # noqa: E402

NODE_A = 0x11
NODE_B = 0x22
DOMAIN = 3
KEY_0 = bytes(range(32))
KEY_1 = bytes(range(0x40, 0x60))
KEY_2 = bytes(range(0x80, 0xA0))


def flit(opcode=0x10, tag=0, fill=0):
    return frame.make_flit(opcode, tag, bytes([fill]) * 62)


def bring_up(here, there_id, key=KEY_0):
    """Key in slot {DOMAIN, 1}, phase 1, peer enabled. Phase 0 is current after
    reset, so its slot is busy and cannot take the first key."""
    here.load_key(frame.slot_of(DOMAIN, 1), frame.key_slot_words(key))
    here.set_phase(DOMAIN, 1)
    here.write_peer(there_id, enable=True, domain=DOMAIN)


class Pair:
    def __init__(self, **settings):
        self.a = link.Slice(NODE_A, **settings)
        self.b = link.Slice(NODE_B, **settings)
        bring_up(self.a, NODE_B)
        bring_up(self.b, NODE_A)

    def advance(self, cycles):
        self.a.advance(cycles)
        self.b.advance(cycles)

    def carry(self, source, sink, keep=None):
        """Send everything queued at source. keep(index, bytes) picks what arrives."""
        sent = source.transmit_all()
        for index, data in enumerate(sent):
            if keep is None or keep(index, data):
                sink.receive(data)
        return sent

    def send_full_frame(self, source, peer, base=0):
        for index in range(4):
            source.flit_in(peer, flit(fill=base + index))
