#!/usr/bin/env python3

import argparse
import json
import re
import sys
from collections import defaultdict

# Every crossing endpoint must belong to one of these classes. Each is bounded
# by the shorter of the two clock periods.
CROSSING_CLASSES = [
    ("synchronizer", re.compile(r"(\.meta|_sync\.|sync\.stage|sync_meta)")),
    ("handshake data", re.compile(r"(dst_data|visible_ptr|visible_frames|host\.\w+_cdc)")),
    ("reset synchronizer", re.compile(r"(rx_reset\.chain|src_rst|dst_rst|rst_sync)")),
    ("quasi-static", re.compile(r"mac_addr_tx")),
    ("spi read hold", re.compile(r"word_cdc")),
]


def crossing_class(cell):
    for name, pattern in CROSSING_CLASSES:
        if pattern.search(cell):
            return name
    return None


def plain(clock):
    return re.sub(r"^\$glbnet\$", "", clock).replace("$TRELLIS_IO_IN", "")


def clock_of(event):
    match = re.match(r"(posedge|negedge)\s+(\S+)", event or "")
    if not match:
        return None
    return match.group(2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="nextpnr --report JSON written with --detailed-timing-report")
    parser.add_argument("--clocks", required=True, help="comma-separated list of clock net names that must be met")
    parser.add_argument("--crossings", help="write the crossing table here (tab separated)")
    parser.add_argument("--margin", type=float, default=0.0, help="ns kept free below each bound")
    arguments = parser.parse_args()

    with open(arguments.report) as handle:
        report = json.load(handle)
    for section in ("fmax", "detailed_net_timings", "utilization"):
        if section not in report:
            sys.exit("check_pnr: report has no %s section" % section)

    failures = 0

    # CLOCKS MET
    fmax = report["fmax"]
    wanted = [name for name in arguments.clocks.split(",") if name]
    period = {}
    for clock, figures in fmax.items():
        period[clock] = 1000.0 / figures["constraint"]
    for name in wanted:
        matches = [clock for clock in fmax if plain(clock) == name]
        if not matches:
            print("MISSING clock %s in report" % name)
            failures += 1
            continue
        for clock in matches:
            achieved = fmax[clock]["achieved"]
            constraint = fmax[clock]["constraint"]
            state = "met" if achieved >= constraint else "FAILED"
            if achieved < constraint:
                failures += 1
            print("clock %-16s %8.2f MHz achieved, %8.2f MHz constraint, %s" % (plain(clock), achieved, constraint, state))
    for clock in fmax:
        if plain(clock) not in wanted:
            print("UNEXPECTED clock %s in report" % clock)
            failures += 1

    # CROSSINGS
    rows = []
    for net in report["detailed_net_timings"]:
        source = clock_of(net.get("event"))
        if source is None:
            continue
        for endpoint in net.get("endpoints", []):
            destination = clock_of(endpoint.get("event"))
            if destination is None or destination == source:
                continue
            delay = max(endpoint["delay"])
            bound = min(period.get(source, 0.0), period.get(destination, 0.0)) - arguments.margin
            kind = crossing_class(endpoint["cell"])
            named = kind is not None
            direct = net["driver"].endswith("_Q") or "TRELLIS_FF" in net["driver"] or "DP16KD" in net["driver"]
            state = "ok"
            if not named:
                state = "UNLISTED"
            elif not direct and kind != "reset synchronizer":
                # A reset is asserted asynchronously, so an OR ahead of the
                # synchronizer is allowed there and nowhere else.
                state = "LOGIC"
            elif delay > bound:
                state = "SLOW"
            if state != "ok":
                failures += 1
            rows.append((source, destination, net["net"], endpoint["cell"], delay, bound, state, kind or "-"))

    by_pair = defaultdict(list)
    for row in rows:
        by_pair[(row[0], row[1])].append(row)
    for (source, destination), group in sorted(by_pair.items()):
        worst = max(group, key=lambda row: row[4])
        bad = [row for row in group if row[6] != "ok"]
        print("crossing %s -> %s: %d endpoints, worst %.3f ns (bound %.3f ns), %d bad"
              % (source, destination, len(group), worst[4], worst[5], len(bad)))
        for row in bad[:20]:
            print("  %s %s -> %s %.3f ns" % (row[6], row[2], row[3], row[4]))

    if arguments.crossings:
        with open(arguments.crossings, "w") as handle:
            handle.write("source\tdestination\tnet\tendpoint\tdelay_ns\tbound_ns\tstate\tclass\n")
            for row in rows:
                handle.write("%s\t%s\t%s\t%s\t%.3f\t%.3f\t%s\t%s\n" % row)

    print("check_pnr: %d passed, %d failed" % (len(rows) + len(wanted) - failures, failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
