R = 0xE1 << 120


class AuthenticationError(Exception):
    pass


# GHASH, SP 800-38D SECTIONS 6.3 AND 6.4

def gf_multiply(x, y):
    """Product in GF(2^128) with the bit order of the GCM specification."""
    z = 0
    v = y
    for i in range(127, -1, -1):
        if (x >> i) & 1:
            z ^= v
        if v & 1:
            v = (v >> 1) ^ R
        else:
            v >>= 1
    return z


def blocks_of(data):
    """Split bytes into 128-bit blocks, zero-padding the last one."""
    padded = data + bytes(-len(data) % 16)
    return [int.from_bytes(padded[i:i + 16], "big") for i in range(0, len(padded), 16)]


def ghash(h, aad, ciphertext):
    y = 0
    for block in blocks_of(aad) + blocks_of(ciphertext):
        y = gf_multiply(y ^ block, h)
    length_block = (8 * len(aad) << 64) | (8 * len(ciphertext))
    return gf_multiply(y ^ length_block, h)


# GCTR AND GCM WITH A 96-BIT IV, SP 800-38D SECTIONS 6.5 AND 7

def _counter_block(iv, counter):
    return (iv << 32) | (counter & 0xFFFFFFFF)


def _keystream(encrypt, iv, data):
    out = bytearray()
    for index, block in enumerate(blocks_of(data)):
        mask = encrypt(_counter_block(iv, index + 2))
        out += (block ^ mask).to_bytes(16, "big")
    return bytes(out[:len(data)])


def encrypt(encrypt_block, iv, plaintext, aad=b"", h=None):
    """Return (ciphertext, tag). encrypt_block maps a 128-bit block to its
    cipher output. h defaults to E(K, 0)."""
    if h is None:
        h = encrypt_block(0)
    ciphertext = _keystream(encrypt_block, iv, plaintext)
    tag = ghash(h, aad, ciphertext) ^ encrypt_block(_counter_block(iv, 1))
    return ciphertext, tag.to_bytes(16, "big")


def decrypt(encrypt_block, iv, ciphertext, tag, aad=b"", h=None):
    """Return the plaintext, or raise AuthenticationError."""
    if h is None:
        h = encrypt_block(0)
    expected = ghash(h, aad, ciphertext) ^ encrypt_block(_counter_block(iv, 1))
    if expected.to_bytes(16, "big") != bytes(tag):
        raise AuthenticationError("tag mismatch")
    return _keystream(encrypt_block, iv, ciphertext)
