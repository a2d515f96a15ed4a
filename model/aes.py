def _double(value):
    value <<= 1
    return value ^ 0x11B if value & 0x100 else value


def _multiply(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a = _double(a)
        b >>= 1
    return product


def _build_sbox():
    exponent = []
    logarithm = [0] * 256
    value = 1
    for power in range(255):
        exponent.append(value)
        logarithm[value] = power
        value = _multiply(value, 3)

    sbox = []
    for byte in range(256):
        inverse = exponent[(255 - logarithm[byte]) % 255] if byte else 0
        result = 0x63
        for shift in range(5):
            result ^= ((inverse << shift) | (inverse >> (8 - shift))) & 0xFF
        sbox.append(result)
    return sbox


SBOX = _build_sbox()

# ROUND TABLES
# Each entry is one MixColumns column for a substituted byte, first row in the
# top byte, so a round is four lookups and XORs per column.
_T0 = [(_double(s) << 24) | (s << 16) | (s << 8) | (_double(s) ^ s) for s in SBOX]
_T1 = [((word >> 8) | (word << 24)) & 0xFFFFFFFF for word in _T0]
_T2 = [((word >> 16) | (word << 16)) & 0xFFFFFFFF for word in _T0]
_T3 = [((word >> 24) | (word << 8)) & 0xFFFFFFFF for word in _T0]


def _sub_word(word):
    return (
        (SBOX[word >> 24] << 24)
        | (SBOX[(word >> 16) & 0xFF] << 16)
        | (SBOX[(word >> 8) & 0xFF] << 8)
        | SBOX[word & 0xFF]
    )


def expand_key(key):
    if len(key) not in (16, 24, 32):
        raise ValueError(f"AES key must be 16, 24 or 32 bytes, not {len(key)}")
    key_words = len(key) // 4
    rounds = key_words + 6
    words = [int.from_bytes(key[4 * i:4 * i + 4], "big") for i in range(key_words)]
    constant = 1
    for i in range(key_words, 4 * (rounds + 1)):
        word = words[i - 1]
        if i % key_words == 0:
            word = _sub_word(((word << 8) | (word >> 24)) & 0xFFFFFFFF) ^ (constant << 24)
            constant = _double(constant)
        elif key_words > 6 and i % key_words == 4:
            word = _sub_word(word)
        words.append(words[i - key_words] ^ word)
    return words


class Aes:
    def __init__(self, key):
        key = bytes(key)
        self.key = key
        self.rounds = len(key) // 4 + 6
        self._schedule = expand_key(key)

    def encrypt_int(self, block):
        schedule = self._schedule
        s0 = (block >> 96) ^ schedule[0]
        s1 = ((block >> 64) & 0xFFFFFFFF) ^ schedule[1]
        s2 = ((block >> 32) & 0xFFFFFFFF) ^ schedule[2]
        s3 = (block & 0xFFFFFFFF) ^ schedule[3]

        for base in range(4, 4 * self.rounds, 4):
            t0 = _T0[s0 >> 24] ^ _T1[(s1 >> 16) & 0xFF] ^ _T2[(s2 >> 8) & 0xFF] ^ _T3[s3 & 0xFF] ^ schedule[base]
            t1 = _T0[s1 >> 24] ^ _T1[(s2 >> 16) & 0xFF] ^ _T2[(s3 >> 8) & 0xFF] ^ _T3[s0 & 0xFF] ^ schedule[base + 1]
            t2 = _T0[s2 >> 24] ^ _T1[(s3 >> 16) & 0xFF] ^ _T2[(s0 >> 8) & 0xFF] ^ _T3[s1 & 0xFF] ^ schedule[base + 2]
            t3 = _T0[s3 >> 24] ^ _T1[(s0 >> 16) & 0xFF] ^ _T2[(s1 >> 8) & 0xFF] ^ _T3[s2 & 0xFF] ^ schedule[base + 3]
            s0, s1, s2, s3 = t0, t1, t2, t3

        # FINAL ROUND
        last = 4 * self.rounds
        result = 0
        for column, (a, b, c, d) in enumerate(((s0, s1, s2, s3), (s1, s2, s3, s0), (s2, s3, s0, s1), (s3, s0, s1, s2))):
            word = (
                (SBOX[a >> 24] << 24)
                | (SBOX[(b >> 16) & 0xFF] << 16)
                | (SBOX[(c >> 8) & 0xFF] << 8)
                | SBOX[d & 0xFF]
            ) ^ schedule[last + column]
            result = (result << 32) | word
        return result

    def encrypt_block(self, block):
        if len(block) != 16:
            raise ValueError("AES block must be 16 bytes")
        return self.encrypt_int(int.from_bytes(block, "big")).to_bytes(16, "big")
