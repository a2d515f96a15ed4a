"""GHASH reference in the block order of the GCM definition."""

R = 0xE1 << 120
MASK = (1 << 128) - 1


def gf_mult(x, y):
    """Product of two field elements, as in NIST SP 800-38D, section 6.3."""
    z = 0
    v = y
    for i in range(128):
        if (x >> (127 - i)) & 1:
            z ^= v
        v = (v >> 1) ^ R if v & 1 else v >> 1
    return z


def blocks(data):
    padded = data + bytes(-len(data) % 16)
    return [int.from_bytes(padded[i:i + 16], "big") for i in range(0, len(padded), 16)]


def ghash(h, a, c):
    """GHASH over A, C and the length block."""
    s = 0
    length = ((len(a) * 8) << 64) | (len(c) * 8)
    for x in blocks(a) + blocks(c) + [length]:
        s = gf_mult(s ^ x, h)
    return s
