import json
import os
import re
import sys

# Run by nextpnr-ecp5 --run on a routed design (--write JSON). Routing delays
# are nextpnr's own, cell delays are those that its critical path reports of
# the same run (KD_REPORT) give for each kind of arc.
sys.setrecursionlimit(20000)

STARTS = [
    ("reset copy", re.compile(r"^resets\.(path_copy|core_copies)\[[0-9]+\]\.")),
    ("reset synchronizer", re.compile(r"^(resets\.core_sync\.|resets\.tx_sync\[[0-9]+\]\.|.*\.rx_reset\.)")),
]
CORE_RESET_NET = "core_rst"

THROUGH_IN = {"A", "B", "C", "D", "M", "F1", "FCI", "FXA", "FXB", "A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1"}
THROUGH_OUT = {"F", "OFX", "FCO", "WADO0", "WADO1", "WADO2", "WADO3", "WDO0", "WDO1", "WDO2", "WDO3"}
BLOCK_PORT = re.compile(r"^(DI|AD|CE|OCE|WE|CS|RST)([AB])")

# ARC DELAYS
# An arc that no critical path of the run crosses takes the largest delay of
# its kind, and the path that uses it is marked as estimated.
with open(os.environ["KD_REPORT"]) as handle:
    report = json.load(handle)
logic = {}
setup = {}
clock_to_q = {}
for path in report["critical_paths"]:
    for segment in path["path"]:
        key = (segment["from"]["port"], segment["to"]["port"])
        if segment["type"] == "logic":
            logic[key] = max(logic.get(key, 0.0), segment["delay"])
        elif segment["type"] == "setup":
            setup[key[0]] = max(setup.get(key[0], 0.0), segment["delay"])
        elif segment["type"] == "clk-to-q":
            clock_to_q[key[0]] = max(clock_to_q.get(key[0], 0.0), segment["delay"])
if not logic or not setup or "Q" not in clock_to_q:
    raise RuntimeError("reset_paths: the report's critical paths give no logic, setup or clock-to-Q delay")
assumed = set()


def logic_delay(port_in, port_out):
    if (port_in, port_out) in logic:
        return logic[(port_in, port_out)]
    assumed.add("%s->%s" % (port_in, port_out))
    return max(logic.values())


def setup_delay(port):
    if port in setup:
        return setup[port]
    assumed.add("setup %s" % port)
    return max(setup.values())


# ENDPOINTS
def net_name(cell, port):
    for name, info in cell.ports:
        if str(name) == port and info.net is not None:
            return str(info.net.name)
    return None


def endpoint_clock(cell, port):
    """Clock net of a timing endpoint, "" for a cell that passes the signal
    on, None for an endpoint whose clock is not known here."""
    if cell.type == "TRELLIS_COMB":
        if port in THROUGH_IN:
            return ""
        return net_name(cell, "WCK")
    if cell.type == "TRELLIS_RAMW":
        return ""
    if cell.type == "TRELLIS_FF":
        return net_name(cell, "CLK")
    if cell.type == "DP16KD":
        match = BLOCK_PORT.match(port)
        return net_name(cell, "CLK" + match.group(2)) if match else None
    for clock_port in ("CLK", "CLK0", "SCLK"):
        name = net_name(cell, clock_port)
        if name is not None:
            return name
    return None


def outputs(cell):
    found = []
    for name, info in cell.ports:
        if str(name) in THROUGH_OUT and info.net is not None:
            found.append((str(name), info.net))
    return found


# LONGEST PATHS
# tail[(net, clock)] is the longest delay from the driver pin of net to a
# register input of clock, with the next step kept for the path listing.
tail = {}
counts = {"crossing": 0, "unclocked": 0}


def longest(net, clock):
    key = (net.name, clock)
    if key in tail:
        return tail[key][0]
    tail[key] = (None, None)
    best = (None, None)
    for user in net.users:
        route = ctx.getNetinfoRouteDelay(net, user) / 1000.0
        cell, port = user.cell, str(user.port)
        owner = endpoint_clock(cell, port)
        if owner is None:
            counts["unclocked"] += 1
            continue
        if owner != "":
            if owner != clock:
                counts["crossing"] += 1
                continue
            delay = route + setup_delay(port)
            if best[0] is None or delay > best[0]:
                best = (delay, ("end", cell.name, port, route))
            continue
        for port_out, next_net in outputs(cell):
            rest = longest(next_net, clock)
            if rest is None:
                continue
            delay = route + logic_delay(port, port_out) + rest
            if best[0] is None or delay > best[0]:
                best = (delay, ("through", cell.name, port, route, port_out, next_net))
    tail[key] = best
    return best[0]


def location(name):
    bel = ctx.cells[name].bel
    match = re.match(r"^X([0-9]+)/Y([0-9]+)/", str(bel or ""))
    return [int(match.group(1)), int(match.group(2))] if match else None


def listing(net, clock):
    steps = []
    while True:
        delay, step = tail[(net.name, clock)]
        if step[0] == "end":
            steps.append({"type": "routing", "net": net.name, "to": step[1], "port": step[2], "delay": step[3],
                          "loc": location(step[1])})
            steps.append({"type": "setup", "to": step[1], "port": step[2], "delay": delay - step[3],
                          "arc": "setup %s" % step[2]})
            return steps
        steps.append({"type": "routing", "net": net.name, "to": step[1], "port": step[2], "delay": step[3],
                      "loc": location(step[1])})
        steps.append({"type": "logic", "to": step[1], "port": step[4], "delay": logic_delay(step[2], step[4]),
                      "arc": "%s->%s" % (step[2], step[4])})
        net = step[5]


# START POINTS
starts = []
core_reset = None
for name, net in ctx.nets:
    if name == CORE_RESET_NET and net.driver.cell is not None:
        core_reset = net.driver.cell.name
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_FF":
        continue
    kind = "core reset" if name == core_reset else None
    for label, pattern in STARTS:
        if kind is None and pattern.search(name):
            kind = label
    if kind is not None:
        starts.append((name, kind, cell))

worst = {}
for name, kind, cell in starts:
    clock = net_name(cell, "CLK")
    out = None
    for port, info in cell.ports:
        if port == "Q":
            out = info.net
    if out is None or clock is None:
        continue
    rest = longest(out, clock)
    if rest is None:
        continue
    delay = clock_to_q["Q"] + rest
    if clock not in worst or delay > worst[clock]["delay"]:
        worst[clock] = {"delay": delay, "start": name, "class": kind, "loc": location(name),
                        "net": out.name}

for clock, path in worst.items():
    net = ctx.nets[path["net"]]
    steps = [{"type": "clk-to-q", "to": path["start"], "port": "Q", "delay": clock_to_q["Q"], "loc": path["loc"]}]
    path["segments"] = steps + listing(net, clock)
    path["estimated"] = sorted(set(step["arc"] for step in path["segments"] if step.get("arc") in assumed))

result = {
    "starts": [{"cell": name, "class": kind, "clock": net_name(cell, "CLK")} for name, kind, cell in starts],
    "paths": worst,
    "crossing_arcs": counts["crossing"],
    "unclocked_arcs": counts["unclocked"],
    "assumed_arcs": sorted(assumed),
}
with open(os.environ["KD_RESET_PATHS"], "w") as handle:
    json.dump(result, handle, indent=1)
print("reset_paths: %d start points, worst path for %d clocks" % (len(starts), len(worst)))
