import shlex
from pathlib import Path

from model import registers as reg
from model.framer import Framer
from tests.top.bench import Bench, Sa

CASES = Path(__file__).resolve().parents[1] / "cases"

COMMANDS = {
    "install-tx": reg.CMD_INSTALL_TX,
    "install-rx": reg.CMD_INSTALL_RX,
    "changeover": reg.CMD_CHANGEOVER,
    "invalidate-tx": reg.CMD_INVALIDATE_TX,
    "invalidate-rx": reg.CMD_INVALIDATE_RX,
}
REGISTERS = {"CH_STATUS": (reg.CH_STATUS, 1), "CH_CONTROL": (reg.CH_CONTROL, 1), "SA_AN": (reg.SA_AN, 1),
             "TX_PN0": (reg.TX_PN0_LO, 2), "TX_PN1": (reg.TX_PN1_LO, 2),
             "RX_PN0": (reg.RX_PN0_LO, 2), "RX_PN1": (reg.RX_PN1_LO, 2)}
SPACED_GAP = 2500                # bytes, 20 us between frames in the spaced repeat

# Cases whose expectations the untimed model cannot meet, by the
# specification's own account (Replay state and frame spacing: a peer that
# skips 2^32 PNs between two frames in the lane). Only their expect lines and
# the pin-level checks apply.
MODEL_DIFFERS = {"murphi-xpn-beyond-recovery-range"}


class CaseError(ValueError):
    pass


def paths():
    """Every case file, recognised by its first line."""
    return sorted(path for path in CASES.glob("*.txt")
                  if path.read_text().lstrip().startswith("case "))


def variants(path):
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields[:1] == ["variant"]:
            return {"both": ["STD", "XPN"], "std": ["STD"], "xpn": ["XPN"]}[fields[1]]
    return ["STD", "XPN"]


def spacings(path):
    text = path.read_text()
    return ["back-to-back", "spaced"] if any(line.split() == ["repeat", "spaced"] for line in text.splitlines()) \
        else ["back-to-back"]


class Translator:
    """Turns one case file into a scenario. Every line becomes stimulus, and
    every expect line becomes a check that the checker applies besides its
    comparison with the model."""

    def __init__(self, path, variant, spacing="back-to-back", seed=31):
        self.path = Path(path)
        self.variant = variant
        self.spacing = spacing
        self.bench = Bench(f"{self.path.stem}-{spacing}", variant, seed)
        self.s = self.bench.s
        self.checks = []
        self.control = [0] * 4
        self.rx = {}                  # (channel, slot) -> Sa installed for RX
        self.tx = {}
        self.shadow = {"tx": None, "rx": None}
        self.last_result = None       # id of the command or poll giving the last result
        self.pending = set()          # ports with frames since the last barrier
        self.last_frame = None
        self.next_words = []
        self.sent_out = {}            # channel -> ids of its client frames
        self.waited = False
        self.started = False

    def pn(self, text):
        if text == "last":
            return self.bench.pn_max
        return int(text, 0)

    def run(self):
        lines = [(number, line, shlex.split(line.split("#", 1)[0]))
                 for number, line in enumerate(self.path.read_text().splitlines(), 1)]
        lines = [line for line in lines if line[2]]
        for index, (number, line, words) in enumerate(lines):
            self.next_words = lines[index + 1][2] if index + 1 < len(lines) else []
            try:
                self.line(words)
            except (KeyError, IndexError, ValueError) as error:
                raise CaseError(f"{self.path.name}:{number}: {line.strip()} ({error})") from None
        self.settle()
        self.s.read_counters()
        self.s.notes["expect"] = self.checks
        self.s.notes["case_file"] = self.path.name
        if self.path.stem in MODEL_DIFFERS:
            self.s.notes["model_compare"] = False
        return self.s

    def start(self):
        if not self.started:
            self.bench.bring_up()
            self.started = True

    def settle(self):
        if self.pending:
            self.s.barrier()
            self.pending = set()

    def keyword(self, words, name, convert=int):
        index = words.index(name)
        return convert(words[index + 1])

    # LINES

    def line(self, words):
        head = words[0]
        if head in ("case", "model", "variant", "repeat"):
            return
        self.start()
        if head == "set":
            self.set_channel(words)
        elif head == "install":
            direction, channel, slot = words[1], self.keyword(words, "channel"), self.keyword(words, "slot")
            sa = self.bench.new_sa(self.keyword(words, "an"), self.keyword(words, "pn", self.pn))
            self.settle()
            self.bench.install(channel, direction, slot, sa, peer=False)
            (self.rx if direction == "rx" else self.tx)[(channel, slot)] = sa
            self.last_result = self.s.commands[-1]["id"]
        elif head == "shadow":
            sa = self.bench.new_sa(self.keyword(words, "an"), self.keyword(words, "pn", self.pn))
            self.shadow[words[1]] = sa
            self.s.shadow(sa)
        elif head == "command":
            self.settle()
            self.command(words[1:], "sync")
        elif head == "during":
            self.during(words[1:])
        elif head == "frame":
            self.frame(words)
        elif head == "expect":
            self.expect(words[1:])
        else:
            raise ValueError(f"unknown line {head}")

    def set_channel(self, words):
        channel = self.keyword(words, "channel")
        control = self.keyword(words, "control", lambda text: int(text, 0))
        window = self.keyword(words, "window")
        self.settle()
        self.control[channel] = control
        bench = self.bench
        mac = int.from_bytes(bench.mac[channel], "big")
        bench.channel_write(channel, reg.TX_SCI_HI, [bench.tx_sci[channel] >> 32, bench.tx_sci[channel] & 0xFFFFFFFF,
                                                     bench.rx_sci[channel] >> 32, bench.rx_sci[channel] & 0xFFFFFFFF,
                                                     window, mac >> 32, mac & 0xFFFFFFFF])
        bench.channel_write(channel, reg.CH_CONTROL, control)
        bench.wait_up([channel])

    def command(self, words, kind):
        code = COMMANDS[words[0]]
        channel, slot = self.keyword(words, "channel"), self.keyword(words, "slot")
        direction = "tx" if code == reg.CMD_INSTALL_TX else "rx" if code == reg.CMD_INSTALL_RX else None
        if direction and kind == "sync" and self.shadow[direction] is not None:
            (self.rx if direction == "rx" else self.tx)[(channel, slot)] = self.shadow[direction]
        self.s.sa_command(code, channel, slot, kind=kind)
        self.last_result = self.s.commands[-1]["id"]

    def during(self, words):
        """Send a command or reset while the last frame is in the framer."""
        if self.last_frame is None:
            raise ValueError("during without a frame")
        # The frame was held at its port. It is let go during the command's
        # own SPI transfer, so the command lands about half way through the
        # frame's time in the framer (56 bits to the end of the first word).
        port, length = self.last_frame
        if not self.waited:
            lead = 0.5 * (length + 8) * 8 + 400
            if lead <= 2200:
                self.s.release_at(port, 56 - round(lead / 40))
            else:
                self.s.release_at(port, 0)
                self.s.wait_ns(int(lead - 2260))
            self.waited = True
        if words[0] == "reset":
            self.s.write(reg.CONTROL, 1, kind="reset")
            self.s.flush()
            self.s.wait_ready(200)
            self.bench.clocks_present()
            self.pending = set()
            self.rx.clear()
            self.tx.clear()
        else:
            self.command(words[1:] if words[0] == "command" else words, "once")

    def frame(self, words):
        direction, channel = words[1], self.keyword(words, "channel")
        length = self.keyword(words, "length") if "length" in words else 64
        count = self.keyword(words, "count") if "count" in words else 1
        gap = 12 if self.spacing == "back-to-back" else SPACED_GAP
        port = channel if direction == "out" else channel + 4
        if self.next_words[:1] == ["during"]:
            self.s.hold(port)
        if direction == "out":
            for _ in range(count):
                data = self.bench.client_frame(length - 4, tagged=False)
                self.sent_out.setdefault(channel, []).append(self.s.frame(channel, data, gap=gap))
        else:
            an, pn = self.keyword(words, "an"), self.keyword(words, "pn", self.pn)
            for index in range(count):
                self.s.frame(port, self.wan_frame(channel, an, pn + index, length, "corrupt" in words), gap=gap)
        self.pending.add(port)
        self.last_frame = (port, length if direction == "out" else length + 32)
        self.waited = False

    def wan_frame(self, channel, an, pn, length, corrupt):
        """Far-end frame with the key of the RX SA that holds an."""
        sa = next((self.rx[(channel, slot)] for slot in (0, 1)
                   if (channel, slot) in self.rx and self.rx[(channel, slot)].an == an), None)
        if sa is None:
            sa = self.bench.new_sa(an)
        far = Framer(self.variant)
        bench = self.bench
        for offset, value in ((reg.TX_SCI_HI, bench.rx_sci[channel] >> 32),
                              (reg.TX_SCI_LO, bench.rx_sci[channel] & 0xFFFFFFFF),
                              (reg.CH_CONTROL, self.control[channel])):
            far.write(reg.channel_register(channel, offset), value)
        bench.shadow(far, Sa(sa.key, pn, an, sa.ssci, sa.salt))
        far.write(reg.SA_CMD, reg.sa_command(reg.CMD_INSTALL_TX, channel, 0))
        far.frame_in(channel, bench.client_frame(length - 4, tagged=False))
        frame = bytearray(far.frames_out(channel + 4)[0][0])
        if corrupt:
            frame[-20] ^= 0x01
        return bytes(frame)

    # EXPECTATIONS

    def expect(self, words):
        if "variant" in words and words[words.index("variant") + 1].upper() != self.variant:
            return
        if words[0] in ("either", "or"):
            alternative = self.conditions(words[1:])
            if words[0] == "either":
                self.checks.append({"kind": "either", "alternatives": [alternative]})
            else:
                self.checks[-1]["alternatives"].append(alternative)
        else:
            self.checks.extend(self.conditions(words))

    def conditions(self, words):
        conditions = []
        index = 0
        while index < len(words):
            word = words[index]
            if word == "result":
                conditions.append({"kind": "result", "command": self.last_result, "value": int(words[index + 1], 0)})
                index += 2
            elif word == "counter":
                channel, name, value = int(words[index + 2]), words[index + 3], int(words[index + 4], 0)
                self.settle()
                read = self.s.read(reg.channel_counter(channel, name), 2)
                conditions.append({"kind": "read", "read": read, "value": value, "mask": (1 << 64) - 1,
                                   "name": f"ch{channel} {name}"})
                index += 5
            elif word == "register":
                channel, name, value = int(words[index + 2]), words[index + 3], int(words[index + 4], 0)
                index += 5
                mask = (1 << 64) - 1
                if index < len(words) and words[index] == "mask":
                    mask = int(words[index + 1], 0)
                    index += 2
                offset, count = REGISTERS[name]
                self.settle()
                read = self.s.read(reg.channel_register(channel, offset), count)
                conditions.append({"kind": "read", "read": read, "value": value, "mask": mask,
                                   "name": f"ch{channel} {name}"})
            elif word == "out":
                channel = int(words[index + 2])
                an = int(words[words.index("an", index) + 1])
                start = words.index("pn", index) + 1
                pns = []
                while start < len(words) and words[start] not in ("result", "counter", "register", "out", "variant"):
                    pns.append(self.pn(words[start]))
                    start += 1
                self.settle()
                sources = self.sent_out.get(channel, [])[-len(pns):]
                if len(sources) != len(pns):
                    raise ValueError("more output frames expected than were sent")
                conditions.append({"kind": "out", "port": channel + 4, "sources": sources, "an": an, "pns": pns})
                index = start
            elif word == "variant":
                index += 2
            else:
                raise ValueError(f"unknown expectation {word}")
        return conditions


def build(path, variant, spacing="back-to-back"):
    return Translator(path, variant, spacing).run()


def short_cases():
    """Case factories for the short suite, one per file and spacing. A
    factory returns None for a variant that its file leaves out."""
    factories = {}
    for path in paths():
        for spacing in spacings(path):
            name = path.stem if spacing == "back-to-back" else f"{path.stem}-spaced"

            def factory(variant, path=path, spacing=spacing):
                return build(path, variant, spacing) if variant in variants(path) else None

            factories[name] = factory
    return factories
