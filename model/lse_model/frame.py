from dataclasses import dataclass

from . import aes, gcm

BEATS = 36
FRAME_BYTES = 8 * BEATS
SLOTS = 4
FLIT_BYTES = 64
HEADER_BYTES = 16
TAG_BYTES = 16
NUMBER_MASK = (1 << 48) - 1

DATA = 0
ACK_ONLY = 1

OPCODE_NOP = 0x00
OPCODE_READ_REQUEST = 0x01
OPCODE_READ_RESPONSE = 0x02


# HEADER

@dataclass(frozen=True)
class Header:
    type: int
    phase: int
    mask: int
    sender: int
    receiver: int
    number: int
    ack: int

    def pack(self):
        for name, width in (("type", 1), ("phase", 1), ("mask", 4), ("sender", 8),
                            ("receiver", 8), ("number", 48), ("ack", 48)):
            if not 0 <= getattr(self, name) < (1 << width):
                raise ValueError(f"header field {name} out of range")
        return (self.type << 127) | (self.phase << 126) | (self.mask << 122) \
            | (self.sender << 112) | (self.receiver << 104) \
            | (self.number << 56) | (self.ack << 8)

    @classmethod
    def unpack(cls, value):
        return cls(type=(value >> 127) & 1,
                   phase=(value >> 126) & 1,
                   mask=(value >> 122) & 0xF,
                   sender=(value >> 112) & 0xFF,
                   receiver=(value >> 104) & 0xFF,
                   number=(value >> 56) & NUMBER_MASK,
                   ack=(value >> 8) & NUMBER_MASK)

    def iv(self):
        return (self.sender << 88) | (self.receiver << 80) | (self.type << 79) | self.number


# KEY SLOTS

def slot_of(domain, phase):
    return (domain << 1) | phase


def key_slot_words(key):
    """The 16 words of a key slot: round keys 0 to 14, then H."""
    round_keys = aes.expand_key(key)
    return round_keys + [aes.encrypt_block(round_keys, 0)]


# FLITS

def nop_flit():
    return bytes(FLIT_BYTES)


def make_flit(opcode, tag=0, body=b""):
    flit = bytes([opcode, tag]) + body
    if len(flit) > FLIT_BYTES:
        raise ValueError("flit longer than 64 bytes")
    return flit + bytes(FLIT_BYTES - len(flit))


def flit_opcode(flit):
    return flit[0]


def flit_tag(flit):
    return flit[1]


# WIRE ORDER

def to_beats(data):
    """64-bit beats of a byte string, byte lane 0 (bits 7:0) first on the wire."""
    return [int.from_bytes(data[i:i + 8], "little") for i in range(0, len(data), 8)]


def from_beats(beats):
    return b"".join(beat.to_bytes(8, "little") for beat in beats)


# BUILD AND OPEN

def payload_of(mask, flits):
    """Plaintext of the four slots. flits holds one entry per set mask bit, in slot order."""
    carried = iter(flits)
    payload = bytearray()
    for slot in range(SLOTS):
        if (mask >> slot) & 1:
            flit = next(carried)
            if len(flit) != FLIT_BYTES:
                raise ValueError("a flit is 64 bytes")
            payload += flit
        else:
            payload += nop_flit()
    if next(carried, None) is not None:
        raise ValueError("more flits than mask bits")
    return bytes(payload)


def seal(header, payload, encrypt_block, h):
    """Encrypt and tag one frame. encrypt_block is the cipher of the key slot."""
    aad = header.pack().to_bytes(HEADER_BYTES, "big")
    ciphertext, tag = gcm.encrypt(encrypt_block, header.iv(), payload, aad, h)
    return aad + ciphertext + tag


def split(frame):
    """Header, ciphertext and tag of a frame, without any check of the tag."""
    if len(frame) != FRAME_BYTES:
        raise ValueError("a frame is 288 bytes")
    header = Header.unpack(int.from_bytes(frame[:HEADER_BYTES], "big"))
    return header, frame[HEADER_BYTES:-TAG_BYTES], frame[-TAG_BYTES:]


def open_frame(frame, encrypt_block, h):
    """Return (header, payload) or raise gcm.AuthenticationError."""
    header, ciphertext, tag = split(frame)
    payload = gcm.decrypt(encrypt_block, header.iv(), ciphertext, tag, frame[:HEADER_BYTES], h)
    return header, payload


def slot_flits(payload, mask):
    """(slot, flit) for each slot whose mask bit is set."""
    return [(slot, payload[FLIT_BYTES * slot:FLIT_BYTES * (slot + 1)])
            for slot in range(SLOTS) if (mask >> slot) & 1]


def cipher_of_words(words):
    """Cipher and H from the 16 words of a key slot."""
    round_keys = list(words[:15])
    return (lambda block: aes.encrypt_block(round_keys, block)), words[15]
