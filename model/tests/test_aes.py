import unittest

import support  # noqa: F401
from lse_model import aes


class FipsAppendixC3(unittest.TestCase):
    # FIPS-197, Appendix C.3, AES-256 (Nk=8, Nr=14)
    KEY = bytes(range(32))
    PLAINTEXT = 0x00112233445566778899AABBCCDDEEFF
    CIPHERTEXT = 0x8EA2B7CA516745BFEAFC49904B496089
    LAST_ROUND_KEY = 0x24FC79CCBF0979E9371AC23C6D68DE36

    def test_encrypt(self):
        round_keys = aes.expand_key(self.KEY)
        self.assertEqual(aes.encrypt_block(round_keys, self.PLAINTEXT), self.CIPHERTEXT)

    def test_key_schedule(self):
        round_keys = aes.expand_key(self.KEY)
        self.assertEqual(len(round_keys), 15)
        self.assertEqual(round_keys[0], int.from_bytes(self.KEY[:16], "big"))
        self.assertEqual(round_keys[1], int.from_bytes(self.KEY[16:], "big"))
        self.assertEqual(round_keys[14], self.LAST_ROUND_KEY)

    def test_sbox_corners(self):
        self.assertEqual(aes.SBOX[0x00], 0x63)
        self.assertEqual(aes.SBOX[0x53], 0xED)
        self.assertEqual(sorted(aes.SBOX), list(range(256)))


if __name__ == "__main__":
    unittest.main()
