import bisect
import math

from model import registers as reg
from model import sectag
from model.framer import HOLD_LIMIT_WORDS, PAD_BYTES

# PAUSE FIGURES AT THE PINS
# Specification, PAUSE, Checks at the pins. Keys False and True are the
# channel's own SCI setting. Times are in byte times of the client TX (8 ns).
LIMITS = {
    "quanta_min": {False: 22, True: 21},            # Qmin
    "quanta_max": 145,                              # Qmax
    "burst_latency_us": {False: 15.88, True: 15.96},    # 1,518-byte egress frame after 64-byte bursts
}

BYTE = 8000                         # ps
WIRE_EXTRA = 24                     # preamble, SFD, FCS and gap around the logged bytes
PAUSE_WIRE = 60 + WIRE_EXTRA
PAUSE_DA = bytes.fromhex("0180c2000001")
SHORTEST_WINDOW = 20_000_000        # ps of loaded input before a busy share is taken
NAMES = ["C0", "C1", "C2", "C3", "W0", "W1", "W2", "W3"]


def wire(frame):
    """Start and end of a TX frame on the wire, preamble and gap included."""
    return frame.t_start, frame.t_start + (len(frame.data) + WIRE_EXTRA) * BYTE


def padded(frame):
    """A released frame as the MAC TX sends it, padded to the Ethernet minimum."""
    return frame + bytes(max(0, PAD_BYTES - len(frame)))


def quanta(frame):
    return int.from_bytes(frame.data[16:18], "big") if len(frame.data) >= 18 else None


# FORMAT AND QUANTA

def format_problems(frame, least, most):
    data = frame.data
    problems = []
    if data[:6] != PAUSE_DA:
        problems.append(f"PAUSE to {data[:6].hex()}, not {PAUSE_DA.hex()}")
    if data[14:16] != b"\x00\x01":
        problems.append(f"MAC control opcode {data[14:16].hex()}, not PAUSE")
    if len(data) != 60 or any(data[18:]):
        problems.append(f"PAUSE frame of {len(data)} bytes or non-zero padding")
    if not frame.good:
        problems.append(f"PAUSE frame with flags {frame.flags}")
    value = quanta(frame)
    if value is not None and not least <= value <= most:
        problems.append(f"PAUSE of {value} quanta, outside [{least}, {most}]")
    return problems


def sci_settings(check, channel, start, end):
    """SCI settings that the channel held between start and end."""
    events = []
    for c in check.meta["commands"]:
        if c["op"] == "spi_w" and c["id"] in check.r.spi_w:
            when = check.r.spi_w[c["id"]][2]
            if c["kind"] == "reset":
                events.append((when, False))
            index = reg.channel_register(channel, reg.CH_CONTROL) - c["addr"]
            if 0 <= index < len(c["values"]):
                events.append((when, bool(c["values"][index] & reg.CONTROL_SCI)))
        elif c["op"] == "osc_stop" and check.osc_time(c["id"]) is not None:
            events.append((check.osc_time(c["id"]), False))
    setting = False
    values = set()
    for when, value in sorted(events, key=lambda event: event[0]):
        if when > end:
            break
        if when >= start:
            values.add(setting)
        setting = value
    values.add(setting)
    return values


def peer_paused(check, channel):
    """Times from each PAUSE that the WAN peer sends the channel to the next
    barrier, when the backlog is gone again. The bounds assume a WAN TX that
    its peer does not pause."""
    barriers = sorted(end for _, end in check.r.barrier.values())
    windows = []
    for c in check.meta["commands"]:
        rx = check.r.rx.get(c["id"]) if c["op"] == "frame" and c["port"] == channel + 4 else None
        if rx is not None and rx.status == "sent" and sectag.is_pause(bytes.fromhex(c["data"])):
            windows.append((rx.t_first, next((t for t in barriers if t > rx.t_last), math.inf)))
    return windows


# BUSY TIME

class Busy:
    """Wire time of non-overlapping frames, summed up to any instant."""

    def __init__(self, frames):
        spans = sorted(wire(frame) for frame in frames)
        self.starts = [start for start, _ in spans]
        self.ends = [end for _, end in spans]
        self.before = [0]
        for start, end in spans:
            self.before.append(self.before[-1] + end - start)

    def upto(self, t):
        index = bisect.bisect_right(self.starts, t)
        if index == 0:
            return 0
        return self.before[index - 1] + min(t, self.ends[index - 1]) - self.starts[index - 1]

    def within(self, start, end):
        return self.upto(end) - self.upto(start)


# LINE RATE

def input_frames(check, port):
    frames = []
    for command in check.meta["commands"]:
        if command["op"] != "frame" or command["port"] != port:
            continue
        rx = check.r.rx.get(command["id"])
        if rx is not None and rx.status == "sent" and not sectag.is_pause(bytes.fromhex(command["data"])):
            frames.append(rx)
    return frames


def loaded_end(check, channel):
    """End of the last input frame of the stream that finishes first."""
    ends = [max(rx.t_last for rx in frames) for frames in
            (input_frames(check, channel), input_frames(check, channel + 4)) if frames]
    return min(ends, default=None)


def busy_share(frames, end):
    """Share of the wire that frames keep busy from the first one to end."""
    if not frames:
        return None
    start = frames[0].t_start
    if end - start < SHORTEST_WINDOW:
        return None
    return 100.0 * Busy(frames).within(start, end) / (end - start)


# HOOK FOR THE CHECKER

def run(check, limits=LIMITS):
    """PAUSE frames of every client TX and, in line-rate cases, the busy
    shares and the WAN rate bar. Failures go to check; returns report lines."""
    # Imported here because check.py imports this module.
    from tests.top.check import PAUSE_SOURCE_AGE

    r = check.r
    notes = check.meta.get("notes", {})
    windows = [(t, ready) for t, ready in check.reset_times if any(t == stop for _, stop in r.osc)]
    lines = []

    # PAUSE FRAMES
    counts = []
    for port in range(4):
        pauses = [frame for frame in r.tx[port] if frame.is_pause]
        data = [frame for frame in r.tx[port] if not frame.is_pause]
        exempt = peer_paused(check, port)
        bounded = [frame for frame in pauses if not any(a <= frame.t_start < b for a, b in exempt)]
        limited = {id(frame) for frame in bounded}
        for frame in pauses:
            # Cut by the PLL unlock, as for every other TX frame.
            if not frame.good and any(stop < frame.t_last < ready for stop, ready in windows):
                continue
            # The quanta were set at the request, which comes at most as
            # long before the frame as its source address does.
            settings = sci_settings(check, port, frame.t_start - PAUSE_SOURCE_AGE, frame.t_start)
            least = min(limits["quanta_min"][sci] for sci in settings)
            most = limits["quanta_max"] if id(frame) in limited else 0xFFFF
            for problem in format_problems(frame, least, most):
                check.fail(f"{NAMES[port]} PAUSE frame {frame.seq} at {frame.t_start / 1e6:.3f} us: {problem}")
        if not pauses:
            continue
        values = [quanta(frame) for frame in pauses if quanta(frame) is not None] or [None]
        text = f"{NAMES[port]} {len(pauses)} ({min(values)} to {max(values)} quanta"
        if len(bounded) < len(pauses):
            text += f", {len(pauses) - len(bounded)} while the WAN TX was paused"
        counts.append(text + ")")
    if counts:
        lines.append("PAUSE frames: " + ", ".join(counts))
    if notes.get("pause_while_held"):
        lines += pause_while_held(check)
    if any(c["op"] == "client_reaction" for c in check.meta["commands"]):
        lines += client_reaction(check)

    # BUSY SHARES AND DROPS
    rate = notes.get("line_rate")
    if rate is None:
        lines += plain_busy(r)
        return lines
    shares = {}
    drops = []
    for channel in range(4):
        end = loaded_end(check, channel)
        for port in (channel, channel + 4):
            shares[port] = busy_share(r.tx[port], end) if end is not None else None
        for inport, outport in ((channel, channel + 4), (channel + 4, channel)):
            sent = len(input_frames(check, inport))
            out = sum(1 for frame in r.tx[outport] if not frame.is_pause)
            drops.append(sent - out)
    if notes.get("overrun_seen"):
        lines += overrun_bound(check)
    figures = [f"{NAMES[port]} {shares[port]:.1f}%" if shares[port] is not None else f"{NAMES[port]} -"
               for port in range(8)]
    lines.append("TX busy while every input is loaded: " + ", ".join(figures))
    lines.append(f"frames dropped per channel: egress {' '.join(str(d) for d in drops[0::2])}, "
                 f"ingress {' '.join(str(d) for d in drops[1::2])}")
    if no_drop_expected(check):
        lines += no_drop(check, drops)
    bars = rate.get("wan_bar")
    if bars is not None:
        for port in range(4, 8):
            bar = bars[port - 4] if isinstance(bars, list) else bars
            if shares[port] is None:
                check.fail(f"{NAMES[port]}: no loaded window of {SHORTEST_WINDOW / 1e6:.0f} us to measure "
                           f"the WAN rate on")
            elif shares[port] < bar:
                check.fail(f"{NAMES[port]}: WAN TX busy {shares[port]:.1f}%, below the bar of {bar}%")
    return lines


# NO DROP

SHORTEST_KEPT_WAN = 65              # bytes with FCS


def no_drop_expected(check):
    """Specification, PAUSE, No drop: every WAN frame has 65 bytes or more
    and no client pauses the client TX."""
    lengths = [len(command["data"]) // 2 + 4 for command in check.meta["commands"]
               if command["op"] == "frame" and command["port"] >= 4]
    return lengths and min(lengths) >= SHORTEST_KEPT_WAN and not any(check.holds)


def no_drop(check, drops):
    """No frame lost at the pins in either direction, and InPktsOverrun read
    as zero wherever the channel counters were read."""
    for channel in range(4):
        for direction, lost in (("egress", drops[2 * channel]), ("ingress", drops[2 * channel + 1])):
            if lost:
                check.fail(f"ch{channel}: {lost} {direction} frames lost with every WAN frame of "
                           f"{SHORTEST_KEPT_WAN} bytes or more")
    index = reg.CHANNEL_COUNTERS.index("InPktsOverrun")
    reads = 0
    for ident, (addr, _, words, _) in sorted(check.r.spi_r.items()):
        channel, offset = divmod(addr - reg.STATS_BASE, reg.STATS_STRIDE)
        if not (0 <= channel < 4 and offset == 0 and len(words) == 2 * len(reg.CHANNEL_COUNTERS)):
            continue
        reads += 1
        overruns = words[2 * index] | words[2 * index + 1] << 32
        if overruns:
            check.fail(f"read {ident}: ch{channel} InPktsOverrun is {overruns} with every WAN frame of "
                       f"{SHORTEST_KEPT_WAN} bytes or more")
    if not reads:
        check.fail("no channel counters read, so InPktsOverrun is not checked")
    return [f"no drop: InPktsOverrun zero in {reads} counter reads"] if reads else []


# PAUSE FRAMES WHILE THE CLIENT HOLDS THE CLIENT TX

def pause_while_held(check):
    """A client TX held by its client still sends the framer's PAUSE frames
    (IEEE 802.3 Annex 31B), and egress at line rate needs them."""
    lines = []
    for port in range(4):
        for start, stop in check.holds[port]:
            sent = sum(1 for frame in check.r.tx[port] if frame.is_pause and start <= frame.t_start < stop)
            lines.append(f"{NAMES[port]} held for {(stop - start) / 1e6:.1f} us, {sent} PAUSE frames sent meanwhile")
            if not sent:
                check.fail(f"{NAMES[port]}: no PAUSE frame left while its client held it for "
                           f"{(stop - start) / 1e6:.1f} us from {start / 1e6:.3f} us")
    return lines


# CLIENT REACTION

PHY_DELAY = 2000                    # ps from a byte's start to its logged time at the RX pins
PIN_SLACK = 2 * BYTE                # the PHY model sees the end of our PAUSE frame up to 14 ns late


def client_reaction(check):
    """Frame starts of every client against its reaction rule: new frames
    until the reaction after the end of our PAUSE frame, none then until the
    return after the quanta. A client with a reaction must start frames in
    it, or the case does not exercise it."""
    from tests.top.check import PAUSE_QUANTUM

    settings = {c["port"]: (c["reaction_ns"] * 1000, c["return_ns"] * 1000)
                for c in check.meta["commands"] if c["op"] == "client_reaction"}
    lines = []
    for port in range(4):
        reaction, back = settings.get(port, (0, 0))
        ends = [(frame.t_last + BYTE, quanta(frame)) for frame in check.r.tx[port]
                if frame.is_pause and frame.good and quanta(frame) is not None]
        starts = sorted(check.r.rx[c["id"]].t_first - PHY_DELAY - (c["preamble"] + 1) * BYTE
                        for c in check.meta["commands"]
                        if c["op"] == "frame" and c["port"] == port and c["id"] in check.r.rx
                        and check.r.rx[c["id"]].status == "sent")

        # Pause of the client after each of our PAUSE frames, as the PHY model keeps it
        windows = []
        stop = until = 0.0
        for end, value in ends:
            if end >= until:
                stop = end + reaction
            until = end + back + value * PAUSE_QUANTUM
            windows.append((end, stop, until))
        skid = late = 0
        latest = 0.0
        for start in starts:
            index = bisect.bisect_left(windows, (start - PIN_SLACK,)) - 1
            if index < 0:
                continue
            end, stop, until = windows[index]
            if stop + PIN_SLACK < start < until - PIN_SLACK:
                late += 1
                check.fail(f"{NAMES[port]}: client frame began {(start - end) / 1e6:.3f} us after the end of a "
                           f"PAUSE frame, inside the pause from {(stop - end) / 1e6:.3f} to "
                           f"{(until - end) / 1e6:.3f} us")
            elif reaction and start <= stop + PIN_SLACK and start < until - PIN_SLACK:
                skid += 1
                latest = max(latest, start - end)
        if not ends:
            continue
        lines.append(f"{NAMES[port]} client behind {len(ends)} PAUSE frames: reaction {reaction / 1e6:.3f} us, "
                     f"{skid} frames begun in it (the latest {latest / 1e6:.3f} us after the PAUSE frame), "
                     f"{late} in the pause")
        if reaction and not skid:
            check.fail(f"{NAMES[port]}: no client frame began within the reaction of {reaction / 1e6:.3f} us "
                       f"after any of {len(ends)} PAUSE frames")
    return lines


# DROPS BESIDE 64-BYTE WAN INGRESS

# Words that the pins cannot place at a frame's start: two 64-byte frames
# still in the lane, the frame being sent and the read prefetch.
HOLD_FILL_SLACK = 70


def overrun_bound(check):
    """Specification, PAUSE, 64-byte WAN ingress: once the hold buffer is
    full, each PAUSE frame costs at most one ingress frame. Every frame lost
    must therefore come with a PAUSE frame, and the first one only once the
    frames waiting in the hold buffer come near its limit."""
    lines = []
    for channel in range(4):
        frames = [(command, check.r.rx[command["id"]]) for command in check.meta["commands"]
                  if command["op"] == "frame" and command["port"] == channel + 4
                  and (command.get("tag") or {}).get("plain") and command["id"] in check.r.rx]
        left = {}
        for frame in check.r.tx[channel]:
            if not frame.is_pause:
                left.setdefault(frame.data, frame.t_start)
        lost = []
        for command, rx in frames:
            plain = bytes.fromhex(command["tag"]["plain"])
            if padded(plain) not in left:
                lost.append(rx)
        # A PAUSE frame can only cost a frame that arrives after it.
        start = frames[0][1].t_first if frames else 0.0
        stop = lost[-1].t_first if lost else start
        pauses = [frame for frame in check.r.tx[channel] if frame.is_pause and start <= frame.t_start <= stop]
        text = f"{NAMES[channel + 4]} to {NAMES[channel]}: {len(lost)} ingress frames lost"
        if not lost:
            check.fail(f"{NAMES[channel]}: no ingress frame lost, so the hold buffer never reached its limit and "
                       f"the case checks nothing of this corner there")
        if len(lost) > len(pauses):
            check.fail(f"{NAMES[channel]}: {len(lost)} ingress frames lost against {len(pauses)} PAUSE frames "
                       f"before the last of them, above one per PAUSE frame")
        if lost:
            first = lost[0].t_first
            waiting = 0
            for command, rx in frames:
                plain = bytes.fromhex(command["tag"]["plain"])
                began = left.get(padded(plain))
                if rx.t_last < first and began is not None and began >= first:
                    waiting += (len(plain) + 1) // 2 + 1
            later = sum(1 for frame in pauses if frame.t_start >= first)
            text += (f", {len(pauses)} PAUSE frames up to the last loss, {later} of them after the first, which came "
                     f"at {first / 1e6:.1f} us with {waiting} words waiting")
            if waiting < HOLD_LIMIT_WORDS - HOLD_FILL_SLACK:
                check.fail(f"{NAMES[channel]}: first ingress frame lost with {waiting} words waiting for the client "
                           f"TX, below the hold buffer limit of {HOLD_LIMIT_WORDS}")
        lines.append(text)
    return lines


def plain_busy(r):
    rates = []
    for port in range(8):
        frames = [f for f in r.tx[port] if not f.is_pause]
        if len(frames) >= 20:
            busy = sum(len(f.data) + WIRE_EXTRA for f in frames) * BYTE
            span = frames[-1].t_last - frames[0].t_first + BYTE * 21
            rates.append(f"{NAMES[port]} {100.0 * busy / span:.1f}%")
    return ["TX busy between first and last frame: " + ", ".join(rates)] if rates else []
