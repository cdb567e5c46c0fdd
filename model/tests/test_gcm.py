import unittest

import support  # noqa: F401
from lse_model import aes, gcm

# McGrew and Viega, The Galois/Counter Mode of Operation, Appendix B,
# test cases 13 to 16 (AES-256, 96-bit IV)
KEY_15 = bytes.fromhex("feffe9928665731c6d6a8f9467308308feffe9928665731c6d6a8f9467308308")
IV_15 = 0xCAFEBABEFACEDBADDECAF888
PLAIN_15 = bytes.fromhex(
    "d9313225f88406e5a55909c5aff5269a86a7a9531534f7da2e4c303d8a318a72"
    "1c3c0c95956809532fcf0e2449a6b525b16aedf5aa0de657ba637b391aafd255")
CIPHER_15 = bytes.fromhex(
    "522dc1f099567d07f47f37a32a84427d643a8cdcbfe5c0c97598a2bd2555d1aa"
    "8cb08e48590dbb3da7b08b1056828838c5f61e6393ba7a0abcc9f662898015ad")
AAD_16 = bytes.fromhex("feedfacedeadbeeffeedfacedeadbeefabaddad2")

CASES = {
    13: (bytes(32), 0, b"", b"", b"", "530f8afbc74536b9a963b4f1c4cb738b"),
    14: (bytes(32), 0, bytes(16), b"", bytes.fromhex("cea7403d4d606b6e074ec5d3baf39d18"),
         "d0d1c8a799996bf0265b98b5d48ab919"),
    15: (KEY_15, IV_15, PLAIN_15, b"", CIPHER_15, "b094dac5d93471bdec1a502270e3cc6c"),
    16: (KEY_15, IV_15, PLAIN_15[:60], AAD_16, CIPHER_15[:60], "76fc6ece0f4e1768cddf8853bb2d551b"),
}


def cipher(key):
    round_keys = aes.expand_key(key)
    return lambda block: aes.encrypt_block(round_keys, block)


class GcmTestCases(unittest.TestCase):
    def test_hash_subkeys(self):
        self.assertEqual(cipher(bytes(32))(0), 0xDC95C078A2408989AD48A21492842087)
        self.assertEqual(cipher(KEY_15)(0), 0xACBEF20579B4B8EBCE889BAC8732DAD7)

    def test_encrypt(self):
        for number, (key, iv, plaintext, aad, ciphertext, tag) in CASES.items():
            with self.subTest(case=number):
                result = gcm.encrypt(cipher(key), iv, plaintext, aad)
                self.assertEqual(result, (ciphertext, bytes.fromhex(tag)))

    def test_decrypt(self):
        for number, (key, iv, plaintext, aad, ciphertext, tag) in CASES.items():
            with self.subTest(case=number):
                result = gcm.decrypt(cipher(key), iv, ciphertext, bytes.fromhex(tag), aad)
                self.assertEqual(result, plaintext)

    def test_tampering_fails(self):
        key, iv, _, aad, ciphertext, tag = CASES[16]
        altered = bytearray(ciphertext)
        altered[7] ^= 0x01
        with self.assertRaises(gcm.AuthenticationError):
            gcm.decrypt(cipher(key), iv, bytes(altered), bytes.fromhex(tag), aad)
        with self.assertRaises(gcm.AuthenticationError):
            gcm.decrypt(cipher(key), iv, ciphertext, bytes.fromhex(tag), aad[:-1] + b"\x00")

    def test_multiply_identity(self):
        one = 1 << 127
        value = 0x0123456789ABCDEF0F1E2D3C4B5A6978
        self.assertEqual(gcm.gf_multiply(value, one), value)
        self.assertEqual(gcm.gf_multiply(one, value), value)


if __name__ == "__main__":
    unittest.main()
