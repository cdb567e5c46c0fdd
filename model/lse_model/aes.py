ROUNDS = 14


# S-BOX

def _gf_mul(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a <<= 1
        if a & 0x100:
            a ^= 0x11B
        b >>= 1
    return product


def _build_sbox():
    inverse = [0] * 256
    for a in range(1, 256):
        for b in range(1, 256):
            if _gf_mul(a, b) == 1:
                inverse[a] = b
                break
    table = []
    for a in range(256):
        x = inverse[a]
        y = x
        for shift in range(1, 5):
            y ^= ((x << shift) | (x >> (8 - shift))) & 0xFF
        table.append(y ^ 0x63)
    return table


SBOX = _build_sbox()


# KEY EXPANSION, FIPS-197 SECTION 5.2

def _sub_word(word):
    return (SBOX[word >> 24] << 24) | (SBOX[(word >> 16) & 0xFF] << 16) \
        | (SBOX[(word >> 8) & 0xFF] << 8) | SBOX[word & 0xFF]


def _rot_word(word):
    return ((word << 8) | (word >> 24)) & 0xFFFFFFFF


def expand_key(key):
    """Return the 15 round keys of a 32-byte key."""
    if len(key) != 32:
        raise ValueError("AES-256 needs a 32-byte key")
    words = [int.from_bytes(key[4 * i:4 * i + 4], "big") for i in range(8)]
    rcon = 1
    for i in range(8, 4 * (ROUNDS + 1)):
        temp = words[i - 1]
        if i % 8 == 0:
            temp = _sub_word(_rot_word(temp)) ^ (rcon << 24)
            rcon = _gf_mul(rcon, 2)
        elif i % 8 == 4:
            temp = _sub_word(temp)
        words.append(words[i - 8] ^ temp)
    round_keys = []
    for r in range(ROUNDS + 1):
        value = 0
        for word in words[4 * r:4 * r + 4]:
            value = (value << 32) | word
        round_keys.append(value)
    return round_keys


# CIPHER, FIPS-197 SECTION 5.1

def _to_state(block):
    return list(block.to_bytes(16, "big"))


def _from_state(state):
    return int.from_bytes(bytes(state), "big")


def _shift_rows(state):
    # byte index is 4 * column + row
    return [state[4 * ((column + row) % 4) + row] for column in range(4) for row in range(4)]


def _mix_columns(state):
    mixed = []
    for column in range(4):
        a = state[4 * column:4 * column + 4]
        for row in range(4):
            mixed.append(_gf_mul(a[row], 2) ^ _gf_mul(a[(row + 1) % 4], 3)
                         ^ a[(row + 2) % 4] ^ a[(row + 3) % 4])
    return mixed


def encrypt_block(round_keys, block):
    """Encrypt one block. Blocks and round keys are integers with the first
    byte in bits 127:120."""
    state = _to_state(block ^ round_keys[0])
    for r in range(1, ROUNDS + 1):
        state = [SBOX[b] for b in state]
        state = _shift_rows(state)
        if r != ROUNDS:
            state = _mix_columns(state)
        state = _to_state(_from_state(state) ^ round_keys[r])
    return _from_state(state)
