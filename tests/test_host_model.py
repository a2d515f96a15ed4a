import random

import pytest

from model import registers as reg
from model.framer import Framer
from tests.test_model import Sa, configure, control_word, install, make_frame, read_counter, reference_egress

VARIANTS = ["STD", "XPN"]
PAE_GROUP = bytes.fromhex("0180c2000003")
S_TAG, C_TAG = 0x88A8, 0x8100


def eapol(generator, length, tpids=(), ethertype=0x888E):
    """Key agreement frame of length bytes without FCS: DA, SA, tags, the
    EtherType and an MKA body."""
    tags = b"".join(tpid.to_bytes(2, "big") + generator.randbytes(2) for tpid in tpids)
    head = PAE_GROUP + bytes([0x02]) + generator.randbytes(5) + tags + ethertype.to_bytes(2, "big")
    body = bytes([3, 5]) + max(0, length - len(head) - 4).to_bytes(2, "big")
    return (head + body + generator.randbytes(max(0, length - len(head) - 4)))[:length]


def load(framer, channel, frame):
    for index in range(0, len(frame), 4):
        word = frame[index:index + 4].ljust(4, b"\0")
        framer.write(reg.HOST_TX_BUF + reg.HOST_TX_BUF_STRIDE * channel + index // 4, int.from_bytes(word, "big"))


def send(framer, channel, frame, length=None):
    load(framer, channel, frame)
    framer.write(reg.host_register(channel, reg.HOST_TX_CTRL), len(frame) if length is None else length)
    return (framer.read(reg.host_register(channel, reg.HOST_TX_STAT)) >> 1) & 7


def host_counts(framer, channel):
    return {name: framer.read(reg.host_counter(channel, name)) for name in reg.HOST_COUNTERS}


def receive(framer, channel):
    """The host's receive sequence: length, then the words that cover it."""
    status = framer.read(reg.host_register(channel, reg.HOST_RX_STAT))
    if not status & 1:
        return None
    length = status >> 16
    words = [framer.read(reg.HOST_RX_BUF + reg.HOST_RX_BUF_STRIDE * channel + i) for i in range((length + 3) // 4)]
    framer.write(reg.host_register(channel, reg.HOST_RX_CTRL), 1)
    return b"".join(word.to_bytes(4, "big") for word in words)[:length]


def only(framer, channel, **counts):
    expected = dict.fromkeys(reg.HOST_COUNTERS, 0)
    expected.update(counts)
    assert host_counts(framer, channel) == expected


@pytest.fixture
def generator():
    return random.Random(41)


# HOST TO WAN

@pytest.mark.parametrize("stag", [False, True])
@pytest.mark.parametrize("tpids", [(), (C_TAG,), (S_TAG,), (S_TAG, C_TAG)])
@pytest.mark.parametrize("length", [14, 40, 60, 61, 170, 512])
def test_host_frame_sent_in_clear(generator, length, tpids, stag):
    framer = Framer("STD")
    framer.write(reg.channel_register(2, reg.CH_CONTROL), control_word(stag=stag))
    frame = eapol(generator, max(length, 14 + 4 * len(tpids)), tpids)
    allowed = (C_TAG,) in [tpids] or tpids == () or stag and tpids in ((S_TAG,), (S_TAG, C_TAG))
    result = send(framer, 2, frame)
    out = framer.host_frames_out(2)
    if not allowed:
        # An S-tag on a channel without the bit is read as the EtherType.
        assert result == reg.HOST_REFUSED_TYPE and out == []
        only(framer, 2, HostTxRefused=1)
        return
    assert result == reg.HOST_SENT
    assert out == [(frame + bytes(max(0, 60 - len(frame))), 1)]
    assert framer.frames_out(6) == []
    only(framer, 2, HostTxFrames=1)
    # The WAN port's TxFrames and TxFlushed count egress frames alone.
    assert framer.port_counter(6, "TxFrames") == 0


def test_host_frame_takes_only_its_length(generator):
    # Bytes of an earlier, longer frame stay in the buffer and are not sent.
    framer = Framer("XPN")
    send(framer, 0, eapol(generator, 300))
    framer.host_frames_out(0)
    short = eapol(generator, 100)
    load(framer, 0, short)
    framer.write(reg.host_register(0, reg.HOST_TX_CTRL), 0x400 | 80)
    assert framer.host_frames_out(0) == [(short[:80], 2)]


@pytest.mark.parametrize("length, tpids, stag, result", [
    (13, (), False, reg.HOST_REFUSED_LENGTH),
    (0, (), False, reg.HOST_REFUSED_LENGTH),
    (513, (), False, reg.HOST_REFUSED_LENGTH),
    (1023, (), False, reg.HOST_REFUSED_LENGTH),
    (17, (C_TAG,), False, reg.HOST_REFUSED_LENGTH),
    (21, (S_TAG, C_TAG), True, reg.HOST_REFUSED_LENGTH),
    (14, (S_TAG,), True, reg.HOST_REFUSED_LENGTH),
    (18, (S_TAG,), False, reg.HOST_REFUSED_TYPE),
    (64, (C_TAG, S_TAG), True, reg.HOST_REFUSED_TYPE),
    (64, (S_TAG, S_TAG), True, reg.HOST_REFUSED_TYPE),
    (64, (0x9100,), True, reg.HOST_REFUSED_TYPE),
])
def test_host_commit_refused(generator, length, tpids, stag, result):
    framer = Framer("STD")
    framer.write(reg.channel_register(1, reg.CH_CONTROL), control_word(stag=stag))
    frame = eapol(generator, max(length, 18 + 4 * len(tpids)), tpids)
    load(framer, 1, frame)
    framer.write(reg.host_register(1, reg.HOST_TX_CTRL), length)
    assert (framer.read(reg.host_register(1, reg.HOST_TX_STAT)) >> 1) & 7 == result
    assert framer.host_frames_out(1) == [] and framer.frames_out(5) == []
    only(framer, 1, HostTxRefused=1)
    assert framer.port_counter(5, "TxFrames") == 0


@pytest.mark.parametrize("ethertype", [0x0800, 0x88E5, 0x888F, 0x8808])
def test_host_commit_other_ethertype(generator, ethertype):
    framer = Framer("STD")
    assert send(framer, 3, eapol(generator, 100, ethertype=ethertype)) == reg.HOST_REFUSED_TYPE
    assert framer.host_frames_out(3) == []
    only(framer, 3, HostTxRefused=1)


def test_host_frame_needs_no_sa(generator):
    # Before any SA, with the channel disabled and with its WAN clock lost.
    framer = Framer("STD")
    assert send(framer, 0, eapol(generator, 64)) == reg.HOST_SENT
    framer.port_clock(4, False)
    assert send(framer, 0, eapol(generator, 64)) == reg.HOST_SENT
    framer.tx_service(0, False)
    assert send(framer, 0, eapol(generator, 64)) == reg.HOST_SENT
    assert [commit for _, commit in framer.host_frames_out(0)] == [1, 2, 3]
    only(framer, 0, HostTxFrames=3)


def test_host_frame_flushed_by_tx_reset(generator):
    framer = Framer("STD")
    send(framer, 1, eapol(generator, 64))
    send(framer, 1, eapol(generator, 64))
    framer.host_tx_flushed(1, commit=2)
    assert (framer.read(reg.host_register(1, reg.HOST_TX_STAT)) >> 1) & 7 == reg.HOST_DISCARDED
    only(framer, 1, HostTxFrames=1, HostTxFlushed=1)
    assert framer.port_counter(5, "TxFrames") == 0 and framer.port_counter(5, "TxFlushed") == 0
    # A later commit keeps its own result.
    send(framer, 1, eapol(generator, 64))
    framer.host_tx_flushed(1, commit=2)
    assert (framer.read(reg.host_register(1, reg.HOST_TX_STAT)) >> 1) & 7 == reg.HOST_SENT


def test_host_registers_read_back(generator):
    framer = Framer("STD")
    send(framer, 0, eapol(generator, 64))
    assert framer.read(reg.host_register(0, reg.HOST_TX_STAT)) == reg.HOST_SENT << 1
    for addr in (reg.host_register(0, reg.HOST_TX_CTRL), reg.host_register(0, reg.HOST_RX_CTRL),
                 reg.host_register(0, 0xB), reg.HOST_TX_BUF, reg.HOST_RX_BUF + 500):
        assert framer.read(addr) == 0


# WAN TO HOST

@pytest.mark.parametrize("variant", VARIANTS)
@pytest.mark.parametrize("stag", [False, True])
@pytest.mark.parametrize("tpids", [(), (C_TAG,), (S_TAG,), (S_TAG, C_TAG), (C_TAG, S_TAG), (S_TAG, S_TAG)])
def test_wan_eapol_to_host(generator, variant, stag, tpids):
    framer = Framer(variant)
    framer.write(reg.channel_register(3, reg.CH_CONTROL), control_word(stag=stag))
    frame = eapol(generator, 150, tpids)
    record = framer.frame_in(7, frame)
    taken = tpids in ((), (C_TAG,)) or stag and tpids in ((S_TAG,), (S_TAG, C_TAG))
    assert framer.port_counter(7, "RxFrames") == 1
    if not taken:
        # Any other sequence goes to the lane, which finds no SecTAG.
        assert record["result"] == "InPktsNoTag" and read_counter(framer, 3, "InPktsNoTag") == 1
        only(framer, 3)
        return
    assert record["result"] == "HostRxFrames"
    assert read_counter(framer, 3, "InPktsNoTag") == 0
    assert framer.read(reg.IRQ_STATUS) == 1 << (16 + 3)
    assert receive(framer, 3) == frame
    assert framer.read(reg.IRQ_STATUS) == 0
    only(framer, 3, HostRxFrames=1)
    assert framer.frames_out(3) == []


def test_waiting_frame_interrupt_is_a_level(generator):
    framer = Framer("STD")
    framer.frame_in(5, eapol(generator, 64))
    assert not framer.irq
    framer.write(reg.IRQ_ENABLE, 0xFFFFFFFF)
    assert framer.read(reg.IRQ_ENABLE) == 0xFFFFF and framer.irq
    framer.write(reg.IRQ_STATUS, 0xFFFFF)
    assert framer.read(reg.IRQ_STATUS) == 1 << 17 and framer.irq
    framer.write(reg.host_register(1, reg.HOST_RX_CTRL), 2)
    assert framer.irq
    framer.write(reg.host_register(1, reg.HOST_RX_CTRL), 1)
    assert not framer.irq and framer.read(reg.host_register(1, reg.HOST_RX_STAT)) == 0
    # A release with no frame waiting is ignored.
    framer.write(reg.host_register(1, reg.HOST_RX_CTRL), 1)
    only(framer, 1, HostRxFrames=1)


def test_host_rx_drops_in_order(generator):
    framer = Framer("STD")
    first = eapol(generator, 100)
    framer.frame_in(4, first)
    framer.frame_in(4, eapol(generator, 80), fcs_good=False)        # full beats a bad FCS
    framer.frame_in(4, eapol(generator, 1997))                      # full beats too long
    only(framer, 0, HostRxFrames=1, HostRxFull=2)
    assert receive(framer, 0) == first
    framer.frame_in(4, eapol(generator, 80), fcs_good=False)
    framer.frame_in(4, eapol(generator, 1997))                      # 2,001 bytes with FCS, good END
    framer.frame_in(4, eapol(generator, 2028))                      # 2,032 bytes with FCS
    framer.frame_in(4, eapol(generator, 2040))                      # beyond the WAN maximum
    largest = eapol(generator, 1996)
    framer.frame_in(4, largest)
    only(framer, 0, HostRxFrames=2, HostRxFull=2, HostRxErrors=2, HostRxTooLong=2)
    counts = {name: framer.port_counter(4, name) for name in ("RxFrames", "RxFcsErrors", "RxTooLong")}
    assert counts == {"RxFrames": 5, "RxFcsErrors": 2, "RxTooLong": 1}
    assert framer.read(reg.host_register(0, reg.HOST_RX_STAT)) == 1 | 1996 << 16
    assert receive(framer, 0) == largest
    for name in ("InPktsAborted", "InPktsNoTag", "InPktsOK"):
        assert read_counter(framer, 0, name) == 0


def test_host_rx_buffer_bytes_of_the_frame(generator):
    framer = Framer("STD")
    framer.frame_in(6, eapol(generator, 400))
    receive(framer, 2)
    frame = eapol(generator, 101)
    framer.frame_in(6, frame)
    base = reg.HOST_RX_BUF + 2 * reg.HOST_RX_BUF_STRIDE
    assert framer.host_rx_bytes(base) == 0xFFFFFFFF
    assert framer.host_rx_bytes(base + 25) == 0xFF000000
    assert framer.host_rx_bytes(base + 26) == 0
    assert framer.read(base + 25) >> 24 == frame[100]
    receive(framer, 2)
    assert framer.host_rx_bytes(base) == 0


def test_protected_frames_with_eapol_inside(generator):
    # A WAN frame with a SecTAG is protected whatever it carries, and so is a
    # client frame with EtherType 0x888E.
    framer = Framer("STD")
    configure(framer, 0, 0x0102030405060708, 0x1112131415161718)
    sa = Sa(generator.randbytes(16), 1, 2)
    assert install(framer, reg.CMD_INSTALL_TX, 0, 0, sa) == reg.RESULT_DONE
    client = eapol(generator, 120)
    framer.frame_in(0, client)
    assert framer.host_frames_out(0) == []
    (wan, good), = framer.frames_out(4)
    assert wan == reference_egress("STD", client, sa, 1, 0x0102030405060708, True, 0)

    peer = Framer("STD")
    configure(peer, 0, 0x1112131415161718, 0x0102030405060708)
    install(peer, reg.CMD_INSTALL_TX, 0, 0, sa)
    install(framer, reg.CMD_INSTALL_RX, 0, 0, sa)
    peer.frame_in(0, client)
    (protected, _), = peer.frames_out(4)
    record = framer.frame_in(4, protected)
    assert record["result"] == "InPktsOK" and framer.frames_out(0) == [(client, True)]
    only(framer, 0)


def test_core_reset_empties_the_path(generator):
    framer = Framer("STD")
    send(framer, 0, eapol(generator, 64))
    framer.frame_in(4, eapol(generator, 64))
    framer.soft_reset()
    for channel in range(4):
        only(framer, channel)
    assert framer.read(reg.host_register(0, reg.HOST_RX_STAT)) == 0
    assert framer.read(reg.host_register(0, reg.HOST_TX_STAT)) == 0
    # The emptied TX buffer holds EtherType 0, so a bare commit is refused.
    framer.write(reg.host_register(0, reg.HOST_TX_CTRL), 64)
    assert (framer.read(reg.host_register(0, reg.HOST_TX_STAT)) >> 1) & 7 == reg.HOST_REFUSED_TYPE


def test_eapol_cut_by_clock_loss(generator):
    framer = Framer("STD")
    framer.frame_cut(5, eapol(generator, 300)[:200], begun=True)
    only(framer, 1, HostRxErrors=1)
    assert read_counter(framer, 1, "InPktsAborted") == 0
    framer.port_clock(5, True)
    framer.frame_cut(5, eapol(generator, 300)[:200], begun=False)
    only(framer, 1, HostRxErrors=1)
    framer.port_clock(5, True)
    # Cut before its EtherType, the frame is the lane's.
    framer.frame_cut(5, eapol(generator, 300)[:10], begun=True)
    assert read_counter(framer, 1, "InPktsAborted") == 1
    framer.port_clock(5, True)
    framer.frame_flushed(5, eapol(generator, 300))
    only(framer, 1, HostRxErrors=1)
    assert framer.port_counter(5, "RxClockLost") == 3 and framer.port_counter(5, "RxFlushed") == 1


def test_eapol_and_protected_traffic_interleaved(generator):
    # The host path takes its frames out of the WAN stream and the lane
    # classifies the rest exactly as before.
    framer = Framer("XPN")
    configure(framer, 1, 0x0102030405060708, 0x1112131415161718)
    sa = Sa(generator.randbytes(32), 1, 1, generator.getrandbits(32), generator.getrandbits(96))
    install(framer, reg.CMD_INSTALL_RX, 1, 0, sa)
    peer = Framer("XPN")
    configure(peer, 1, 0x1112131415161718, 0x0102030405060708)
    install(peer, reg.CMD_INSTALL_TX, 1, 0, sa)
    released = []
    for index in range(6):
        plain = make_frame(generator, 100 + index)
        peer.frame_in(1, plain)
        (wan, _), = peer.frames_out(5)
        framer.frame_in(5, wan)
        released.append(plain)
        if index % 2:
            framer.frame_in(5, eapol(generator, 64))
    assert [frame for frame, _ in framer.frames_out(1)] == released
    assert read_counter(framer, 1, "InPktsOK") == 6
    only(framer, 1, HostRxFrames=1, HostRxFull=2)
    assert framer.port_counter(5, "RxFrames") == 9
