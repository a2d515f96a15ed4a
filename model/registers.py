# GLOBAL REGISTERS
ID = 0x0000
STATUS = 0x0001
CONTROL = 0x0002
IRQ_STATUS = 0x0003
IRQ_ENABLE = 0x0004
PHY_RESET_N = 0x0005
PN_WARN_LO = 0x0006
PN_WARN_HI = 0x0007
MDIO0_CMD = 0x0008
MDIO0_STAT = 0x0009
MDIO1_CMD = 0x000A
MDIO1_STAT = 0x000B

ID_VALUE = 0x4B440100

# SA SHADOW AND COMMIT
SA_CMD = 0x0010
SA_CMD_STAT = 0x0011
SH_KEY0 = 0x0020
SH_PN_LO = 0x0028
SH_PN_HI = 0x0029
SH_SSCI = 0x002A
SH_SALT0 = 0x002B
SH_AN = 0x002E

CMD_INSTALL_TX = 1
CMD_INSTALL_RX = 2
CMD_CHANGEOVER = 3
CMD_INVALIDATE_TX = 4
CMD_INVALIDATE_RX = 5

RESULT_DONE = 0
RESULT_SLOT_CURRENT = 1
RESULT_IN_FLIGHT = 2
RESULT_NOT_VALID = 3
RESULT_NOT_READY = 4

# IRQ BIT GROUPS, ONE BIT PER CHANNEL
IRQ_CHANGEOVER = 0
IRQ_PN_WARN = 4
IRQ_DOWN = 8
IRQ_NO_SA = 12
IRQ_HOST_RX = 16
IRQ_MASK = 0xFFFFF

# CHANNEL REGISTERS
CHANNEL_BASE = 0x0100
CHANNEL_STRIDE = 0x40
CH_CONTROL = 0x00
CH_STATUS = 0x01
TX_SCI_HI = 0x02
TX_SCI_LO = 0x03
RX_SCI_HI = 0x04
RX_SCI_LO = 0x05
REPLAY_WINDOW = 0x06
MAC_HI = 0x07
MAC_LO = 0x08
TX_PN0_LO = 0x10
TX_PN1_LO = 0x12
RX_PN0_LO = 0x14
RX_PN1_LO = 0x16
SA_AN = 0x18

CONTROL_ENABLE = 0x01
CONTROL_OFFSET_SHIFT = 1
CONTROL_SCI = 0x08
CONTROL_REPLAY = 0x10
CONTROL_STAG = 0x20
CONTROL_MASK = 0x3F

# HOST FRAMES
HOST_BASE = 0x0200
HOST_STRIDE = 0x10
HOST_TX_CTRL = 0x0
HOST_TX_STAT = 0x1
HOST_RX_STAT = 0x2
HOST_RX_CTRL = 0x3
HOST_COUNTERS = (
    "HostTxFrames",
    "HostTxRefused",
    "HostTxFlushed",
    "HostRxFrames",
    "HostRxErrors",
    "HostRxTooLong",
    "HostRxFull",
)
HOST_COUNTER_BASE = 0x4
HOST_TX_BUF = 0x0800
HOST_TX_BUF_STRIDE = 0x80
HOST_TX_BUF_WORDS = 128
HOST_RX_BUF = 0x1000
HOST_RX_BUF_STRIDE = 0x200
HOST_RX_BUF_WORDS = 500

HOST_LENGTH_MASK = 0x3FF
HOST_TX_BUSY = 0x1
HOST_RESULT_SHIFT = 1
HOST_RX_WAITING = 0x1
HOST_RX_LENGTH_SHIFT = 16

HOST_NONE = 0
HOST_SENT = 1
HOST_REFUSED_TYPE = 2
HOST_REFUSED_LENGTH = 3
HOST_DISCARDED = 4

# STATISTICS
STATS_BASE = 0x0400
STATS_STRIDE = 0x40
CHANNEL_COUNTERS = (
    "OutPktsEncrypted",
    "OutOctetsEncrypted",
    "OutPktsAborted",
    "OutPktsSANotInUse",
    "OutPktsChannelDown",
    "OutPktsPaused",
    "InPktsOK",
    "InOctetsDecrypted",
    "InPktsLate",
    "InPktsNotValid",
    "InPktsNoTag",
    "InPktsBadTag",
    "InPktsNoSA",
    "InPktsNoSCI",
    "InPktsAborted",
    "InPktsOverrun",
)

PORT_BASE = 0x0600
PORT_STRIDE = 0x10
PORT_COUNTERS = (
    "RxFrames",
    "RxFcsErrors",
    "RxRunts",
    "RxTooLong",
    "RxOverflow",
    "RxPause",
    "TxFrames",
    "TxUnderrun",
    "TxPause",
    "RxClockLost",
    "RxFlushed",
    "TxFlushed",
)


def channel_register(channel, offset):
    return CHANNEL_BASE + CHANNEL_STRIDE * channel + offset


def channel_counter(channel, name):
    return STATS_BASE + STATS_STRIDE * channel + 2 * CHANNEL_COUNTERS.index(name)


def port_counter(port, name):
    return PORT_BASE + PORT_STRIDE * port + PORT_COUNTERS.index(name)


def host_register(channel, offset):
    return HOST_BASE + HOST_STRIDE * channel + offset


def host_counter(channel, name):
    return host_register(channel, HOST_COUNTER_BASE + HOST_COUNTERS.index(name))


def host_channel(addr):
    """Channel of a host frame register or buffer word, or None."""
    if HOST_BASE <= addr < HOST_BASE + 4 * HOST_STRIDE:
        return (addr - HOST_BASE) // HOST_STRIDE
    if HOST_TX_BUF <= addr < HOST_TX_BUF + 4 * HOST_TX_BUF_STRIDE:
        return (addr - HOST_TX_BUF) // HOST_TX_BUF_STRIDE
    if HOST_RX_BUF <= addr < HOST_RX_BUF + 4 * HOST_RX_BUF_STRIDE:
        return (addr - HOST_RX_BUF) // HOST_RX_BUF_STRIDE
    return None


def sa_command(command, channel, slot):
    return (command << 28) | (channel << 4) | slot


# Registers whose value depends on timing the untimed model does not have. The
# model returns zero for them, so a testbench must not compare them.
UNPREDICTED = frozenset(
    [MDIO0_STAT, MDIO1_STAT]
    + [channel_counter(c, "OutPktsPaused") + word for c in range(4) for word in (0, 1)]
    + [port_counter(p, "TxPause") for p in range(4)]
)
