from model import registers as reg
from model.framer import Framer
from tests.top.check import MdioMirror

US = 1_000_000


def emulate(meta):
    """Results file of a framer that behaves exactly like the model, with
    made-up but consistent times. Used to check the checker."""
    model = Framer(meta["variant"])
    mdio = MdioMirror()
    lines = [f"start {1 if meta['variant'] == 'XPN' else 0}"]
    seq = [0] * 8
    now = 1.0 * US
    restarted = None
    stopped = None

    def outputs():
        nonlocal now
        for port in range(8):
            for frame, good in model.frames_out(port):
                flags = 0 if good else 35
                length = len(frame)
                lines.append(f"tx {port} {seq[port]} {now - 64000:.0f} {now:.0f} {now + 8000 * (length + 3):.0f} "
                             f"{flags} 7 12 {length} {frame.hex()}")
                seq[port] += 1
                now += 1000

    def read(addr):
        if addr == reg.MDIO0_STAT:
            return mdio.read_data[0] or 0
        if addr == reg.MDIO1_STAT:
            return mdio.read_data[1] or 0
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
                model.frame_in(c["port"], data[:c["cut"] + 1], fcs_good=False)
                model.ports[c["port"]]["RxFcsErrors"] -= 1
                model.port_clock(c["port"], False)
            else:
                lines.append(f"rx {ident} {c['port']} {start:.0f} {now:.0f} sent")
                model.frame_in(c["port"], data, fcs_good=not c["badfcs"] and c["rxer"] is None)
            outputs()
        elif op == "spi_w":
            now += 3 * US
            for index, value in enumerate(c["values"]):
                addr = c["addr"] + index
                if addr in (reg.MDIO0_CMD, reg.MDIO1_CMD):
                    bus = 0 if addr == reg.MDIO0_CMD else 1
                    mdio.command(bus, value)
                    op_name, phy, register, data = mdio.expected[bus][-1]
                    lines.append(f"mdio {bus} {op_name} {phy} {register} {data:04x} {now:.0f}")
                model.write(addr, value)
            lines.append(f"spi_w {ident} {c['addr']:04x} {len(c['values'])} 03 {now:.0f}")
            now += 2 * US
        elif op == "spi_r":
            values = " ".join(f"{read(c['addr'] + index):08x}" for index in range(c["count"]))
            now += 3 * US
            lines.append(f"spi_r {ident} {c['addr']:04x} {c['count']} 03 {values} {now:.0f}")
        elif op == "poll":
            if restarted is not None:
                now = max(now, restarted + 100 * US)
                restarted = None
            value = read(c["addr"])
            seen = now if stopped is None else stopped
            stopped = None
            lines.append(f"poll {ident} {c['addr']:04x} {value:08x} {seen:.0f} {seen + US:.0f} 1 ok")
            now += US
        elif op == "wait_ready":
            now += 5 * US
            lines.append(f"ready {ident} {now:.0f} 03 4 ok")
        elif op == "barrier":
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
            lines.append(f"spi_raw {ident} 03 {now:.0f}")
            now += 3 * US
        elif op == "wait_us":
            now += c["us"] * US
        elif op == "end":
            lines.append(f"end {now:.0f}")
    return "\n".join(lines) + "\n"
