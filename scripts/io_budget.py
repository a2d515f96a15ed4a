#!/usr/bin/env python3

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

import generated

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DATABASE = os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database")
CELLS = os.path.join(DATABASE, "ECP5", "timing", "speed_7", "cells.json")
FIGURES = os.path.join(ROOT, "runs", "io-figures.tsv")
SPECIFICATION = os.path.join(ROOT, "doc", "specification.rst")
DEVICE = ["--85k", "--package", "CABGA554", "--speed", "7"]

# INPUTS
# Times in ns. Every figure here is assumed, or taken from a standard or the
# vendor's data sheet. Other device figures come from the Trellis database and
# the routed runs.
INPUTS = {
    # RGMII receive, PHY RX delay on
    "phy_setup": 1.2,               # TsetupT, RGMII v2.0 internal delay, assumed for the PHY
    "phy_hold": 1.2,                # TholdT
    "board_skew": 0.1,              # trace mismatch, assumed
    "centered_setup": 0.52,         # tSU, GDDRX1_RX.SCLK.Centered, ECP5 data sheet
    "centered_hold": 0.52,          # tHO
    "centered_taps": 39,            # DEL_VALUE that nextpnr writes for SCLK_CENTERED
    "rx_margin": 0.3,

    # RGMII transmit
    "tx_skew_limit": 0.5,           # TskewT, RGMII v2.0
    "tx_tree_skew": 0.3,            # primary clock skew between I/O cells, assumed

    # SPI
    "sck_mhz": 25.0,                # assumed
    "sck_insertion_max": 3.5,       # primary clock, DCCA to register, assumed
    "sck_duty_min": 0.4,            # assumed
    "mosi_setup": 5.0,              # host, assumed
    "mosi_hold": 5.0,
    "cs_lead": 40.0,                # CS_N low to first SCK rising, assumed
    "cs_lag": 20.0,                 # last SCK falling to CS_N high, assumed
    "miso_limit": 15.0,             # MISO valid after SCK falling
    "miso_host_setup": 1.0,         # assumed

    # MDIO
    "core_mhz": 93.75,
    "mdc_half_cycles": 19,
    "mdio_setup": 10.0,             # IEEE 802.3 clause 22.3.4
    "mdio_hold": 10.0,
    "mdio_valid": 300.0,            # PHY output after MDC rising
    "mdio_rise": 100.0,             # release through the pull-up, assumed
    "sync_cycles": 2,
    "reset_cycles": 2,              # PHY_RESET_N and irq to the pins
}

TRELLIS = {
    "in25": ("PIO:IOTYPE=LVCMOS25", "PAD", "PADDI"),
    "in33": ("PIO:IOTYPE=LVCMOS33", "PAD", "PADDI"),
    "out25": ("PIO:IOTYPE=LVCMOS25", "PADDO", "PAD"),
    "out33": ("PIO:IOTYPE=LVCMOS33", "PADDO", "PAD"),
    "oddr": ("IOLOGIC:MODE=ODDRX1F", "CLK", "IOLDO"),
}

# SDF READING
INTERCONNECT = re.compile(r"\(INTERCONNECT (\S+) (\S+) \((\d+):\d+:(\d+)\)")
IOPATH = re.compile(r"\(IOPATH (\S+) (\S+) \((\d+):\d+:(\d+)\)")
SETUPHOLD = re.compile(r"\(SETUPHOLD \((?:posedge|negedge) (\S+)\) \((posedge|negedge) CLK\) "
                       r"\(\d+:\d+:(\d+)\) \(\d+:\d+:(\d+)\)\)")


def plain(name):
    return name.replace("\\", "")


def split_pin(pin):
    cell, _, port = pin.rpartition("/")
    return cell, port


class Routed:
    def __init__(self, sdf):
        self.driver = {}
        self.sinks = defaultdict(list)
        self.paths = defaultdict(list)
        self.checks = defaultdict(dict)
        self.kind = {}
        cell = kind = None
        with open(sdf) as handle:
            for line in handle:
                match = INTERCONNECT.search(line)
                if match:
                    source, sink = plain(match.group(1)), plain(match.group(2))
                    delay = (int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0)
                    self.driver[sink] = (source, delay)
                    self.sinks[source].append((sink, delay))
                    continue
                if "(CELLTYPE" in line:
                    kind = line.split('"')[1]
                elif "(INSTANCE" in line:
                    cell = plain(line.split("(INSTANCE", 1)[1].strip().rstrip(")").strip())
                    self.kind[cell] = kind
                else:
                    match = IOPATH.search(line)
                    if match:
                        delay = (int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0)
                        self.paths[cell].append((match.group(1), match.group(2), delay))
                        continue
                    match = SETUPHOLD.search(line)
                    if match:
                        setup, hold = int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0
                        self.checks[cell][match.group(1)] = (match.group(2), setup, hold)

    def wire(self, source, sink):
        for found, delay in self.sinks.get(source, []):
            if found == sink:
                return delay
        raise LookupError("no routed connection %s -> %s" % (source, sink))

    def drives(self, cell):
        return any(cell + "/" + output in self.sinks for _, output, _ in self.paths.get(cell, [])) or \
            any(self.sinks.get(cell + "/" + port) for port in ("F", "F0", "F1", "OFX", "OFX0", "OFX1", "FCO", "Q"))

    def clock_edge(self, cell):
        source, _ = self.driver.get(cell + "/CLK", (None, None))
        return source

    def forward(self, pin, memo=None):
        # Arrival (min, max) at every flip-flop or pad input reached from pin
        memo = {} if memo is None else memo
        if pin in memo:
            return memo[pin]
        result = {}
        for sink, (low, high) in self.sinks.get(pin, []):
            cell, port = split_pin(sink)
            if self.kind.get(cell) in ("TRELLIS_FF", "TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "DP16KD"):
                ends = {sink: (0.0, 0.0)}
            else:
                ends = {}
                arcs = [(output, delay) for input_port, output, delay in self.paths.get(cell, []) if input_port == port]
                if not arcs and self.drives(cell):
                    raise LookupError("no cell delay from %s" % sink)
                for output, (cell_low, cell_high) in arcs:
                    for end, (a, b) in self.forward(cell + "/" + output, memo).items():
                        ends[end] = (cell_low + a, cell_high + b)
            for end, (a, b) in ends.items():
                old = result.get(end, (a + low, b + high))
                result[end] = (min(old[0], a + low), max(old[1], b + high))
        memo[pin] = result
        return result

    def backward(self, pin, memo=None):
        # Startpoints (flip-flop Q) of pin with their delay (min, max) to pin
        memo = {} if memo is None else memo
        if pin in memo:
            return memo[pin]
        result = {}
        if pin not in self.driver:
            raise LookupError("pin %s has no driver in the routed design" % pin)
        source, (low, high) = self.driver[pin]
        cell, port = split_pin(source)
        if self.kind.get(cell) == "TRELLIS_FF":
            (q_low, q_high), = [delay for input_port, output, delay in self.paths[cell] if input_port == "CLK"]
            result[cell] = (q_low + low, q_high + high)
        else:
            arcs = [(input_port, delay) for input_port, output, delay in self.paths.get(cell, []) if output == port]
            if not arcs:
                raise LookupError("no cell delay to %s" % source)
            for input_port, (cell_low, cell_high) in arcs:
                for start, (a, b) in self.backward(cell + "/" + input_port, memo).items():
                    old = result.get(start, (a + cell_low + low, b + cell_high + high))
                    result[start] = (min(old[0], a + cell_low + low), max(old[1], b + cell_high + high))
        memo[pin] = result
        return result


def span(values):
    values = list(values)
    if not values:
        raise LookupError("empty set of routed delays")
    return min(low for low, _ in values), max(high for _, high in values)


# FIGURES OF ONE ROUTED RUN
def rx_pins(port):
    return ["rgmii_rxd[%d]" % (4 * port + bit) for bit in range(4)] + ["rgmii_rx_ctl[%d]" % port]


def tx_pins(port):
    return ["rgmii_txd[%d]" % (4 * port + bit) for bit in range(4)] + ["rgmii_tx_ctl[%d]" % port,
                                                                        "rgmii_txc[%d]" % port]


def expected_figures():
    names = {"spi.sck_to_dcc", "spi.sck_tree", "spi.mosi_in", "spi.mosi_fabric", "spi.cs_n_falling",
             "spi.miso_out", "reset.out", "irq.out"}
    for port in range(8):
        names |= {"rx%d.clock_to_dcc" % port, "rx%d.clock_tree" % port, "rx%d.data_to_iddr" % port,
                  "rx%d.delay_taps" % port,
                  "tx%d.clock_tree" % port, "tx%d.oddr_to_pad" % port, "tx%d.oddr_to_pad_skew" % port}
    for bus in range(2):
        names |= {"mdio%d.mdc_out" % bus, "mdio%d.drive_out" % bus, "mdio%d.mdio_in" % bus}
    return names


def parameter(cells, cell, name):
    value = cells.get(cell, {}).get("parameters", {}).get(name)
    if value is None:
        raise LookupError("routed cell %s has no parameter %s" % (cell, name))
    return int(value, 2) if set(value) <= {"0", "1"} else int(value)


def figures_of(routed, cells):
    figures = {}
    for port in range(8):
        clock = "rgmii_rxc[%d]" % port
        buffer = "$gbuf$%s$TRELLIS_IO_IN" % clock
        figures["rx%d.clock_to_dcc" % port] = routed.wire(clock + "$tr_io/O", buffer + "/CLKI")
        figures["rx%d.clock_tree" % port] = span(routed.wire(buffer + "/CLKO", pin + "$tr_io$IOL/CLK")
                                                 for pin in rx_pins(port))
        figures["rx%d.data_to_iddr" % port] = span(routed.wire(pin + "$tr_io/O", pin + "$tr_io$IOL/PADDI")
                                                   for pin in rx_pins(port))
        taps = [parameter(cells, pin + "$tr_io$IOL", "DELAY.DEL_VALUE") for pin in rx_pins(port)]
        figures["rx%d.delay_taps" % port] = (min(taps), max(taps))
        figures["tx%d.clock_tree" % port] = span(routed.wire("$gbuf$clk_tx/CLKO", pin + "$tr_io$IOL/CLK")
                                                 for pin in tx_pins(port))
        lows, highs = zip(*[routed.wire(pin + "$tr_io$IOL/IOLDO", pin + "$tr_io/IOLDO") for pin in tx_pins(port)])
        figures["tx%d.oddr_to_pad" % port] = (min(lows), max(highs))
        figures["tx%d.oddr_to_pad_skew" % port] = (0.0, max(highs) - min(lows))

    # SPI
    sck = "$gbuf$spi_sck$TRELLIS_IO_IN"
    figures["spi.sck_to_dcc"] = routed.wire("spi_sck$tr_io/O", sck + "/CLKI")
    figures["spi.sck_tree"] = span(delay for sink, delay in routed.sinks[sck + "/CLKO"])
    registers, fabric = [], 0
    for end, (low, high) in routed.forward("spi_mosi$tr_io/O").items():
        if routed.kind.get(split_pin(end)[0]) not in ("IOLOGIC", "SIOLOGIC"):
            fabric += 1
            continue
        registers.append((low, high))
    figures["spi.mosi_in"] = span(registers)
    figures["spi.mosi_fabric"] = (fabric, fabric)
    falling = []
    for end, (low, high) in routed.forward("spi_cs_n$tr_io/O").items():
        cell, port = split_pin(end)
        if routed.clock_edge(cell) != sck + "/CLKO":
            continue
        edge, setup, hold = routed.checks[cell][port]
        if edge != "negedge":
            raise LookupError("CS_N reaches %s, which is clocked on the rising SCK edge" % cell)
        falling.append((low - hold, high + setup))
    figures["spi.cs_n_falling"] = span(falling)
    starts = {cell: delay for cell, delay in routed.backward("spi_miso$tr_io/I").items()
              if routed.clock_edge(cell) == sck + "/CLKO"}
    figures["spi.miso_out"] = span(starts.values())

    # MDIO, RESETS, INTERRUPT
    for bus, owner in ((0, "mdio_client"), (1, "mdio_wan")):
        figures["mdio%d.mdc_out" % bus] = span(routed.backward("mdc[%d]$tr_io/I" % bus).values())
        figures["mdio%d.drive_out" % bus] = span(routed.backward("mdio[%d]$tr_io/T" % bus).values())
        meta = owner + ".mdio_to_core.meta_TRELLIS_FF_Q"
        low, high = routed.wire("mdio[%d]$tr_io/O" % bus, meta + "/M")
        _, setup, hold = routed.checks[meta]["M"]
        figures["mdio%d.mdio_in" % bus] = (low - hold, high + setup)
    figures["reset.out"] = span(delay for port in range(8)
                                for delay in routed.backward("phy_reset_n[%d]$tr_io/I" % port).values())
    figures["irq.out"] = span(routed.backward("irq$tr_io/I").values())
    return figures


def run_name(label, run):
    return "%s/%s" % (label, os.path.basename(os.path.normpath(run)))


def extract(arguments):
    if not re.fullmatch(r"[\w.-]+", arguments.label):
        sys.exit("io_budget: label %r must be one word without a slash" % arguments.label)
    names = [run_name(arguments.label, run) for run in arguments.runs]
    if len(set(names)) != len(names):
        sys.exit("io_budget: two run folders share a name: %s" % " ".join(names))
    rows = []
    for run in arguments.runs:
        label = run_name(arguments.label, run)
        routed_json = os.path.join(run, "routed.json")
        if not os.path.exists(routed_json):
            sys.exit("io_budget: %s has no routed.json" % run)
        with tempfile.TemporaryDirectory(prefix="io_budget_") as folder:
            sdf = os.path.join(folder, "routed.sdf")
            command = ["nextpnr-ecp5"] + DEVICE + ["--json", routed_json, "--no-pack", "--no-place", "--no-route",
                                                   "--sdf", sdf, "--log", os.path.join(folder, "sdf.log")]
            done = subprocess.run(command, stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True)
            if done.returncode != 0 or not os.path.exists(sdf):
                sys.exit("io_budget: nextpnr could not write the SDF of %s\n%s" % (run, done.stderr[-2000:]))
            try:
                with open(routed_json) as handle:
                    modules = json.load(handle)["modules"]
                cells = next(iter(modules.values()))["cells"] if len(modules) == 1 else modules["kd_top"]["cells"]
                figures = figures_of(Routed(sdf), cells)
            except (LookupError, KeyError, ValueError) as fault:
                sys.exit("io_budget: %s: %s" % (run, fault))
        print("%s: %d figures" % (label, len(figures)))
        for name in sorted(figures):
            low, high = figures[name]
            rows.append("%s\t%s\t%.3f\t%.3f" % (label, name, low, high))

    # The file holds the runs of one extract only, so a release rewrites it
    # whole and no figure of an older commit stays behind.
    with open(arguments.figures, "w") as handle:
        handle.write("# generated by scripts/io_budget.py extract from the routed runs, ns\n")
        handle.write("# runs\t%s\n" % " ".join(names))
        handle.write("# run\tfigure\tmin\tmax\n")
        for line in sorted(rows):
            handle.write(line + "\n")


# BUDGET
class Budget:
    def __init__(self, values, figures):
        self.v = values
        self.figures = figures
        self.blocks = {}
        self.checks = []
        with open(CELLS) as handle:
            cells = json.load(handle)
        self.cell = {}
        for key, (kind, source, sink) in TRELLIS.items():
            arcs = [arc for arc in cells[kind] if arc["type"] == "IOPath"
                    and arc["from_pin"] == source and arc["to_pin"] == sink]
            if len(arcs) != 1:
                raise LookupError("Trellis database has no %s %s -> %s" % (kind, source, sink))
            delays = arcs[0]["rising"] + arcs[0]["falling"]
            self.cell[key] = (min(delays) / 1000.0, max(delays) / 1000.0)
        # nextpnr gives the SIOLOGIC of the top and bottom banks no input
        # register check, so MOSI takes the figures of the IOLOGIC's.
        arcs = [arc for arc in cells["IOLOGIC:MODE=IREG"] if arc["type"] == "SetupHold" and arc["pin"] == "DI"]
        if len(arcs) != 1:
            raise LookupError("Trellis database has no IREG setup and hold")
        self.ireg_setup = max(arcs[0]["setup"]) / 1000.0
        self.ireg_hold = max(arcs[0]["hold"]) / 1000.0

    def check(self, name, ok, detail):
        self.checks.append((name, bool(ok), detail))

    def worst(self, pattern):
        # Extremes of a figure over every run, with the run of the maximum
        found = [(run, low, high) for (run, name), (low, high) in self.figures.items() if re.fullmatch(pattern, name)]
        if not found:
            raise LookupError("no routed figure matches %s" % pattern)
        runs = {run for run, _ in self.figures}
        for run in runs:
            if not any(name_run == run for name_run, _, _ in found):
                raise LookupError("run %s has no figure %s" % (run, pattern))
        top = max(found, key=lambda item: item[2])
        return min(item[1] for item in found), top[2], top[0]

    def table(self, block, header, rows):
        widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
        rule = " ".join("=" * width for width in widths)
        lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
        for row in rows:
            lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
        lines.append(rule)
        self.blocks.setdefault(block, []).append("\n".join(lines))

    # RGMII RECEIVE
    # The data sheet gives the setup and hold at the pins of the centered
    # interface, clock path and input delay included. The routed figures only
    # show that each port is built as that interface.
    def receive(self):
        v = self.v
        valid = (v["phy_setup"] - v["board_skew"], v["phy_hold"] - v["board_skew"])
        setup = valid[0] - v["centered_setup"]
        hold = valid[1] - v["centered_hold"]
        rows = [
            ("PHY, RX delay on", "%.3f" % v["phy_setup"], "%.3f" % v["phy_hold"], "RGMII v2.0, assumed"),
            ("board skew", "%.3f" % v["board_skew"], "%.3f" % v["board_skew"], "assumed"),
            ("valid at our pins", "%.3f" % valid[0], "%.3f" % valid[1], "derived"),
            ("GDDRX1_RX.SCLK.Centered", "%.3f" % v["centered_setup"], "%.3f" % v["centered_hold"],
             "ECP5 data sheet"),
            ("margin", "%.3f" % setup, "%.3f" % hold, "derived"),
        ]
        self.table("rgmii_rx", ("Figure, ns", "Setup", "Hold", "Source"), rows)
        self.check("RGMII RX setup margin", setup >= v["rx_margin"], "%.3f ns, at least %.2f" % (setup, v["rx_margin"]))
        self.check("RGMII RX hold margin", hold >= v["rx_margin"], "%.3f ns, at least %.2f" % (hold, v["rx_margin"]))

        to_dcc = self.worst(r"rx\d\.clock_to_dcc")
        tree = self.worst(r"rx\d\.clock_tree")
        data = self.worst(r"rx\d\.data_to_iddr")
        taps = self.worst(r"rx\d\.delay_taps")
        rows = [
            ("RXC buffer to DCCA, ns", "%.3f" % to_dcc[0], "%.3f" % to_dcc[1], "routed, %s" % to_dcc[2]),
            ("DCCA to IDDRX1F clock, ns", "%.3f" % tree[0], "%.3f" % tree[1], "routed, %s" % tree[2]),
            ("data buffer to IDDRX1F, ns", "%.3f" % data[0], "%.3f" % data[1], "routed, %s" % data[2]),
            ("DELAYG taps", "%d" % taps[0], "%d" % taps[1], "routed, %s" % taps[2]),
        ]
        self.table("rgmii_rx", ("Routed path", "Min", "Max", "Source"), rows)
        self.check("RGMII RX clock on the primary network", tree[1] == 0.0,
                   "DCCA to IDDRX1F %.3f ns in the routed model" % tree[1])
        self.check("RGMII RX delay in the SCLK_CENTERED mode",
                   taps[0] == taps[1] == v["centered_taps"], "%d to %d taps" % (taps[0], taps[1]))

    # RGMII TRANSMIT
    def transmit(self):
        v = self.v
        tree = self.worst(r"tx\d\.clock_tree")
        route = self.worst(r"tx\d\.oddr_to_pad")
        spread = self.worst(r"tx\d\.oddr_to_pad_skew")
        skew = spread[1] + v["tx_tree_skew"]
        limit = v["tx_skew_limit"] - v["board_skew"]
        launch = (self.cell["oddr"][0] + route[0] + self.cell["out25"][0],
                  self.cell["oddr"][1] + route[1] + self.cell["out25"][1])
        rows = [
            ("ODDRX1F clock to output", "%.3f" % self.cell["oddr"][0], "%.3f" % self.cell["oddr"][1], "Trellis database"),
            ("ODDRX1F to pad buffer", "%.3f" % route[0], "%.3f" % route[1], "routed, %s" % route[2]),
            ("output buffer, LVCMOS25", "%.3f" % self.cell["out25"][0], "%.3f" % self.cell["out25"][1],
             "Trellis database"),
            ("clk_tx edge to pin", "%.3f" % launch[0], "%.3f" % launch[1], "derived"),
            ("DCCA to ODDRX1F clock", "%.3f" % tree[0], "%.3f" % tree[1], "routed, %s" % tree[2]),
            ("routed spread in one port", "", "%.3f" % spread[1], "routed, %s" % spread[2]),
            ("clock skew between I/O cells", "", "%.3f" % v["tx_tree_skew"], "assumed"),
            ("pin skew in one port", "", "%.3f" % skew, "derived"),
            ("allowed at our pins", "", "%.3f" % limit, "RGMII v2.0 less board"),
            ("margin", "%.3f" % (limit - skew), "", "derived"),
        ]
        self.table("rgmii_tx", ("Figure, ns", "Min", "Max", "Source"), rows)
        self.check("RGMII TX skew", skew <= limit, "%.3f ns against %.3f" % (skew, limit))

    # SPI
    # MOSI is taken by its I/O register at the rising edge, so its setup holds
    # for any SCK insertion down to zero. Every other SCK register works at the
    # falling edge, the first of them one high time after the first rising edge.
    def spi(self):
        v = self.v
        period = 1000.0 / v["sck_mhz"]
        shortest = period * v["sck_duty_min"]   # high or low time
        buffer = self.cell["in33"]
        to_dcc = self.worst(r"spi\.sck_to_dcc")
        tree = self.worst(r"spi\.sck_tree")
        clock = (buffer[0] + to_dcc[0] + tree[0],
                 buffer[1] + to_dcc[1] + max(tree[1], v["sck_insertion_max"]))
        mosi = self.worst(r"spi\.mosi_in")
        fabric = self.worst(r"spi\.mosi_fabric")
        select = self.worst(r"spi\.cs_n_falling")
        miso = self.worst(r"spi\.miso_out")
        out = self.cell["out33"]
        mosi_setup = v["mosi_setup"] + clock[0] - buffer[1] - mosi[1] - self.ireg_setup
        mosi_hold = v["mosi_hold"] + buffer[0] + mosi[0] - self.ireg_hold - clock[1]
        select_lead = v["cs_lead"] + shortest + clock[0] - buffer[1] - select[1]
        select_lag = v["cs_lag"] + buffer[0] + select[0] - clock[1]
        miso_valid = clock[1] + miso[1] + out[1]
        rows = [
            ("SCK pin to register clock", "%.3f" % clock[0], "%.3f" % clock[1], "derived, insertion 0 to %.1f" %
             v["sck_insertion_max"]),
            ("MOSI pin to I/O register", "%.3f" % (buffer[0] + mosi[0]), "%.3f" % (buffer[1] + mosi[1]),
             "routed, %s" % mosi[2]),
            ("I/O register setup, hold", "%.3f" % self.ireg_setup, "%.3f" % self.ireg_hold,
             "Trellis database, IREG"),
            ("CS_N pin to flip-flop, with recovery, removal", "%.3f" % (buffer[0] + select[0]),
             "%.3f" % (buffer[1] + select[1]), "routed, %s" % select[2]),
            ("SCK falling to MISO pin", "%.3f" % (clock[0] + miso[0] + out[0]), "%.3f" % miso_valid,
             "routed, %s" % miso[2]),
            ("MOSI setup margin", "%.3f" % mosi_setup, "", "host %.0f ns" % v["mosi_setup"]),
            ("MOSI hold margin", "%.3f" % mosi_hold, "", "host %.0f ns" % v["mosi_hold"]),
            ("CS_N lead margin", "%.3f" % select_lead, "", "host %.0f ns" % v["cs_lead"]),
            ("CS_N lag margin", "%.3f" % select_lag, "", "host %.0f ns" % v["cs_lag"]),
            ("MISO margin", "%.3f" % (v["miso_limit"] - miso_valid), "", "limit %.0f ns" % v["miso_limit"]),
        ]
        self.table("spi", ("Figure, ns", "Min", "Max", "Source"), rows)
        self.check("SPI MOSI in its I/O register only", fabric[1] == 0,
                   "%d fabric registers take MOSI" % fabric[1])
        for name, margin in (("MOSI setup", mosi_setup), ("MOSI hold", mosi_hold), ("CS_N lead", select_lead),
                             ("CS_N lag", select_lag), ("MISO valid", v["miso_limit"] - miso_valid),
                             ("MISO host setup", shortest - miso_valid - v["miso_host_setup"])):
            self.check("SPI %s margin" % name, margin >= 0, "%.3f ns" % margin)

    # MDIO AND RESETS
    def mdio(self):
        v = self.v
        cycle = 1000.0 / v["core_mhz"]
        half = v["mdc_half_cycles"] * cycle
        out = self.cell["out25"]
        mdc = self.worst(r"mdio\d\.mdc_out")
        drive = self.worst(r"mdio\d\.drive_out")
        sample = self.worst(r"mdio\d\.mdio_in")
        mdc_pin = (mdc[0] + out[0], mdc[1] + out[1])
        drive_pin = (drive[0] + out[0], drive[1] + out[1])
        out_setup = half - (drive_pin[1] - mdc_pin[0]) - v["mdio_rise"] - v["mdio_setup"]
        out_hold = half - (mdc_pin[1] - drive_pin[0]) - v["mdio_hold"]
        lead = (v["sync_cycles"] * cycle + mdc_pin[0] + self.cell["in25"][0] + sample[0],
                v["sync_cycles"] * cycle + mdc_pin[1] + self.cell["in25"][1] + sample[1])
        in_setup = 2 * half - lead[1] - v["mdio_valid"]
        in_hold = lead[0]
        reset = self.worst(r"reset\.out")
        reset_pin = reset[1] + out[1]
        interrupt = self.worst(r"irq\.out")
        interrupt_pin = interrupt[1] + self.cell["out33"][1]
        rows = [
            ("core clock to MDC pin", "%.3f" % mdc_pin[0], "%.3f" % mdc_pin[1], "routed, %s" % mdc[2]),
            ("core clock to MDIO pin", "%.3f" % drive_pin[0], "%.3f" % drive_pin[1], "routed, %s" % drive[2]),
            ("MDIO sample ahead of MDC rising", "%.3f" % lead[0], "%.3f" % lead[1], "routed, %s" % sample[2]),
            ("MDIO out setup margin", "%.1f" % out_setup, "", "PHY %.0f ns, rise %.0f ns" % (v["mdio_setup"],
                                                                                          v["mdio_rise"])),
            ("MDIO out hold margin", "%.1f" % out_hold, "", "PHY %.0f ns" % v["mdio_hold"]),
            ("MDIO in setup margin", "%.1f" % in_setup, "", "PHY valid %.0f ns" % v["mdio_valid"]),
            ("MDIO in hold margin", "%.1f" % in_hold, "", "PHY hold 0 ns"),
            ("register to PHY reset pin", "", "%.3f" % reset_pin, "routed, %s" % reset[2]),
            ("irq flip-flop to pin", "", "%.3f" % interrupt_pin, "routed, %s" % interrupt[2]),
        ]
        self.table("mdio", ("Figure, ns", "Min", "Max", "Source"), rows)
        for name, margin in (("MDIO out setup", out_setup), ("MDIO out hold", out_hold),
                             ("MDIO in setup", in_setup), ("MDIO in hold", in_hold),
                             ("PHY reset", v["reset_cycles"] * cycle - reset_pin),
                             ("irq, one cycle after its status", (v["reset_cycles"] - 1) * cycle - interrupt_pin)):
            self.check("%s margin" % name, margin >= 0, "%.1f ns" % margin)

    def run(self):
        for part in (self.receive, self.transmit, self.spi, self.mdio):
            try:
                part()
            except LookupError as fault:
                self.check(part.__name__, False, str(fault))


def load_figures(path):
    figures = {}
    listed = None
    if not os.path.exists(path):
        raise LookupError("figures file %s is missing" % path)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("# runs\t"):
                if listed is not None:
                    raise LookupError("%s:%d: a second list of runs" % (path, number))
                listed = line.rstrip("\n").split("\t", 1)[1].split()
                continue
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            try:
                run, name, low, high = fields
                figures[(run, name)] = (float(low), float(high))
            except ValueError:
                raise LookupError("%s:%d: cannot read %r" % (path, number, line.rstrip("\n")))
    if not figures:
        raise LookupError("figures file %s holds no figures" % path)
    if not listed:
        raise LookupError("figures file %s does not list the runs that extract was given" % path)

    # One release, every run it was given, both variants of every seed
    runs = {run for run, _ in figures}
    labels = sorted({run.split("/", 1)[0] for run in runs | set(listed)})
    if len(labels) != 1:
        raise LookupError("figures of more than one label: %s" % ", ".join(labels))
    if runs != set(listed):
        missing = sorted(set(listed) - runs) or ["none"]
        unlisted = sorted(runs - set(listed)) or ["none"]
        raise LookupError("runs without figures: %s; figures of runs not listed: %s" % (
            ", ".join(missing), ", ".join(unlisted)))
    seeds = defaultdict(set)
    for run in runs:
        variant, _, seed = run.split("/", 1)[-1].rpartition("-")
        seeds[variant].add(seed)
    if set(seeds) != {"std", "xpn"} or seeds["std"] != seeds["xpn"]:
        raise LookupError("runs are not both variants of the same seeds: %s" % ", ".join(sorted(runs)))
    expected = expected_figures()
    for run in sorted(runs):
        names = {name for name_run, name in figures if name_run == run}
        if names != expected:
            missing = sorted(expected - names) or ["none"]
            unknown = sorted(names - expected) or ["none"]
            raise LookupError("run %s: missing %s, unknown %s" % (run, ", ".join(missing), ", ".join(unknown)))
    return figures


def main():
    parser = argparse.ArgumentParser(description="I/O timing budgets from the routed runs.")
    parser.add_argument("--figures", default=FIGURES, help="routed figures (default runs/io-figures.tsv)")
    commands = parser.add_subparsers(dest="command", required=True)
    take = commands.add_parser("extract", help="read the routed figures of runs into the figures file")
    take.add_argument("--label", required=True, help="prefix of the run names, such as the commit")
    take.add_argument("runs", nargs="+", help="release run folders holding routed.json")
    for name in ("check", "write", "print"):
        command = commands.add_parser(name)
        command.add_argument("--set", action="append", default=[], metavar="NAME=VALUE", help="override one input")
        command.add_argument("--doc", default=SPECIFICATION)
    arguments = parser.parse_args()

    if arguments.command == "extract":
        extract(arguments)
        return

    values = dict(INPUTS)
    for item in arguments.set:
        name, _, text = item.partition("=")
        if name not in values or not text:
            parser.error("unknown input or missing value: %s" % item)
        values[name] = type(values[name])(float(text))

    try:
        budget = Budget(values, load_figures(arguments.figures))
    except (LookupError, OSError, KeyError) as fault:
        print("FAIL figures: %s" % fault)
        sys.exit(1)
    budget.run()

    if arguments.command == "print":
        for block, tables in budget.blocks.items():
            begin, end = generated.markers("io_budget.py", block)
            print(begin + "\n\n" + "\n\n".join(tables) + "\n\n" + end + "\n")
    if arguments.command == "write":
        generated.rewrite("io_budget.py", arguments.doc, budget.blocks)
    if arguments.command == "check":
        faults = generated.compare("io_budget.py", arguments.doc, budget.blocks)
        for fault in faults:
            budget.check("generated tables", False, fault)
        if not faults:
            budget.check("generated tables match %s" % os.path.relpath(arguments.doc, ROOT), True,
                         "%d blocks" % len(budget.blocks))

    failed = 0
    for name, ok, detail in budget.checks:
        print("%-4s %s: %s" % ("ok" if ok else "FAIL", name, detail))
        failed += not ok
    print("io_budget: %d passed, %d failed" % (len(budget.checks) - failed, failed))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
