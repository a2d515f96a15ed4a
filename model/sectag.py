from dataclasses import dataclass

ETHERTYPE_MACSEC = 0x88E5
ETHERTYPE_VLAN = 0x8100
ETHERTYPE_STAG = 0x88A8
ETHERTYPE_MAC_CONTROL = 0x8808
ETHERTYPE_EAPOL = 0x888E
OPCODE_PAUSE = 0x0001

# TCI BITS
TCI_V = 0x80
TCI_ES = 0x40
TCI_SC = 0x20
TCI_SCB = 0x10
TCI_E = 0x08
TCI_C = 0x04
TCI_AN = 0x03

ADDRESS_BYTES = 12
TAG_BYTES = 4
SECTAG_BYTES = 8
SCI_BYTES = 8
ICV_BYTES = 16
SHORT_LIMIT = 48
OFFSET_BYTES = (0, 30, 50, 0)  # code 3 is reserved and acts as code 0


def split_header(frame, stag=False):
    """Return (DA SA, tags in clear, rest of the frame).

    The tags in clear are an S-tag (0x88A8) right after SA when stag is set,
    then one 802.1Q tag (0x8100). A frame cut after the TPID of such a tag and
    before its TCI is complete has no tag in clear at all.
    """
    position = ADDRESS_BYTES
    expected = (ETHERTYPE_STAG, ETHERTYPE_VLAN) if stag else (ETHERTYPE_VLAN,)
    for tpid in expected:
        if len(frame) >= position + 2 and int.from_bytes(frame[position:position + 2], "big") == tpid:
            if len(frame) < position + TAG_BYTES:
                return frame[:ADDRESS_BYTES], b"", frame[ADDRESS_BYTES:]
            position += TAG_BYTES
    return frame[:ADDRESS_BYTES], frame[ADDRESS_BYTES:position], frame[position:]


def eapol_header(frame, stag=False):
    """Length of DA, SA, the tags in clear and EtherType 0x888E at the start
    of frame, or None when the frame is not a key agreement frame. A frame
    that ends inside this header is not one either."""
    position = ADDRESS_BYTES
    expected = (ETHERTYPE_STAG, ETHERTYPE_VLAN) if stag else (ETHERTYPE_VLAN,)
    for tpid in expected:
        if int.from_bytes(frame[position:position + 2], "big") == tpid:
            position += TAG_BYTES
    if len(frame) < position + 2 or int.from_bytes(frame[position:position + 2], "big") != ETHERTYPE_EAPOL:
        return None
    return position + 2


def short_length(secure_length):
    return secure_length if secure_length < SHORT_LIMIT else 0


def egress_tci(an, include_sci):
    return TCI_E | TCI_C | (TCI_SC if include_sci else 0) | (an & TCI_AN)


def build(tci, short, pn, sci=None):
    sectag = ETHERTYPE_MACSEC.to_bytes(2, "big") + bytes([tci, short]) + (pn & 0xFFFFFFFF).to_bytes(4, "big")
    if tci & TCI_SC:
        sectag += sci.to_bytes(SCI_BYTES, "big")
    return sectag


@dataclass
class SecTag:
    tci: int
    short: int
    pn: int
    sci: int | None
    length: int

    @property
    def an(self):
        return self.tci & TCI_AN


def parse(body):
    """Parse a SecTAG at the start of body (EtherType included).

    Returns None when the EtherType is not MACsec, and raises ValueError when
    the body ends inside the SecTAG.
    """
    if len(body) < 2 or int.from_bytes(body[:2], "big") != ETHERTYPE_MACSEC:
        return None
    if len(body) < SECTAG_BYTES:
        raise ValueError("frame ends inside the SecTAG")
    tci = body[2]
    length = SECTAG_BYTES + (SCI_BYTES if tci & TCI_SC else 0)
    if len(body) < length:
        raise ValueError("frame ends inside the SecTAG")
    sci = int.from_bytes(body[8:16], "big") if tci & TCI_SC else None
    return SecTag(tci, body[3], int.from_bytes(body[4:8], "big"), sci, length)


def tci_fault(tci):
    """Name of the first TCI rule that tci breaks, or None."""
    if tci & TCI_V:
        return "V set"
    if not tci & TCI_E or not tci & TCI_C:
        return "E or C clear"
    if tci & TCI_ES and tci & TCI_SC:
        return "ES and SC set"
    if tci & TCI_SC and tci & TCI_SCB:
        return "SC and SCB set"
    return None


def short_length_fault(short, secure_length):
    if short == 0:
        return None if secure_length >= SHORT_LIMIT else "SL zero on short secure data"
    if short >= SHORT_LIMIT or short != secure_length:
        return "SL differs from secure data length"
    return None


def std_iv(sci, pn):
    return sci.to_bytes(8, "big") + pn.to_bytes(4, "big")


def xpn_iv(ssci, pn, salt):
    return (((ssci << 64) | pn) ^ salt).to_bytes(12, "big")


def recover_pn(low_half, lowest):
    """The unique PN in [lowest, lowest + 2**32) whose low half is low_half."""
    candidate = (lowest & ~0xFFFFFFFF) | low_half
    if candidate < lowest:
        candidate += 1 << 32
    return candidate


PAUSE_ADDRESS = bytes.fromhex("0180C2000001")


def is_pause(frame):
    return (
        len(frame) >= 16
        and frame[:6] == PAUSE_ADDRESS
        and int.from_bytes(frame[12:14], "big") == ETHERTYPE_MAC_CONTROL
        and int.from_bytes(frame[14:16], "big") == OPCODE_PAUSE
    )
