from model import registers as reg
from model import sectag
from model.framer import Framer
from tests.top.check import MdioMirror

US = 1_000_000
SPI_BIT = 40_000


def emulate(meta, flushed=(), tx_lost=None, tx_down=0, end_cut=None, end_cut_as="aborted", overrun=(),
            client_holds=True, host_lost=()):
    """Results file of a framer that behaves exactly like the model, with
    made-up but consistent times. Used to check the checker. The frames in
    flushed are discarded from their RX FIFO, tx_lost gives per port the
    number of frames a tx reset discards, and the last tx_down egress frames
    of each channel before a tx reset count as OutPktsChannelDown, as if
    they had asked for their SA during it. The ingress frames in end_cut (by
    default the first attempt of a case that sweeps a tx reset across an
    END) have their END refused by the next tx reset. They count as
    InPktsAborted, or as released frames that advance the replay state and
    never leave, counted nowhere else ("lost") or as TxFlushed ("flushed").
    The ingress frames in overrun meet a full hold buffer, and without
    client_holds a client's PAUSE never keeps frames in the hold buffer.
    The WAN ports in host_lost lose their last host frame to a tx reset."""
    if end_cut is None:
        end_cut = {first for first, _ in meta.get("notes", {}).get("end_cut", [])[:1]}
    refused = []
    model = Framer(meta["variant"])
    down = set()
    resets = [c["id"] for c in meta["commands"] if c["op"] == "tx_reset" and c["on"]]
    if tx_down and resets:
        for port in range(4):
            queued = [c["id"] for c in meta["commands"]
                      if c["op"] == "frame" and c["port"] == port and c["id"] < resets[0]]
            down.update(queued[len(queued) - tx_down:])
    mdio = MdioMirror()
    lines = [f"start {1 if meta['variant'] == 'XPN' else 0}"]
    seq = [0] * 8
    now = 1.0 * US
    restarted = None
    stopped = None
    gated = set()
    paused = [0.0] * 8
    holds = [(0.0, 0.0)] * 4
    waiting = [0.0] * 8
    latest = 0.0
    busy_until = [0.0] * 4      # last FCS byte of each channel's host frame

    def host_tx_busy(addr, when):
        channel = reg.host_channel(addr)
        if channel is None or when >= busy_until[channel]:
            return False
        return addr == reg.host_register(channel, reg.HOST_TX_CTRL) or reg.HOST_TX_BUF <= addr < reg.HOST_RX_BUF

    def outputs():
        # Frames of a paused TX leave once the pause is over, while the
        # other ports go on.
        nonlocal now, latest
        for port in range(8):
            host = [(frame, True) for frame, _ in model.host_frames_out(port - 4)] if port >= 4 else []
            sent = model.frames_out(port) + host
            for index, (frame, good) in enumerate(sent):
                at = max(now, paused[port], waiting[port])
                flags = 0 if good else 35
                length = len(frame)
                lines.append(f"tx {port} {seq[port]} {at - 64000:.0f} {at:.0f} {at + 8000 * (length + 3):.0f} "
                             f"{flags} 7 12 {length} {frame.hex()}")
                seq[port] += 1
                if index >= len(sent) - len(host):
                    busy_until[port - 4] = at + 8000 * (length + 3)
                    latest = max(latest, at + 8000 * (length + 24))
                if at > now:
                    waiting[port] = at + 1000
                    latest = max(latest, at + 8000 * (length + 24))
                else:
                    now += 1000

    def read(addr, when=0.0):
        if addr == reg.MDIO0_STAT:
            return mdio.read_data[0] or 0
        if addr == reg.MDIO1_STAT:
            return mdio.read_data[1] or 0
        channel = reg.host_channel(addr)
        if channel is not None and addr == reg.host_register(channel, reg.HOST_TX_STAT) and when < busy_until[channel]:
            return reg.HOST_TX_BUSY
        return model.read(addr)

    for c in meta["commands"]:
        op = c["op"]
        ident = c["id"]
        if op == "frame":
            data = bytes.fromhex(c["data"])
            start = now
            if (c.get("tag") or {}).get("ignored"):
                now += 8000 * (len(data) + 20)
                lines.append(f"rx {ident} {c['port']} {start:.0f} {now:.0f} sent")
                continue
            now += 8000 * (len(data) + 20)
            if c["cut"] is not None:
                lines.append(f"rx {ident} {c['port']} {start:.0f} {now:.0f} cut")
                lines.append(f"clock {c['port']} 0 {now:.0f}")
                stopped = now if stopped is None else stopped
                model.frame_cut(c["port"], data[:c["cut"] + 1])
            elif ident in flushed:
                lines.append(f"rx {ident} {c['port']} {start:.0f} {now:.0f} sent")
                model.frame_flushed(c["port"], data, fcs_good=not c["badfcs"] and c["rxer"] is None)
            else:
                lines.append(f"rx {ident} {c['port']} {start:.0f} {now:.0f} sent")
                if c["port"] >= 4:
                    since, until = holds[c["port"] - 4]
                    model.client_hold(c["port"] - 4, client_holds and since <= start < until)
                if ident in overrun:
                    model.frame_overrun(c["port"], data)
                    continue
                if ident in down:
                    model.tx_service(c["port"], False)
                if ident in end_cut:
                    refused.append(c["port"] - 4)
                    if end_cut_as == "aborted":
                        model.hold_cut(c["port"], data)
                    else:
                        model.frame_in(c["port"], data)
                        model.frames_out(c["port"] - 4)
                        model.tx_flushed(c["port"] - 4)
                        if end_cut_as == "lost":
                            model.ports[c["port"] - 4]["TxFlushed"] -= 1
                    continue
                model.frame_in(c["port"], data, fcs_good=not c["badfcs"] and c["rxer"] is None)
                model.tx_service(c["port"] % 4, True)
                if data[12:16] == bytes.fromhex("88080001") and len(data) >= 18:
                    # A PAUSE holds the TX of its port, or frees it with zero quanta.
                    quanta = int.from_bytes(data[16:18], "big")
                    paused[c["port"]] = now + 512 * quanta * 1000 + (1024000 if c["port"] < 4 else 0)
                    if c["port"] < 4:
                        holds[c["port"]] = (now, now + 512 * quanta * 1000)
            outputs()
        elif op == "spi_w":
            now += 3 * US + 32 * (len(c["values"]) - 1) * SPI_BIT
            for index, value in enumerate(c["values"]):
                addr = c["addr"] + index
                if addr == reg.PHY_RESET_N:
                    for port in sorted(gated):
                        if (value >> port) & 1 != (model._phy_reset_n >> port) & 1:
                            model.port_clock(port, (value >> port) & 1)
                            lines.append(f"clock {port} {(value >> port) & 1} {now:.0f}")
                            restarted = now if (value >> port) & 1 else None
                            stopped = None if (value >> port) & 1 else now
                if addr in (reg.MDIO0_CMD, reg.MDIO1_CMD):
                    bus = 0 if addr == reg.MDIO0_CMD else 1
                    mdio.command(bus, value)
                    op_name, phy, register, data = mdio.expected[bus][-1]
                    lines.append(f"mdio {bus} {op_name} {phy} {register} {data:04x} {now:.0f}")
                if not host_tx_busy(addr, now - (len(c["values"]) - 1 - index) * 32 * SPI_BIT):
                    model.write(addr, value)
            lines.append(f"spi_w {ident} {c['addr']:04x} {len(c['values'])} 03 {now:.0f}")
            now += 2 * US
            outputs()
        elif op == "spi_r":
            fetch = now + 3 * US - 8 * SPI_BIT
            values = " ".join(f"{read(c['addr'] + index, fetch):08x}" for index in range(c["count"]))
            now += 3 * US + 32 * c["count"] * SPI_BIT
            lines.append(f"spi_r {ident} {c['addr']:04x} {c['count']} 03 {values} {now:.0f}")
        elif op == "poll":
            if restarted is not None:
                now = max(now, restarted + 100 * US)
                restarted = None
            channel = reg.host_channel(c["addr"])
            if channel is not None and c["addr"] == reg.host_register(channel, reg.HOST_TX_STAT) and \
                    c["mask"] & reg.HOST_TX_BUSY and not c["value"] & reg.HOST_TX_BUSY:
                # The host polls until busy clears.
                now = max(now, busy_until[channel] + US)
            value = read(c["addr"], now)
            seen = now if stopped is None else stopped
            stopped = None
            lines.append(f"poll {ident} {c['addr']:04x} {value:08x} {seen:.0f} {seen + 2 * US:.0f} 1 ok")
            now += 2 * US
        elif op == "wait_ready":
            now += 5 * US
            lines.append(f"ready {ident} {now:.0f} 03 4 ok")
        elif op == "wait_end":
            now += 5 * US
            lines.append(f"ended {ident} {('core', 'tx', 'rx').index(c['kind'])} {c['port']} {now - 4 * US:.0f} "
                         f"{now:.0f} ok")
        elif op == "release_end":
            lines.append(f"ended {ident} 2 {c['port']} {now:.0f} {now:.0f} ok")
        elif op == "tx_reset":
            if c["on"]:
                for port, count in (tx_lost or {}).items():
                    sent = [index for index, line in enumerate(lines) if line.startswith(f"tx {port} ")]
                    for index in reversed(sent[len(sent) - count:]):
                        del lines[index]
                    model.tx_flushed(port, count)
                for port in host_lost:
                    sent = [index for index, line in enumerate(lines)
                            if line.startswith(f"tx {port} ")
                            and sectag.eapol_header(bytes.fromhex(line.split()[10]), stag=True)]
                    del lines[sent[-1]]
                    model.host_tx_flushed(port - 4, model.channels[port - 4].host.commits)
            lines.append(f"txrst {ident} {int(c['on'])} {now:.0f}")
            if c["on"]:
                for channel in refused:
                    lines.append(f"txok {channel} 0 {now + 50000:.0f}")
                    lines.append(f"endcut {channel} {now + 50000 + 2 * 10667:.0f}")
                refused = []
            now += US
        elif op == "phy_gate":
            if c["on"]:
                gated.add(c["port"])
            else:
                gated.discard(c["port"])
        elif op == "barrier":
            now = max(now, latest)
            lines.append(f"barrier {ident} {now:.0f} {now + 5 * US:.0f}")
            now += 6 * US
        elif op == "flush":
            lines.append(f"flush {ident} {now:.0f}")
        elif op == "pins":
            lines.append(f"pins {ident} {now:.0f} {model._phy_reset_n:08b} {int(model.irq)} {int(model.irq)}")
        elif op == "mark":
            lines.append(f"mark {ident} {now:.0f}")
        elif op in ("clock_stop", "clock_start"):
            model.port_clock(c["port"], op == "clock_start")
            restarted = now if op == "clock_start" else None
            lines.append(f"clock {c['port']} {int(op == 'clock_start')} {now:.0f}")
        elif op == "osc_stop":
            now += 5 * US
            model.soft_reset()
            lines.append(f"osc 0 {now:.0f}")
        elif op == "osc_start":
            lines.append(f"osc 1 {now:.0f}")
        elif op == "spi_cmd":
            model.write(reg.SA_CMD, c["value"])
            now += 3 * US
            lines.append(f"spi_cmd {ident} {model.read(reg.SA_CMD_STAT):08x} 1 {now:.0f} ok")
            now += 2 * US
        elif op == "spi_raw":
            data = bytes.fromhex(c["data"])
            if data[:1] == b"\x02":
                addr = int.from_bytes(data[1:3], "big")
                for index in range(max(0, (c["bits"] - 24) // 32)):
                    model.write(addr + index, int.from_bytes(data[3 + 4 * index:7 + 4 * index], "big"))
            lines.append(f"spi_raw {ident} 03 {now:.0f}")
            now += 3 * US
        elif op == "wait_us":
            now += c["us"] * US
        elif op == "end":
            now = max(now, latest)
            lines.append(f"end {now:.0f}")
    return "\n".join(lines) + "\n"
