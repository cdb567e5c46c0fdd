import unittest

import support
from lse_model import frame, gcm
from lse_model.frame import ACK_ONLY, DATA, Header


class HeaderLayout(unittest.TestCase):
    def test_fields(self):
        header = Header(ACK_ONLY, 1, 0b1010, 0xA5, 0x3C, 0x123456789ABC, 0xFEDCBA987654)
        value = header.pack()
        self.assertEqual(value >> 127, 1)
        self.assertEqual((value >> 126) & 1, 1)
        self.assertEqual((value >> 122) & 0xF, 0b1010)
        self.assertEqual((value >> 120) & 0x3, 0)
        self.assertEqual((value >> 112) & 0xFF, 0xA5)
        self.assertEqual((value >> 104) & 0xFF, 0x3C)
        self.assertEqual((value >> 56) & frame.NUMBER_MASK, 0x123456789ABC)
        self.assertEqual((value >> 8) & frame.NUMBER_MASK, 0xFEDCBA987654)
        self.assertEqual(value & 0xFF, 0)
        self.assertEqual(Header.unpack(value), header)

    def test_reserved_bits_ignored(self):
        header = Header(DATA, 0, 0xF, 1, 2, 3, 4)
        self.assertEqual(Header.unpack(header.pack() | (0x3 << 120) | 0xFF), header)

    def test_range_checked(self):
        with self.assertRaises(ValueError):
            Header(DATA, 0, 0x10, 1, 2, 3, 4).pack()
        with self.assertRaises(ValueError):
            Header(DATA, 0, 0xF, 1, 2, 1 << 48, 4).pack()

    def test_iv(self):
        header = Header(ACK_ONLY, 1, 0, 0x11, 0x22, 0x0000DEADBEEF, 5)
        self.assertEqual(header.iv(), 0x11_22_80000000_0000DEADBEEF)
        reverse = Header(ACK_ONLY, 1, 0, 0x22, 0x11, 0x0000DEADBEEF, 5)
        data = Header(DATA, 1, 0, 0x11, 0x22, 0x0000DEADBEEF, 5)
        self.assertEqual(len({header.iv(), reverse.iv(), data.iv()}), 3)


class WireOrder(unittest.TestCase):
    def setUp(self):
        self.cipher, self.h = frame.cipher_of_words(frame.key_slot_words(support.KEY_0))
        flits = [support.flit(0x01, 0x44, fill=index) for index in range(4)]
        self.header = Header(DATA, 1, 0xF, 0x11, 0x22, 9, 8)
        self.payload = frame.payload_of(0xF, flits)
        self.frame = frame.seal(self.header, self.payload, self.cipher, self.h)

    def test_beats(self):
        beats = frame.to_beats(self.frame)
        self.assertEqual(len(beats), frame.BEATS)
        # b0 of the header holds type, phase and mask and goes in lane 0
        self.assertEqual(beats[0] & 0xFF, self.header.pack() >> 120)
        self.assertEqual((beats[0] >> 8) & 0xFF, 0x11)
        self.assertEqual((beats[0] >> 16) & 0xFF, 0x22)
        self.assertEqual((beats[1] >> 48) & 0xFF, 8)
        self.assertEqual(beats[1] >> 56, 0)
        self.assertEqual(frame.from_beats(beats), self.frame)

    def test_tag_is_gcm(self):
        aad = self.frame[:16]
        ciphertext, tag = gcm.encrypt(self.cipher, self.header.iv(), self.payload, aad, self.h)
        self.assertEqual(self.frame[16:], ciphertext + tag)

    def test_counter_blocks(self):
        first = self.cipher((self.header.iv() << 32) | 2)
        block = int.from_bytes(self.payload[:16], "big") ^ first
        self.assertEqual(self.frame[16:32], block.to_bytes(16, "big"))
        last = self.cipher((self.header.iv() << 32) | 17)
        block = int.from_bytes(self.payload[-16:], "big") ^ last
        self.assertEqual(self.frame[-32:-16], block.to_bytes(16, "big"))

    def test_open(self):
        header, payload = frame.open_frame(self.frame, self.cipher, self.h)
        self.assertEqual((header, payload), (self.header, self.payload))

    def test_every_region_authenticated(self):
        for position in (0, 15, 16, 100, 271, 272, 287):
            with self.subTest(byte=position):
                altered = bytearray(self.frame)
                altered[position] ^= 0x80
                with self.assertRaises(gcm.AuthenticationError):
                    frame.open_frame(bytes(altered), self.cipher, self.h)

    def test_nop_slots(self):
        payload = frame.payload_of(0b0011, [support.flit(fill=1), support.flit(fill=2)])
        self.assertEqual(payload[128:], bytes(128))
        self.assertEqual([slot for slot, _ in frame.slot_flits(payload, 0b0011)], [0, 1])
        with self.assertRaises(ValueError):
            frame.payload_of(0b0001, [support.flit(), support.flit()])


class KeySlotWords(unittest.TestCase):
    def test_words(self):
        words = frame.key_slot_words(support.KEY_0)
        self.assertEqual(len(words), 16)
        self.assertEqual(words[0], int.from_bytes(support.KEY_0[:16], "big"))
        self.assertEqual(words[14], 0x24FC79CCBF0979E9371AC23C6D68DE36)
        cipher, h = frame.cipher_of_words(words)
        self.assertEqual(h, cipher(0))

    def test_slot_number(self):
        self.assertEqual(frame.slot_of(5, 1), 11)
        self.assertEqual(frame.slot_of(0, 0), 0)


if __name__ == "__main__":
    unittest.main()
