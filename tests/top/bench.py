import random
from collections import deque
from dataclasses import dataclass

from model import registers as reg
from model import sectag
from model.framer import Framer
from tests.top import bfm
from tests.top.scenario import Scenario

WORD = 0xFFFFFFFF
ETHERTYPES = (0x0800, 0x86DD, 0x0806, 0x88B5)
PAE_GROUP = bytes.fromhex("0180c2000003")


@dataclass
class Sa:
    key: bytes
    pn: int
    an: int
    ssci: int = 0
    salt: int = 0


class Bench:
    """Scenario builder with two models beside it: a mirror of the framer,
    used only to predict frames that later inputs reuse, and a far end whose
    egress produces the WAN frames sent to the framer's ingress."""

    def __init__(self, name, variant, seed, timeout_us=4000, host=False):
        self.variant = variant
        self.xpn = variant == "XPN"
        self.pn_max = (1 << 64) - 1 if self.xpn else (1 << 32) - 1
        self.rng = random.Random(seed)
        self.s = Scenario(name, variant, seed, timeout_us)
        if host:
            self.s.notes["host_frames"] = True
        self.mirror = Framer(variant)
        self.peer = Framer(variant)
        self.tx_sci = [0x0012_3456_7800_0001 + (n << 24) for n in range(4)]
        self.rx_sci = [0x00AB_CDEF_0100_0001 + (n << 24) for n in range(4)]
        self.mac = [bytes([0x02, 0x00, 0x5E, 0x10, 0x20, 0x30 + n]) for n in range(4)]
        self.host_rx = [deque() for _ in range(4)]      # EAPOL frames each host_receive expects, in order

    # HOST ACCESS, MIRRORED

    def write(self, addr, values, kind="sync"):
        self.s.write(addr, values, kind=kind)
        for index, value in enumerate([values] if isinstance(values, int) else values):
            self.mirror.write(addr + index, value)

    def channel_write(self, channel, offset, values, kind="sync"):
        self.write(reg.channel_register(channel, offset), values, kind)

    def bring_up(self):
        s = self.s
        s.wait_ready(1000)
        s.read(reg.ID)
        self.clocks_present()
        self.write(reg.PHY_RESET_N, 0xFF)
        s.read(reg.PHY_RESET_N, 4)

    def channel(self, n, offset_code=0, sci=True, replay=True, window=0, peer_sci=None, rx_sci=None, stag=False):
        """Configure channel n and the far end that faces it."""
        if rx_sci is not None:
            self.rx_sci[n] = rx_sci
        control = reg.CONTROL_ENABLE | (offset_code << reg.CONTROL_OFFSET_SHIFT) \
            | (reg.CONTROL_SCI if sci else 0) | (reg.CONTROL_REPLAY if replay else 0) \
            | (reg.CONTROL_STAG if stag else 0)
        mac = int.from_bytes(self.mac[n], "big")
        self.channel_write(n, reg.TX_SCI_HI, [self.tx_sci[n] >> 32, self.tx_sci[n] & WORD,
                                               self.rx_sci[n] >> 32, self.rx_sci[n] & WORD, window,
                                               mac >> 32, mac & WORD])
        self.channel_write(n, reg.CH_CONTROL, control)

        peer_control = reg.CONTROL_ENABLE | (offset_code << reg.CONTROL_OFFSET_SHIFT) \
            | (reg.CONTROL_SCI if (sci if peer_sci is None else peer_sci) else 0) \
            | (reg.CONTROL_STAG if stag else 0)
        for offset, value in ((reg.TX_SCI_HI, self.rx_sci[n] >> 32), (reg.TX_SCI_LO, self.rx_sci[n] & WORD),
                              (reg.RX_SCI_HI, self.tx_sci[n] >> 32), (reg.RX_SCI_LO, self.tx_sci[n] & WORD),
                              (reg.CH_CONTROL, peer_control)):
            self.peer.write(reg.channel_register(n, offset), value)

    def clocks_present(self, timeout_us=500):
        """Wait for core ready, PLL lock and every RX clock accepted."""
        self.s.poll(reg.STATUS, 0x3FF, 0x3FF, timeout_us, compare_mask=0x3FF)

    def wait_up(self, channels, timeout_us=200):
        mask = sum(1 << (10 + n) for n in channels)
        self.s.poll(reg.STATUS, mask, mask, timeout_us, compare_mask=0xFFFFFFFF)

    # SECURE ASSOCIATIONS

    def new_sa(self, an, pn=1):
        return Sa(self.rng.randbytes(32 if self.xpn else 16), pn, an,
                  self.rng.getrandbits(32) if self.xpn else 0, self.rng.getrandbits(96) if self.xpn else 0)

    def shadow(self, framer, sa):
        key = sa.key + bytes(32 - len(sa.key))
        for index in range(8):
            framer.write(reg.SH_KEY0 + index, int.from_bytes(key[4 * index:4 * index + 4], "big"))
        framer.write(reg.SH_PN_LO, sa.pn & WORD)
        framer.write(reg.SH_PN_HI, sa.pn >> 32)
        framer.write(reg.SH_SSCI, sa.ssci)
        for index in range(3):
            framer.write(reg.SH_SALT0 + index, (sa.salt >> (64 - 32 * index)) & WORD)
        framer.write(reg.SH_AN, sa.an)

    def install(self, n, direction, slot, sa, kind="sync", peer=True):
        """Install sa in the framer and, with peer, the matching SA at the far end."""
        self.s.install(n, direction, slot, sa, kind=kind)
        command = reg.CMD_INSTALL_TX if direction == "tx" else reg.CMD_INSTALL_RX
        self.shadow(self.mirror, sa)
        self.mirror.write(reg.SA_CMD, reg.sa_command(command, n, slot))
        if peer:
            self.peer_install(n, "rx" if direction == "tx" else "tx", slot, sa)

    def peer_install(self, n, direction, slot, sa):
        command = reg.CMD_INSTALL_TX if direction == "tx" else reg.CMD_INSTALL_RX
        self.shadow(self.peer, sa)
        self.peer.write(reg.SA_CMD, reg.sa_command(command, n, slot))

    def peer_changeover(self, n, slot):
        self.peer.write(reg.SA_CMD, reg.sa_command(reg.CMD_CHANGEOVER, n, slot))

    def command(self, code, n, slot, kind="sync"):
        self.s.sa_command(code, n, slot, kind=kind)
        self.mirror.write(reg.SA_CMD, reg.sa_command(code, n, slot))

    # FRAMES

    def client_frame(self, length, tagged=None, ethertype=None):
        """Client frame of length bytes without FCS. tagged is true for one
        802.1Q tag, or the TPIDs of the tags after SA in their order."""
        if tagged is None:
            tagged = self.rng.random() < 0.5
        if ethertype is None:
            ethertype = self.rng.choice(ETHERTYPES)
        address = bytes([0x02]) + self.rng.randbytes(5) + bytes([0x02]) + self.rng.randbytes(5)
        tpids = (sectag.ETHERTYPE_VLAN,) if tagged is True else tagged or ()
        tag = b"".join(tpid.to_bytes(2, "big") + self.tag_control() for tpid in tpids)
        head = address + tag + ethertype.to_bytes(2, "big")
        return head + self.rng.randbytes(length - len(head))

    def tag_control(self):
        """PCP, DEI and a VID other than 0."""
        return bytes([self.rng.randrange(0x10), self.rng.randrange(1, 256)])

    def short_length(self):
        return self.rng.randrange(60, 125)

    def egress(self, n, length=None, gap=12, tagged=None, badfcs=False, cut=None, data=None, tag=None,
               preamble=7):
        """Client frame into port n. Returns the frame and the mirror's WAN
        output for it (None when the mirror drops it)."""
        if data is None:
            data = self.client_frame(self.short_length() if length is None else length, tagged)
        self.s.frame(n, data, gap=gap, badfcs=badfcs, cut=cut, tag=tag, preamble=preamble)
        if cut is None:
            self.mirror.frame_in(n, data, fcs_good=not badfcs)
        outputs = self.mirror.frames_out(n + 4)
        return data, outputs[0][0] if outputs else None

    def wan_frame(self, n, length=None, tagged=None, plain=None):
        """Far-end egress of a new client frame: (WAN frame, plaintext)."""
        if plain is None:
            plain = self.client_frame(self.short_length() if length is None else length, tagged)
        self.peer.frame_in(n, plain)
        outputs = self.peer.frames_out(n + 4)
        if len(outputs) != 1 or not outputs[0][1]:
            raise RuntimeError(f"far end of channel {n} sent no frame")
        return outputs[0][0], plain

    def ingress(self, n, length=None, gap=12, tagged=None, badfcs=False, data=None, plain=None, cut=None,
                known=True, preamble=7):
        """WAN frame into port n + 4, from the far end unless data is given."""
        if data is None:
            data, plain = self.wan_frame(n, length, tagged)
        tag = {"plain": plain.hex()} if plain is not None and known and not badfcs else None
        self.s.frame(n + 4, data, gap=gap, badfcs=badfcs, cut=cut, tag=tag, preamble=preamble)
        if cut is None:
            self.mirror.frame_in(n + 4, data, fcs_good=not badfcs)
        self.mirror.frames_out(n)
        return data

    # HOST FRAMES

    def eapol_frame(self, length, tagged=(), ethertype=sectag.ETHERTYPE_EAPOL):
        """Key agreement frame of length bytes without FCS, to the PAE group
        address: the tags with the TPIDs of tagged, the EtherType, an EAPOL
        header of version 3 and type MKA, and a body of random bytes."""
        tag = b"".join(tpid.to_bytes(2, "big") + self.tag_control() for tpid in tagged)
        head = PAE_GROUP + bytes([0x02]) + self.rng.randbytes(5) + tag + ethertype.to_bytes(2, "big")
        body = max(0, length - len(head) - 4)
        frame = head + bytes([3, 5]) + body.to_bytes(2, "big") + self.rng.randbytes(body)
        return frame[:length]

    def eapol_in(self, n, data, gap=12, badfcs=False, cut=None, stored=True):
        """An EAPOL frame from the far end into port n + 4. A frame marked
        stored is the one that the next host_receive of the channel expects.
        The frame is tagged host when the channel's setting sends it to the
        host path, as the mirror tells."""
        tag = {"host": True} if self.mirror.host_takes(n, data) else None
        ident = self.s.frame(n + 4, data, gap=gap, badfcs=badfcs, cut=cut, tag=tag)
        if stored:
            self.host_rx[n].append(data)
        return ident

    def host_send(self, n, frame, length=None, **options):
        return bfm.host_send(self.s, n, frame, length, **options)

    def host_receive(self, n, **options):
        """Receive the next stored EAPOL frame of channel n."""
        return bfm.host_receive(self.s, n, len(self.host_rx[n].popleft()), **options)

    def pause_frame(self, quanta, source=None):
        source = source or bytes([0x02, 0x11, 0x22, 0x33, 0x44, 0x55])
        frame = bytes.fromhex("0180c2000001") + source + bytes.fromhex("8808 0001") + quanta.to_bytes(2, "big")
        return frame + bytes(60 - len(frame))
