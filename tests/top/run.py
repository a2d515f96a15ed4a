import argparse
import json
import sys
import time
from concurrent.futures import ThreadPoolExecutor

from tests.top import cases, sim
from tests.top.check import Check, parse_results
from tests.top.scenario import load

SUITES = {"short": cases.SHORT, "long": cases.LONG, "smoke": cases.SMOKE}
# Per case. The four-state smoke run under Icarus took 854 to 900 s on a
# loaded machine, so smoke gets room for it.
WALL_SECONDS = {"short": 900, "smoke": 2400, "long": 4 * 3600}


def run_case(name, factory, variant, simulator, image, folder, wall_limit):
    """Generate, simulate and check one case. Returns a result record."""
    started = time.time()
    scenario = factory(variant)
    if scenario is None:
        return None
    directory = scenario.save(folder / name)
    meta = load(directory)
    text, wall, code = sim.run(image, directory, meta["timeout_us"], meta["frame_bytes"],
                               wall_limit=wall_limit)
    results = parse_results(text)
    check = Check(meta, results)
    passed = check.run()
    record = {
        "case": name, "variant": variant, "simulator": simulator, "passed": passed,
        "failures": check.failures, "summary": check.summary(),
        "sim_us": last_time(results) / 1e6, "wall_s": wall, "total_s": time.time() - started,
        "latency": check.latency_report,
    }
    (directory / "check.json").write_text(json.dumps(record, indent=1))
    return record


def last_time(results):
    """Simulated time of the last record, for runs that stopped early."""
    if results.ended:
        return results.end_time
    times = [t for t, *_ in results.ready.values()] + [t for _, t in results.barrier.values()]
    times += [frame.t_last for frames in results.tx for frame in frames]
    times += [rx.t_last for rx in results.rx.values()]
    return max(times, default=0.0)


def report(record, limit=12):
    status = "PASS" if record["passed"] else "FAIL"
    speed = record["sim_us"] / record["wall_s"] if record["wall_s"] else 0.0
    lines = [f"{status} {record['case']} {record['variant']} ({record['simulator']}): "
             f"{record['sim_us']:.1f} us simulated in {record['wall_s']:.1f} s ({speed:.1f} us/s)"]
    lines += ["    " + line for line in record["summary"]]
    for failure in record["failures"][:limit]:
        lines.append("    " + failure)
    if len(record["failures"]) > limit:
        lines.append(f"    ... {len(record['failures']) - limit} more")
    return "\n".join(lines)


def run_suite(variants, suite="short", simulator="verilator", names=None, jobs=8, out=print, coverage=False,
              netlist=False):
    """Run a suite for the variants; returns the list of result records."""
    records = []
    label = simulator + (" netlist" if netlist else "")
    for variant in variants:
        folder = sim.BUILD / variant / f"{suite}-{simulator}{'-coverage' if coverage else ''}{'-netlist' if netlist else ''}"
        selected = {name: factory for name, factory in SUITES[suite].items() if not names or name in names}
        try:
            image = sim.build(variant, simulator, coverage=coverage, netlist=netlist)
        except sim.BuildError as error:
            for name in selected:
                record = {"case": name, "variant": variant, "simulator": label, "passed": False,
                          "failures": [f"testbench not built: {error}"], "summary": [], "sim_us": 0.0,
                          "wall_s": 0.0}
                records.append(record)
                out(report(record))
            continue
        with ThreadPoolExecutor(max_workers=jobs) as pool:
            futures = [pool.submit(run_case, name, factory, variant, label, image, folder, WALL_SECONDS[suite])
                       for name, factory in selected.items()]
            for future in futures:
                try:
                    record = future.result()
                except Exception as error:
                    record = {"case": "?", "variant": variant, "simulator": label, "passed": False,
                              "failures": [f"runner error: {error!r}"], "summary": [], "sim_us": 0.0,
                              "wall_s": 0.0}
                if record is not None:
                    records.append(record)
                    out(report(record))
    return records


def main(argv=None):
    parser = argparse.ArgumentParser(description="Top-level testbench of the framer")
    parser.add_argument("--variant", choices=["STD", "XPN", "both"], default="both")
    parser.add_argument("--suite", choices=sorted(SUITES), default="short")
    parser.add_argument("--sim", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--case", action="append", help="run only this case (repeatable)")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--coverage", action="store_true", help="Verilator line coverage of the RTL")
    parser.add_argument("--coverage-min", type=float, default=None,
                        help="fail when the RTL line coverage is below this percentage")
    parser.add_argument("--netlist", action="store_true", help="simulate the synthesized netlist instead of the RTL")
    args = parser.parse_args(argv)
    unknown = sorted(set(args.case or ()) - set(SUITES[args.suite]))
    if unknown:
        parser.error(f"no case {', '.join(unknown)} in the {args.suite} suite")
    variants = ["STD", "XPN"] if args.variant == "both" else [args.variant]
    records = run_suite(variants, args.suite, args.sim, args.case, args.jobs, coverage=args.coverage,
                        netlist=args.netlist)
    passed = sum(1 for record in records if record["passed"])
    failed = len(records) - passed
    if args.coverage:
        files = sorted(sim.BUILD.glob(f"*/{args.suite}-{args.sim}-coverage/*/coverage.dat"))
        totals = sim.line_coverage(files, sim.BUILD / f"coverage-{args.suite}.info")
        hit = sum(h for h, _ in totals.values())
        lines = sum(n for _, n in totals.values())
        for name, (h, n) in sorted(totals.items()):
            print(f"{name:28s} {h:5d} / {n:5d}  {100.0 * h / max(n, 1):5.1f}%")
        share = 100.0 * hit / max(lines, 1)
        print(f"RTL line coverage {hit} / {lines} = {share:.1f}%")
        if args.coverage_min is not None:
            below = lines == 0 or share < args.coverage_min
            print(f"coverage bar {args.coverage_min:.1f}%: {'missed' if below else 'met'}")
            failed += below
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and records else 1


if __name__ == "__main__":
    sys.exit(main())
