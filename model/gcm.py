from model.aes import Aes

_REDUCTION = 0xE1 << 120
_LOW32 = 0xFFFFFFFF


def _times_x(value):
    return (value >> 1) ^ _REDUCTION if value & 1 else value >> 1


def multiply(x, y):
    # Bit-serial product of the GCM specification, kept as the reference for the
    # table multiplier below.
    product = 0
    for bit in range(127, -1, -1):
        if (x >> bit) & 1:
            product ^= y
        y = _times_x(y)
    return product


class HashKey:
    def __init__(self, h):
        self.h = h
        powers = []
        for _ in range(128):
            powers.append(h)
            h = _times_x(h)

        # one row per nibble of the operand, most significant nibble first
        self._rows = []
        for position in range(32):
            row = [0] * 16
            for nibble in range(1, 16):
                lowest = nibble & -nibble
                bit = 3 - (lowest.bit_length() - 1)
                row[nibble] = row[nibble ^ lowest] ^ powers[4 * position + bit]
            self._rows.append(row)
        self._shifts = [(124 - 4 * position, row) for position, row in enumerate(self._rows)]

    def multiply(self, x):
        product = 0
        for shift, row in self._shifts:
            product ^= row[(x >> shift) & 15]
        return product


def _blocks(data):
    for start in range(0, len(data), 16):
        chunk = data[start:start + 16]
        yield int.from_bytes(chunk, "big") << (8 * (16 - len(chunk)))


class Gcm:
    def __init__(self, key):
        self.aes = Aes(key)
        self.hash_key = HashKey(self.aes.encrypt_int(0))

    @property
    def h(self):
        return self.hash_key.h

    def ghash(self, aad, ciphertext):
        multiply_h = self.hash_key.multiply
        accumulator = 0
        for block in _blocks(aad):
            accumulator = multiply_h(accumulator ^ block)
        for block in _blocks(ciphertext):
            accumulator = multiply_h(accumulator ^ block)
        length_block = ((8 * len(aad)) << 64) | (8 * len(ciphertext))
        return multiply_h(accumulator ^ length_block)

    def gctr(self, counter_block, data):
        prefix = counter_block & ~_LOW32
        counter = counter_block & _LOW32
        encrypt = self.aes.encrypt_int
        output = bytearray()
        for start in range(0, len(data), 16):
            chunk = data[start:start + 16]
            keystream = encrypt(prefix | counter) >> (8 * (16 - len(chunk)))
            output += (int.from_bytes(chunk, "big") ^ keystream).to_bytes(len(chunk), "big")
            counter = (counter + 1) & _LOW32
        return bytes(output)

    @staticmethod
    def _j0(iv):
        if len(iv) != 12:
            raise ValueError("only 96-bit IVs are supported")
        return (int.from_bytes(iv, "big") << 32) | 1

    def _tag(self, j0, aad, ciphertext):
        return (self.aes.encrypt_int(j0) ^ self.ghash(aad, ciphertext)).to_bytes(16, "big")

    def encrypt(self, iv, plaintext, aad):
        j0 = self._j0(bytes(iv))
        ciphertext = self.gctr((j0 & ~_LOW32) | ((j0 + 1) & _LOW32), bytes(plaintext))
        return ciphertext, self._tag(j0, bytes(aad), ciphertext)

    def decrypt(self, iv, ciphertext, aad):
        # Returns the plaintext and the tag the receiver expects; the caller
        # compares it with the received one.
        j0 = self._j0(bytes(iv))
        ciphertext = bytes(ciphertext)
        plaintext = self.gctr((j0 & ~_LOW32) | ((j0 + 1) & _LOW32), ciphertext)
        return plaintext, self._tag(j0, bytes(aad), ciphertext)


def encrypt(key, iv, plaintext, aad):
    return Gcm(key).encrypt(iv, plaintext, aad)


def decrypt(key, iv, ciphertext, aad):
    return Gcm(key).decrypt(iv, ciphertext, aad)
