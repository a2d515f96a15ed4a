from model import registers as reg
from model import sectag
from model.gcm import Gcm

CLIENT_MAX_BYTES = 2000  # with FCS
WAN_MAX_BYTES = 2032
MIN_FRAME_BYTES = 64
FCS_BYTES = 4
PAD_BYTES = 60
PUBLISH_BYTES = 32       # WAN TX FIFO publishes a frame after 16 words
HOLD_LIMIT_WORDS = 3016  # a frame starts only below this hold buffer fill
HOST_TX_MIN_BYTES = 14   # host frame lengths, without FCS
HOST_TX_MAX_BYTES = 512
HOST_RX_MAX_BYTES = 2000  # with FCS
PORTS = 8
CHANNELS = 4
WORD = 0xFFFFFFFF


class SecureAssociation:
    def __init__(self):
        self.valid = False
        self.gcm = None
        self.next_pn = 0  # one bit wider than the PN, so exhaustion is visible
        self.ssci = 0
        self.salt = 0
        self.an = 0


class HostPath:
    """The host frame buffers of one channel and their counters."""

    def __init__(self):
        self.tx_buffer = bytearray(4 * reg.HOST_TX_BUF_WORDS)
        self.tx_result = reg.HOST_NONE
        self.commits = 0
        self.rx_buffer = bytearray(4 * reg.HOST_RX_BUF_WORDS)
        self.rx_waiting = False
        self.rx_length = 0
        self.counters = dict.fromkeys(reg.HOST_COUNTERS, 0)


class Channel:
    def __init__(self):
        self.control = 0
        self.tx_sci = 0
        self.rx_sci = 0
        self.replay_window = 0
        self.mac_hi = 0
        self.mac_lo = 0
        self.tx = [SecureAssociation(), SecureAssociation()]
        self.rx = [SecureAssociation(), SecureAssociation()]
        self.tx_current = 0
        self.up = False
        self.stats = dict.fromkeys(reg.CHANNEL_COUNTERS, 0)
        self.host = HostPath()

    @property
    def offset(self):
        return sectag.OFFSET_BYTES[(self.control >> reg.CONTROL_OFFSET_SHIFT) & 3]


class Framer:
    def __init__(self, variant):
        if variant not in ("STD", "XPN"):
            raise ValueError(f"variant must be 'STD' or 'XPN', not {variant!r}")
        self.variant = variant
        self.xpn = variant == "XPN"
        self.pn_max = (1 << 64) - 1 if self.xpn else (1 << 32) - 1
        self.key_bytes = 32 if self.xpn else 16
        self.trace = []
        self._clock = [True] * PORTS
        self._output = [[] for _ in range(PORTS)]
        self._host_output = [[] for _ in range(CHANNELS)]
        self._held = [False] * CHANNELS
        self._core_reset()

    # RESET

    def _core_reset(self):
        self.channels = [Channel() for _ in range(CHANNELS)]
        self.ports = [dict.fromkeys(reg.PORT_COUNTERS, 0) for _ in range(PORTS)]
        self._irq_status = 0
        self._irq_enable = 0
        self._phy_reset_n = 0
        self._pn_warn_lo = 0xC0000000
        self._pn_warn_hi = 0xFFFFFFFF
        self._shadow_key = [0] * 8
        self._shadow_pn_lo = 0
        self._shadow_pn_hi = 0
        self._shadow_ssci = 0
        self._shadow_salt = [0] * 3
        self._shadow_an = 0
        self._sa_result = reg.RESULT_DONE
        self._latch = 0
        self._latch_address = reg.STATS_BASE
        self._tx_service = [True] * CHANNELS
        self._hold_words = [0] * CHANNELS
        self._update_up()

    def soft_reset(self):
        self._core_reset()
        self.trace.append({"event": "soft_reset"})

    # PORT CLOCKS AND CHANNEL STATE

    def port_clock(self, port, present):
        self._check_port(port)
        self._clock[port] = bool(present)
        self._update_up()
        self.trace.append({"event": "port_clock", "port": port, "present": bool(present)})

    def _update_up(self):
        # A channel is up while its WAN RX clock is present. The enable bit is
        # separate, so clearing it raises no channel-down interrupt.
        for index, channel in enumerate(self.channels):
            up = self._clock[index + 4]
            if channel.up and not up:
                self._irq_status |= 1 << (reg.IRQ_DOWN + index)
            channel.up = up

    @property
    def irq_status(self):
        waiting = sum(int(channel.host.rx_waiting) << index for index, channel in enumerate(self.channels))
        return self._irq_status | (waiting << reg.IRQ_HOST_RX)

    @property
    def irq(self):
        return bool(self.irq_status & self._irq_enable)

    @property
    def pn_warn(self):
        return (self._pn_warn_hi << 32) | self._pn_warn_lo if self.xpn else self._pn_warn_lo

    # HOST REGISTERS

    def write(self, addr, value):
        addr &= 0xFFFF
        value &= WORD
        if addr < 0x0010:
            self._write_global(addr, value)
        elif addr < 0x0100:
            self._write_shadow(addr, value)
        elif addr < reg.CHANNEL_BASE + CHANNELS * reg.CHANNEL_STRIDE:
            channel, offset = divmod(addr - reg.CHANNEL_BASE, reg.CHANNEL_STRIDE)
            self._write_channel(self.channels[channel], offset, value)
        elif reg.host_channel(addr) is not None:
            self._write_host(addr, value)

    def read(self, addr):
        addr &= 0xFFFF
        if addr < 0x0010:
            return self._read_global(addr)
        if addr == reg.SA_CMD_STAT:
            return self._sa_result
        if reg.CHANNEL_BASE <= addr < reg.CHANNEL_BASE + CHANNELS * reg.CHANNEL_STRIDE:
            channel, offset = divmod(addr - reg.CHANNEL_BASE, reg.CHANNEL_STRIDE)
            return self._read_channel(self.channels[channel], offset)
        if reg.STATS_BASE <= addr < reg.STATS_BASE + CHANNELS * reg.STATS_STRIDE:
            channel, offset = divmod(addr - reg.STATS_BASE, reg.STATS_STRIDE)
            return self._read_counter(addr, self.channels[channel], offset)
        if reg.PORT_BASE <= addr < reg.PORT_BASE + PORTS * reg.PORT_STRIDE:
            port, offset = divmod(addr - reg.PORT_BASE, reg.PORT_STRIDE)
            if offset < len(reg.PORT_COUNTERS):
                return self.ports[port][reg.PORT_COUNTERS[offset]] & WORD
        if reg.host_channel(addr) is not None:
            return self._read_host(addr)
        return 0

    def _write_global(self, addr, value):
        if addr == reg.CONTROL and value & 1:
            self.soft_reset()
        elif addr == reg.IRQ_STATUS:
            self._irq_status &= ~value
        elif addr == reg.IRQ_ENABLE:
            self._irq_enable = value & reg.IRQ_MASK
        elif addr == reg.PHY_RESET_N:
            self._phy_reset_n = value & 0xFF
        elif addr == reg.PN_WARN_LO:
            self._pn_warn_lo = value
        elif addr == reg.PN_WARN_HI:
            self._pn_warn_hi = value

    def _read_global(self, addr):
        if addr == reg.ID:
            return reg.ID_VALUE | int(self.xpn)
        if addr == reg.STATUS:
            clocks = sum(int(present) << port for port, present in enumerate(self._clock))
            up = sum(int(channel.up) << index for index, channel in enumerate(self.channels))
            return 0x3 | (clocks << 2) | (up << 10)
        if addr == reg.IRQ_STATUS:
            return self.irq_status
        if addr == reg.IRQ_ENABLE:
            return self._irq_enable
        if addr == reg.PHY_RESET_N:
            return self._phy_reset_n
        if addr == reg.PN_WARN_LO:
            return self._pn_warn_lo
        if addr == reg.PN_WARN_HI:
            return self._pn_warn_hi
        return 0

    def _write_shadow(self, addr, value):
        if addr == reg.SA_CMD:
            self._command(value)
        elif reg.SH_KEY0 <= addr < reg.SH_KEY0 + 8:
            self._shadow_key[addr - reg.SH_KEY0] = value
        elif addr == reg.SH_PN_LO:
            self._shadow_pn_lo = value
        elif addr == reg.SH_PN_HI:
            self._shadow_pn_hi = value
        elif addr == reg.SH_SSCI:
            self._shadow_ssci = value
        elif reg.SH_SALT0 <= addr < reg.SH_SALT0 + 3:
            self._shadow_salt[addr - reg.SH_SALT0] = value
        elif addr == reg.SH_AN:
            self._shadow_an = value & 3

    def _write_channel(self, channel, offset, value):
        if offset == reg.CH_CONTROL:
            channel.control = value & reg.CONTROL_MASK
        elif offset == reg.TX_SCI_HI:
            channel.tx_sci = (value << 32) | (channel.tx_sci & WORD)
        elif offset == reg.TX_SCI_LO:
            channel.tx_sci = (channel.tx_sci & ~WORD) | value
        elif offset == reg.RX_SCI_HI:
            channel.rx_sci = (value << 32) | (channel.rx_sci & WORD)
        elif offset == reg.RX_SCI_LO:
            channel.rx_sci = (channel.rx_sci & ~WORD) | value
        elif offset == reg.REPLAY_WINDOW:
            channel.replay_window = value
        elif offset == reg.MAC_HI:
            channel.mac_hi = value & 0xFFFF
        elif offset == reg.MAC_LO:
            channel.mac_lo = value

    def _read_channel(self, channel, offset):
        if offset == reg.CH_CONTROL:
            return channel.control
        if offset == reg.CH_STATUS:
            status = int(channel.up) | (channel.tx_current << 1)
            for slot in range(2):
                status |= int(channel.tx[slot].valid) << (2 + slot)
                status |= int(channel.rx[slot].valid) << (4 + slot)
                exhausted = channel.tx[slot].valid and channel.tx[slot].next_pn > self.pn_max
                status |= int(exhausted) << (6 + slot)
            return status
        if offset == reg.TX_SCI_HI:
            return channel.tx_sci >> 32
        if offset == reg.TX_SCI_LO:
            return channel.tx_sci & WORD
        if offset == reg.RX_SCI_HI:
            return channel.rx_sci >> 32
        if offset == reg.RX_SCI_LO:
            return channel.rx_sci & WORD
        if offset == reg.REPLAY_WINDOW:
            return channel.replay_window
        if offset == reg.MAC_HI:
            return channel.mac_hi
        if offset == reg.MAC_LO:
            return channel.mac_lo
        if reg.TX_PN0_LO <= offset < reg.TX_PN0_LO + 8:
            associations = channel.tx + channel.rx
            pn = associations[(offset - reg.TX_PN0_LO) // 2].next_pn
            return (pn >> 32) & WORD if offset & 1 else pn & WORD
        if offset == reg.SA_AN:
            return channel.tx[0].an | (channel.tx[1].an << 4) | (channel.rx[0].an << 8) | (channel.rx[1].an << 12)
        return 0

    def _read_counter(self, addr, channel, offset):
        # Reading a low word loads the one shared latch with the high word. A
        # high word read returns the latch only when the last low word read was
        # of the same counter, and the counter's own high word otherwise.
        if offset // 2 >= len(reg.CHANNEL_COUNTERS):
            return 0
        value = channel.stats[reg.CHANNEL_COUNTERS[offset // 2]] & ((1 << 64) - 1)
        if offset & 1:
            return self._latch if self._latch_address == addr - 1 else value >> 32
        self._latch = value >> 32
        self._latch_address = addr
        return value & WORD

    # HOST FRAME REGISTERS

    def _write_host(self, addr, value):
        index = reg.host_channel(addr)
        host = self.channels[index].host
        if addr >= reg.HOST_RX_BUF:
            return
        if addr >= reg.HOST_TX_BUF:
            word = addr - reg.HOST_TX_BUF - reg.HOST_TX_BUF_STRIDE * index
            if word < reg.HOST_TX_BUF_WORDS:
                host.tx_buffer[4 * word:4 * word + 4] = value.to_bytes(4, "big")
            return
        offset = addr - reg.host_register(index, 0)
        if offset == reg.HOST_TX_CTRL:
            self._host_commit(index, value & reg.HOST_LENGTH_MASK)
        elif offset == reg.HOST_RX_CTRL and value & 1 and host.rx_waiting:
            host.rx_waiting = False
            self.trace.append({"event": "host_release", "channel": index, "length": host.rx_length})

    def _read_host(self, addr):
        index = reg.host_channel(addr)
        host = self.channels[index].host
        if addr >= reg.HOST_RX_BUF:
            word = addr - reg.HOST_RX_BUF - reg.HOST_RX_BUF_STRIDE * index
            if word >= reg.HOST_RX_BUF_WORDS:
                return 0
            return int.from_bytes(host.rx_buffer[4 * word:4 * word + 4], "big")
        if addr >= reg.HOST_TX_BUF:
            return 0
        offset = addr - reg.host_register(index, 0)
        if offset == reg.HOST_TX_STAT:
            return host.tx_result << reg.HOST_RESULT_SHIFT
        if offset == reg.HOST_RX_STAT:
            return reg.HOST_RX_WAITING | (host.rx_length << reg.HOST_RX_LENGTH_SHIFT) if host.rx_waiting else 0
        counter = offset - reg.HOST_COUNTER_BASE
        if 0 <= counter < len(reg.HOST_COUNTERS):
            return host.counters[reg.HOST_COUNTERS[counter]] & WORD
        return 0

    def host_rx_bytes(self, addr):
        """Bytes of a HOST_RX_BUF word that belong to the frame waiting, as a
        mask of the word. Bytes past its length are left from earlier frames."""
        index = reg.host_channel(addr)
        host = self.channels[index].host
        word = addr - reg.HOST_RX_BUF - reg.HOST_RX_BUF_STRIDE * index
        if not host.rx_waiting or addr < reg.HOST_RX_BUF:
            return 0
        valid = max(0, min(4, host.rx_length - 4 * word))
        return (0xFFFFFFFF << (32 - 8 * valid)) & WORD if valid else 0

    def host_frames_out(self, channel):
        """Host frames sent on the channel's WAN port since the last call, in
        clear and padded as the MAC TX sends them, each with the number of its
        commit since the last core reset."""
        frames, self._host_output[channel] = self._host_output[channel], []
        return frames

    def host_takes(self, channel, data):
        """True when a WAN frame of the channel goes to its host RX buffer."""
        stag = self.channels[channel].control & reg.CONTROL_STAG
        return sectag.eapol_header(bytes(data), stag) is not None

    def _host_commit(self, index, length):
        channel = self.channels[index]
        host = channel.host
        frame = bytes(host.tx_buffer[:length])
        header = sectag.eapol_header(frame, channel.control & reg.CONTROL_STAG)
        if not HOST_TX_MIN_BYTES <= length <= HOST_TX_MAX_BYTES:
            result = reg.HOST_REFUSED_LENGTH
        elif header is None:
            result = reg.HOST_REFUSED_LENGTH if self._host_short(frame, channel) else reg.HOST_REFUSED_TYPE
        else:
            result = reg.HOST_SENT
        host.commits += 1
        host.tx_result = result
        record = {"event": "host_commit", "channel": index, "length": length, "result": result,
                  "commit": host.commits}
        self.trace.append(record)
        if result != reg.HOST_SENT:
            host.counters["HostTxRefused"] += 1
            return
        if len(frame) < PAD_BYTES:
            frame += bytes(PAD_BYTES - len(frame))
        self._host_output[index].append((frame, host.commits))
        host.counters["HostTxFrames"] += 1

    @staticmethod
    def _host_short(frame, channel):
        """True when frame ends before the EtherType after its tags in clear."""
        position = sectag.ADDRESS_BYTES
        tpids = (sectag.ETHERTYPE_STAG, sectag.ETHERTYPE_VLAN) if channel.control & reg.CONTROL_STAG \
            else (sectag.ETHERTYPE_VLAN,)
        for tpid in tpids:
            if int.from_bytes(frame[position:position + 2], "big") == tpid:
                position += sectag.TAG_BYTES
        return len(frame) < position + 2

    def host_tx_flushed(self, channel, commit):
        """The host frame of a commit, which a tx reset of the WAN port
        discarded before its last FCS byte. It counts as HostTxFlushed, not as
        a frame sent, and a later commit keeps its own result."""
        host = self.channels[channel].host
        last = commit == host.commits
        host.counters["HostTxFrames"] -= 1
        host.counters["HostTxFlushed"] += 1
        if last:
            host.tx_result = reg.HOST_DISCARDED
        self.trace.append({"event": "host_tx_flushed", "channel": channel, "commit": commit})

    def _host_rx(self, index, data, good, record):
        host = self.channels[index].host
        if host.rx_waiting:
            result = "HostRxFull"
        elif not good:
            result = "HostRxErrors"
        elif len(data) + FCS_BYTES > HOST_RX_MAX_BYTES:
            result = "HostRxTooLong"
        else:
            result = "HostRxFrames"
            host.rx_buffer[:len(data)] = data
            host.rx_length = len(data)
            host.rx_waiting = True
        host.counters[result] += 1
        record["result"] = result
        record["host"] = True

    # SA COMMANDS

    def _command(self, value):
        command = (value >> 28) & 0xF
        index = (value >> 4) & 3
        slot = value & 1
        channel = self.channels[index]
        if command == reg.CMD_INSTALL_TX:
            if slot == channel.tx_current and channel.tx[slot].valid:
                result = reg.RESULT_SLOT_CURRENT
            else:
                self._install(channel.tx[slot])
                result = reg.RESULT_DONE
        elif command == reg.CMD_INSTALL_RX:
            self._install(channel.rx[slot])
            result = reg.RESULT_DONE
        elif command == reg.CMD_CHANGEOVER:
            if not self._usable(channel.tx[slot]):
                result = reg.RESULT_NOT_VALID
            else:
                self._change_over(index, slot)
                result = reg.RESULT_DONE
        elif command == reg.CMD_INVALIDATE_TX:
            if slot == channel.tx_current and channel.tx[slot].valid:
                result = reg.RESULT_SLOT_CURRENT
            else:
                channel.tx[slot].valid = False
                result = reg.RESULT_DONE
        elif command == reg.CMD_INVALIDATE_RX:
            channel.rx[slot].valid = False
            result = reg.RESULT_DONE
        else:
            return
        self._sa_result = result
        self.trace.append({"event": "sa_command", "command": command, "channel": index, "slot": slot, "result": result})

    def _install(self, association):
        words = self._shadow_key[: self.key_bytes // 4]
        key = b"".join(word.to_bytes(4, "big") for word in words)
        association.gcm = Gcm(key)
        if self.xpn:
            association.next_pn = (self._shadow_pn_hi << 32) | self._shadow_pn_lo
            association.ssci = self._shadow_ssci
            association.salt = (self._shadow_salt[0] << 64) | (self._shadow_salt[1] << 32) | self._shadow_salt[2]
        else:
            association.next_pn = self._shadow_pn_lo
            association.ssci = 0
            association.salt = 0
        association.an = self._shadow_an
        association.valid = True

    def _usable(self, association):
        return association.valid and association.next_pn <= self.pn_max

    def _change_over(self, index, slot):
        channel = self.channels[index]
        if channel.tx_current != slot:
            channel.tx_current = slot
            self._irq_status |= 1 << (reg.IRQ_CHANGEOVER + index)

    # FRAMES

    def frames_out(self, port):
        self._check_port(port)
        frames, self._output[port] = self._output[port], []
        return frames

    def channel_counter(self, channel, name):
        return self.channels[channel].stats[name]

    def port_counter(self, port, name):
        return self.ports[port][name]

    def frame_in(self, port, data, fcs_good=True):
        record, data, good = self._mac_rx(port, data, fcs_good)
        if data is not None:
            self._lane(port, data, good, record)
        return record

    def frame_cut(self, port, data, begun=True):
        """A frame cut by the loss of its RX clock after data. The port counts
        it as RxClockLost, and its channel counts it as aborted only if the
        lane had begun it, with SL 0. The port is left without its clock."""
        self._check_port(port)
        data = bytes(data)
        record = {"event": "frame_cut", "port": port, "channel": port % 4, "length": len(data),
                  "begun": bool(begun)}
        self.trace.append(record)
        if not self._clock[port]:
            record["result"] = "NoClock"
            return record
        self.ports[port]["RxClockLost"] += 1
        record["port_event"] = "RxClockLost"
        max_bytes = CLIENT_MAX_BYTES if port < 4 else WAN_MAX_BYTES
        if begun:
            self._lane(port, data[: max_bytes - FCS_BYTES], False, record, cut=True)
        else:
            record["result"] = "RxClockLost"
        self.port_clock(port, False)
        return record

    def frame_flushed(self, port, data, fcs_good=True):
        """A frame received whole and then discarded from the RX FIFO by an RX
        reset before the lane read any of it."""
        record, data, good = self._mac_rx(port, data, fcs_good)
        record["event"] = "frame_flushed"
        if data is not None:
            self.ports[port]["RxFlushed"] += 1
            record["result"] = "RxFlushed"
        return record

    def tx_service(self, channel, in_service):
        """Take a channel's WAN TX FIFO out of service or back, as a tx reset
        and its handshake do. Egress frames that ask for their SA meanwhile
        count as OutPktsChannelDown and take no PN."""
        self._tx_service[channel] = bool(in_service)
        self.trace.append({"event": "tx_service", "channel": channel, "in_service": bool(in_service)})

    def tx_flushed(self, port, count=1):
        """Frames already sent to a TX port that a tx reset discarded before
        the MAC TX finished them, the one cut on the wire included."""
        self._check_port(port)
        self.ports[port]["TxFrames"] -= count
        self.ports[port]["TxFlushed"] += count
        self.trace.append({"event": "tx_flushed", "port": port, "count": count})

    def lane_cut(self, record, visible=False):
        """The egress frame of record, just sent, took its PN and was then cut
        in the lane by a tx reset. It counts as aborted instead of encrypted
        and never leaves. A frame that had been published to the MAC TX
        (visible) is also flushed there. One shorter than PUBLISH_BYTES is
        published only at its END, so it never is."""
        channel = record["channel"]
        stats = self.channels[channel].stats
        if record.get("result") == "OutPktsEncrypted":
            stats["OutPktsEncrypted"] -= 1
            stats["OutOctetsEncrypted"] -= record["confidential"]
            stats["OutPktsAborted"] += 1
            record["result"] = "OutPktsAborted"
        if record.get("result") == "OutPktsAborted" and self._output[channel + 4]:
            frame, _ = self._output[channel + 4].pop()
            self.ports[channel + 4]["TxFrames"] -= 1
            if visible and len(frame) >= PUBLISH_BYTES:
                self.ports[channel + 4]["TxFlushed"] += 1
        self.trace.append({"event": "lane_cut", "channel": channel, "pn": record.get("pn"),
                           "visible": bool(visible)})

    def hold_cut(self, port, data, fcs_good=True):
        """An ingress frame that a tx reset catches in the lane, or in the
        hold buffer before its END, while the client TX FIFO is out of
        service. The WAN port counts it as usual and its channel counts it
        as InPktsAborted, so it leaves the replay state alone and is not
        sent."""
        if port < 4:
            raise ValueError(f"port {port} is a client port; hold_cut takes WAN ports")
        record, data, good = self._mac_rx(port, data, fcs_good)
        record["event"] = "hold_cut"
        if data is not None:
            self._lane(port, data, False, record)
        return record

    def client_hold(self, channel, held):
        """The client holds its client TX with PAUSE, or frees it. While it is
        held, every released frame stays in the hold buffer (its words and the
        END), and an ingress frame that starts with the buffer at its limit
        counts as InPktsOverrun. A freed client TX is taken to have drained
        the buffer."""
        self._held[channel] = bool(held)
        if not held:
            self._hold_words[channel] = 0

    def frame_overrun(self, port, data, fcs_good=True):
        """An ingress frame that met a full hold buffer at its start in a run
        whose timing decides that, such as 64-byte WAN frames beside a paused
        egress. It counts as InPktsOverrun and leaves the replay state alone."""
        if port < 4:
            raise ValueError(f"port {port} is a client port; frame_overrun takes WAN ports")
        record, data, good = self._mac_rx(port, data, fcs_good)
        record["event"] = "frame_overrun"
        if data is not None:
            self.channels[port - 4].stats["InPktsOverrun"] += 1
            record["result"] = "InPktsOverrun"
        return record

    def lane_frame(self, port, data):
        """A good frame handed to the lane as it is, past the MAC RX and its
        size rules. A far end that sends 64-byte WAN frames encrypts a client
        frame of 36 bytes, which no MAC RX would pass."""
        self._check_port(port)
        record = {"event": "lane_frame", "port": port, "channel": port % 4, "length": len(data)}
        self.trace.append(record)
        self._lane(port, bytes(data), True, record)
        return record

    def _mac_rx(self, port, data, fcs_good):
        """MAC RX counting. Returns the record and the data and end status
        that go on to the lane, or None for data when the frame stops here."""
        self._check_port(port)
        data = bytes(data)
        record = {"event": "frame", "port": port, "channel": port % 4,
                  "direction": "egress" if port < 4 else "ingress",
                  "length": len(data), "fcs_good": bool(fcs_good)}
        self.trace.append(record)
        if not self._clock[port]:
            record["result"] = "NoClock"
            return record, None, False

        counters = self.ports[port]
        max_bytes = CLIENT_MAX_BYTES if port < 4 else WAN_MAX_BYTES
        good = bool(fcs_good)
        if len(data) + FCS_BYTES < MIN_FRAME_BYTES:
            counters["RxRunts"] += 1
            record["result"] = "RxRunts"
            return record, None, False
        if len(data) + FCS_BYTES > max_bytes:
            # The MAC passes on the first max_bytes - 4 bytes and closes the
            # frame with a too-long END.
            counters["RxTooLong"] += 1
            record["port_event"] = "RxTooLong"
            data = data[: max_bytes - FCS_BYTES]
            good = False
        elif good and sectag.is_pause(data):
            counters["RxPause"] += 1
            record["result"] = "RxPause"
            return record, None, False
        elif not good:
            counters["RxFcsErrors"] += 1
            record["port_event"] = "RxFcsErrors"
        else:
            counters["RxFrames"] += 1
        return record, data, good

    def _lane(self, port, data, good, record, cut=False):
        if port >= 4 and self.host_takes(port - 4, data):
            self._host_rx(port - 4, data, good, record)
        elif port < 4:
            self._egress(port, data, good, record, cut)
        else:
            self._ingress(port - 4, data, good, record)

    def _send(self, port, frame, good):
        # The MAC TX pads, so the hold buffer keeps the frame as it is.
        if port < CHANNELS and self._held[port]:
            self._hold_words[port] += (len(frame) + 1) // 2 + 1
        if len(frame) < PAD_BYTES:
            frame += bytes(PAD_BYTES - len(frame))
        self._output[port].append((frame, good))
        self.ports[port]["TxFrames"] += 1

    def _egress(self, index, data, good, record, cut=False):
        channel = self.channels[index]
        stats = channel.stats

        # FRAME START
        if not (channel.control & reg.CONTROL_ENABLE and channel.up and self._tx_service[index]):
            stats["OutPktsChannelDown"] += 1
            record["result"] = "OutPktsChannelDown"
            return

        # The table moves on by itself only from an exhausted slot. An invalid
        # current slot waits for a changeover command.
        slot = channel.tx_current
        current = channel.tx[slot]
        if current.valid and not self._usable(current) and self._usable(channel.tx[1 - slot]):
            slot = 1 - slot
            self._change_over(index, slot)
        if not self._usable(channel.tx[slot]):
            stats["OutPktsSANotInUse"] += 1
            self._irq_status |= 1 << (reg.IRQ_NO_SA + index)
            record["result"] = "OutPktsSANotInUse"
            return
        association = channel.tx[slot]
        pn = association.next_pn
        association.next_pn += 1
        if pn > self.pn_warn:
            self._irq_status |= 1 << (reg.IRQ_PN_WARN + index)

        # SECTAG AND GCM INPUTS
        # A cut frame has SL 0, because only an END from the MAC gives its length.
        address, tag, secure = sectag.split_header(data, channel.control & reg.CONTROL_STAG)
        include_sci = bool(channel.control & reg.CONTROL_SCI)
        tci = sectag.egress_tci(association.an, include_sci)
        header = sectag.build(tci, 0 if cut else sectag.short_length(len(secure)), pn, channel.tx_sci)
        offset = channel.offset
        clear = secure[:offset]
        if self.xpn:
            iv = sectag.xpn_iv(association.ssci, pn, association.salt)
        else:
            iv = sectag.std_iv(channel.tx_sci, pn)
        ciphertext, icv = association.gcm.encrypt(iv, secure[offset:], address + header + clear)

        # FRAME END
        if not good:
            icv = bytes(byte ^ 0xFF for byte in icv)
            stats["OutPktsAborted"] += 1
            record["result"] = "OutPktsAborted"
        else:
            stats["OutPktsEncrypted"] += 1
            stats["OutOctetsEncrypted"] += len(ciphertext)
            record["result"] = "OutPktsEncrypted"
        record.update(slot=slot, an=association.an, pn=pn, offset=offset, tagged=bool(tag),
                      tags=len(tag) // sectag.TAG_BYTES, sci=include_sci, confidential=len(ciphertext))
        self._send(index + 4, address + tag + header + clear + ciphertext + icv, good)

    def _ingress(self, index, data, good, record):
        channel = self.channels[index]
        if self._held[index] and self._hold_words[index] >= HOLD_LIMIT_WORDS:
            channel.stats["InPktsOverrun"] += 1
            record["result"] = "InPktsOverrun"
            return
        verdict, details = self._classify(index, data, good)
        record.update(details)
        record["result"] = verdict
        channel.stats[verdict] += 1
        if verdict == "InPktsOK":
            channel.stats["InOctetsDecrypted"] += details["confidential"]

    def _classify(self, index, data, good):
        channel = self.channels[index]
        if not good:
            return "InPktsAborted", {}

        # SECTAG
        address, tag, body = sectag.split_header(data, channel.control & reg.CONTROL_STAG)
        try:
            parsed = sectag.parse(body)
        except ValueError as error:
            return "InPktsBadTag", {"fault": str(error)}
        if parsed is None:
            return "InPktsNoTag", {}
        details = {"an": parsed.an, "tagged": bool(tag), "tags": len(tag) // sectag.TAG_BYTES}
        fault = sectag.tci_fault(parsed.tci)
        if fault is None and len(body) < parsed.length + sectag.ICV_BYTES:
            fault = "frame too short for the ICV"
        secure = body[parsed.length:len(body) - sectag.ICV_BYTES]
        if fault is None:
            fault = sectag.short_length_fault(parsed.short, len(secure))
        if fault is None and not self.xpn and parsed.pn == 0:
            fault = "PN zero"
        if fault is not None:
            details["fault"] = fault
            return "InPktsBadTag", details

        # SCI AND SA
        if parsed.sci is not None:
            sci = parsed.sci
        elif parsed.tci & sectag.TCI_ES:
            sci = (int.from_bytes(address[6:12], "big") << 16) | 0x0001
        else:
            sci = channel.rx_sci
        if sci != channel.rx_sci:
            return "InPktsNoSCI", details
        for slot in range(2):
            association = channel.rx[slot]
            if association.valid and association.an == parsed.an:
                break
        else:
            return "InPktsNoSA", details
        details["slot"] = slot

        # PN AND REPLAY
        # A recovered XPN PN is never below the lowest acceptable PN, so an
        # XPN frame is late only when its PN would pass 2^64 - 1.
        lowest = max(association.next_pn - channel.replay_window, 1)
        pn = sectag.recover_pn(parsed.pn, lowest) if self.xpn else parsed.pn
        details.update(pn=pn, lowest=lowest)
        if pn > self.pn_max:
            return "InPktsLate", details
        if channel.control & reg.CONTROL_REPLAY and pn < lowest:
            return "InPktsLate", details

        # ICV
        offset = channel.offset
        clear = secure[:offset]
        if self.xpn:
            iv = sectag.xpn_iv(association.ssci, pn, association.salt)
        else:
            iv = sectag.std_iv(channel.rx_sci, pn)
        header = body[:parsed.length]
        plaintext, expected = association.gcm.decrypt(iv, secure[offset:], address + header + clear)
        details["confidential"] = len(plaintext)
        if expected != body[len(body) - sectag.ICV_BYTES:]:
            return "InPktsNotValid", details

        association.next_pn = max(association.next_pn, pn + 1)
        self._send(index, address + tag + clear + plaintext, True)
        return "InPktsOK", details

    @staticmethod
    def _check_port(port):
        if not 0 <= port < PORTS:
            raise ValueError(f"port must be 0 to {PORTS - 1}, not {port}")
