#!/usr/bin/env python3

import argparse
import concurrent.futures
import os
import random
import re
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_TABLE = os.path.join(ROOT, "tests", "faults.tsv")
TABLE = DEFAULT_TABLE
COLUMNS = ["id", "file", "nth", "operator", "check", "anchor"]


# OPERATORS

def op_invert_condition(line):
    match = re.search(r"\bif\s*\((.*)\)", line)
    if not match or "begin" in match.group(1):
        return None
    return line[:match.start(1)] + "!(" + match.group(1) + ")" + line[match.end(1):]


def op_swap_equality(line):
    if "==" in line:
        return line.replace("==", "!=", 1)
    if "!=" in line:
        return line.replace("!=", "==", 1)
    return None


def op_swap_logic(line):
    for old, new in (("&&", "||"), ("||", "&&"), (" & ", " | "), (" | ", " & ")):
        if old in line:
            return line.replace(old, new, 1)
    return None


def op_bump_constant(line):
    match = re.search(r"(\d+'[dh])([0-9a-fA-F_]+)|(?<![\w'.])(\d+)(?![\w'.])", line)
    if not match:
        return None
    if match.group(1):
        base = 16 if match.group(1).endswith("h") else 10
        value = int(match.group(2).replace("_", ""), base) + 1
        text = match.group(1) + (format(value, "x") if base == 16 else str(value))
    else:
        text = str(int(match.group(3)) + 1)
    return line[:match.start()] + text + line[match.end():]


def op_invert_assign(line):
    match = re.match(r"(\s*assign\s+[\w\[\]:]+\s*=\s*)(.*);(.*)$", line)
    if not match:
        return None
    return match.group(1) + "~(" + match.group(2) + ");" + match.group(3)


def op_halve_frequency(line):
    match = re.search(r"(FREQUENCY\s+(?:PORT|NET)\s+\"[^\"]+\"\s+)([0-9.]+)", line)
    if not match:
        return None
    value = float(match.group(2)) / 2
    return line[:match.start(2)] + ("%g" % value) + line[match.end(2):]


def op_move_site(line):
    match = re.search(r"(LOCATE\s+COMP\s+\"[^\"]+\"\s+SITE\s+\")([A-Z]+)(\d+)(\")", line)
    if not match:
        return None
    number = int(match.group(3))
    number = number + 1 if number < 20 else number - 1
    return line[:match.start(3)] + str(number) + line[match.end(3):]


def op_drop_iotype(line):
    match = re.search(r"IO_TYPE=LVCMOS25", line)
    if not match:
        return None
    return line.replace("IO_TYPE=LVCMOS25", "IO_TYPE=LVCMOS33", 1)


def op_allow_fail(line):
    if "nextpnr-ecp5" not in line or "--json" not in line or "--pack-only" in line:
        return None
    return line.replace("nextpnr-ecp5", "nextpnr-ecp5 --timing-allow-fail", 1)


OPERATORS = {
    "invert_condition": op_invert_condition,
    "swap_equality": op_swap_equality,
    "swap_logic": op_swap_logic,
    "bump_constant": op_bump_constant,
    "invert_assign": op_invert_assign,
    "halve_frequency": op_halve_frequency,
    "move_site": op_move_site,
    "lpf_iotype": op_drop_iotype,
    "allow_fail": op_allow_fail,
}

# Each RTL file is checked by the testbench of its unit.
UNIT_CHECKS = [
    ("rtl/kd_aes_", "unit-aes"),
    ("rtl/kd_ghash", "unit-ghash"),
    ("rtl/kd_sa_", "unit-sa"),
    ("rtl/kd_stats", "unit-sa"),
    ("rtl/kd_host_", "unit-hostpath"),
    ("rtl/kd_host", "unit-host"),
    ("rtl/kd_pause_ctrl", "unit-pause"),
    ("rtl/kd_lane", "unit-lane"),
    ("rtl/kd_splitter", "unit-lane"),
    ("rtl/kd_former", "unit-lane"),
    ("rtl/kd_realign", "unit-lane"),
    ("rtl/kd_iddr", "io-cells"),
    ("rtl/kd_oddr", "io-cells"),
    ("rtl/kd_top", "tb-short-std"),
    ("rtl/kd_reset", "tb-short-std"),
    ("rtl/kd_clocks", "tb-short-std"),
    ("rtl/kd_mdio", "tb-short-std"),
    ("rtl/kd_", "unit-port"),
]


def check_for(path, scope, check):
    if check != "auto":
        return check
    if scope == "constraints":
        return "pins-check"
    if scope == "flow":
        return "flow-check"
    for prefix, target in UNIT_CHECKS:
        if path.startswith(prefix):
            return target
    return "tb-short-std"


SCOPES = {
    "rtl": (["rtl"], (".v",), ["invert_condition", "swap_equality", "swap_logic",
                                "bump_constant", "invert_assign"]),
    "constraints": (["constraints"], (".lpf",), ["halve_frequency", "move_site", "lpf_iotype"]),
    "flow": (["syn", "."], (".mk", "Makefile"), ["allow_fail"]),
}


# TABLE

def read_table(table=None):
    table = table or TABLE
    rows = []
    if not os.path.exists(table):
        return rows
    with open(table) as handle:
        for number, text in enumerate(handle, 1):
            text = text.rstrip("\n")
            if not text or text.startswith("#"):
                continue
            fields = text.split("\t")
            if len(fields) != len(COLUMNS):
                sys.exit("%s line %d: expected %d fields, got %d"
                         % (os.path.basename(table), number, len(COLUMNS), len(fields)))
            rows.append(dict(zip(COLUMNS, fields)))
    return rows


def candidate_lines(path):
    with open(path) as handle:
        lines = handle.read().split("\n")
    return lines


def stripped(line):
    return line.strip()


def locate(lines, anchor, nth):
    seen = -1
    for index, line in enumerate(lines):
        if stripped(line) == anchor:
            seen += 1
            if seen == nth:
                return index
    return None


def is_code(line, path):
    text = line.strip()
    if not text or text.startswith("//") or text.startswith("#"):
        return False
    declarations = ("`", "input", "output", "inout", "reg", "wire", "integer", "genvar", "localparam",
                    "parameter", "module", "function", "end", "case", "default", "begin", ")", "(")
    if path.endswith(".v") and text.startswith(declarations):
        return False
    return True


# DRAW

def changed_lines(path, base):
    """Indexes of the lines of path that the working tree adds or rewrites
    against base."""
    result = subprocess.run(["git", "diff", "--no-color", "-U0", base, "--", path], cwd=ROOT,
                            capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit("draw: git diff against %s failed: %s" % (base, result.stderr.strip()))
    indexes = set()
    for match in re.finditer(r"^@@ -\S+ \+(\d+)(?:,(\d+))? @@", result.stdout, re.M):
        start, length = int(match.group(1)), int(match.group(2) or 1)
        indexes.update(range(start - 1, start - 1 + length))
    return sorted(indexes)


def draw(scope, count, seed, check, only, operator_names=None, prefix="F", since=None):
    folders, endings, operators = SCOPES[scope]
    if operator_names:
        unknown = [name for name in operator_names if name not in operators]
        if unknown:
            sys.exit("draw: operators %s do not apply to scope %s" % (" ".join(unknown), scope))
        operators = operator_names
    rows = read_table()
    taken = {(row["file"], row["anchor"], row["nth"]) for row in rows}

    # A probe table also leaves alone the lines that CI plants faults in
    if TABLE != DEFAULT_TABLE:
        taken |= {(row["file"], row["anchor"], row["nth"]) for row in read_table(DEFAULT_TABLE)}
    files = []
    for folder in folders:
        base = os.path.join(ROOT, folder)
        for name in sorted(os.listdir(base)):
            path = os.path.join(base, name)
            relative = os.path.relpath(path, ROOT)
            if os.path.isfile(path) and name.endswith(endings) and (not only or relative.startswith(tuple(only))):
                files.append(relative)
    if not files:
        sys.exit("draw: no files in scope %s" % scope)

    # With a base, only the lines changed since it are drawn
    changed = {}
    if since:
        changed = {path: changed_lines(path, since) for path in files}
        files = [path for path in files if changed[path]]
        if not files:
            sys.exit("draw: no line of scope %s changed since %s" % (scope, since))
    generator = random.Random(seed)
    added = []
    attempts = 0
    while len(added) < count:
        attempts += 1
        if attempts > 100000:
            sys.exit("draw: could not find %d eligible lines" % count)
        path = generator.choice(files)
        lines = candidate_lines(os.path.join(ROOT, path))
        index = generator.choice(changed[path]) if since else generator.randrange(len(lines))
        line = lines[index]
        if not is_code(line, path):
            continue
        operator = generator.choice(operators)
        if OPERATORS[operator](line) is None:
            continue
        anchor = stripped(line)
        nth = sum(1 for other in lines[:index] if stripped(other) == anchor)
        key = (path, anchor, str(nth))
        if key in taken:
            continue
        taken.add(key)
        identifier = "%s%03d" % (prefix, len(rows) + len(added) + 1)
        added.append({"id": identifier, "file": path, "nth": str(nth), "operator": operator,
                      "check": check_for(path, scope, check), "anchor": anchor})
    new_file = not os.path.exists(TABLE)
    with open(TABLE, "a") as handle:
        if new_file:
            handle.write("#" + "\t".join(COLUMNS) + "\n")
        for row in added:
            handle.write("\t".join(row[column] for column in COLUMNS) + "\n")
            print("%s %s:%s %s -> %s" % (row["id"], row["file"], row["anchor"][:60], row["operator"], row["check"]))


# PLANT

def tracked_files():
    result = subprocess.run(["git", "ls-files", "-z"], cwd=ROOT, capture_output=True, check=True)
    return [name for name in result.stdout.decode().split("\0") if name]


def plant(row, destination):
    for name in tracked_files():
        source = os.path.join(ROOT, name)
        target = os.path.join(destination, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        if os.path.islink(source):
            os.symlink(os.readlink(source), target)
        elif os.path.isfile(source):
            shutil.copy2(source, target)
    path = os.path.join(destination, row["file"])
    lines = candidate_lines(path)
    index = locate(lines, row["anchor"], int(row["nth"]))
    if index is None:
        raise RuntimeError("%s: anchor not found in %s" % (row["id"], row["file"]))
    changed = OPERATORS[row["operator"]](lines[index])
    if changed is None or changed == lines[index]:
        raise RuntimeError("%s: operator %s does not apply" % (row["id"], row["operator"]))
    lines[index] = changed
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return lines[index]


# CHECK

def run_row(row, keep):
    workdir = tempfile.mkdtemp(prefix="kd-fault-%s-" % row["id"], dir=os.environ.get("TMPDIR", "/tmp"))
    try:
        changed = plant(row, workdir)
    except RuntimeError as error:
        return False, "%s ERROR %s" % (row["id"], error)
    os.makedirs(os.path.join(workdir, "build"), exist_ok=True)

    # A check with a space in it is a command, run from the root of the copy
    if " " in row["check"]:
        environment = dict(os.environ, BUILD="%s/build" % workdir)
        result = subprocess.run(row["check"], shell=True, cwd=workdir, env=environment,
                                capture_output=True, text=True)
    else:
        command = ["make", "-C", workdir, row["check"], "BUILD=%s/build" % workdir]
        result = subprocess.run(command, capture_output=True, text=True)
    log = os.path.join(workdir, "fault.log")
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    caught = result.returncode != 0
    if caught:
        message = "%s caught by %s (%s: %s)" % (row["id"], row["check"], row["operator"], changed.strip()[:70])
        if not keep:
            shutil.rmtree(workdir, ignore_errors=True)
    else:
        message = "%s MISSED by %s (%s: %s), log %s" % (row["id"], row["check"], row["operator"],
                                                         changed.strip()[:70], log)
    return caught, message


def check(selected, keep, jobs):
    rows = read_table()
    if selected:
        rows = [row for row in rows if row["id"] in selected]
    if not rows:
        sys.exit("check: no fault rows")

    # A row shown to be equivalent stays in the table with its reason and is
    # not planted; it counts neither as caught nor as missed.
    listed = [row for row in rows if row["check"].startswith("equivalent:")]
    planted = [row for row in rows if not row["check"].startswith("equivalent:")]
    for row in listed:
        print("%s listed as equivalent (%s)" % (row["id"], row["check"][len("equivalent:"):].strip()))
    if not planted:
        sys.exit("check: no fault row to plant")

    caught = missed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, jobs)) as pool:
        for found, message in pool.map(lambda row: run_row(row, keep), planted):
            print(message, flush=True)
            if found:
                caught += 1
            else:
                missed += 1
    print("faults: %d passed, %d failed, %d listed as equivalent" % (caught, missed, len(listed)))
    return 0 if missed == 0 else 1


def main():
    global TABLE
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    draw_parser = sub.add_parser("draw")
    draw_parser.add_argument("--scope", choices=sorted(SCOPES), required=True)
    draw_parser.add_argument("--count", type=int, default=1)
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--check", default="auto")
    draw_parser.add_argument("--only", nargs="*", default=[], help="path prefixes to draw from")
    draw_parser.add_argument("--operator", nargs="*", default=[], help="operators to draw from")
    draw_parser.add_argument("--prefix", default="F", help="letter of the new row ids")
    draw_parser.add_argument("--since", help="draw only lines added or rewritten since this revision")
    plant_parser = sub.add_parser("plant")
    plant_parser.add_argument("id")
    plant_parser.add_argument("destination")
    check_parser = sub.add_parser("check")
    check_parser.add_argument("ids", nargs="*")
    check_parser.add_argument("--keep", action="store_true")
    check_parser.add_argument("--jobs", type=int, default=1, help="rows checked side by side")
    for each in (draw_parser, plant_parser, check_parser):
        each.add_argument("--table", help="fault table, tests/faults.tsv unless given")
    arguments = parser.parse_args()
    if arguments.table:
        TABLE = os.path.abspath(arguments.table)
    if arguments.command == "draw":
        draw(arguments.scope, arguments.count, arguments.seed, arguments.check, arguments.only,
             arguments.operator, arguments.prefix, arguments.since)
    elif arguments.command == "plant":
        rows = {row["id"]: row for row in read_table()}
        print(plant(rows[arguments.id], arguments.destination))
    else:
        sys.exit(check(arguments.ids, arguments.keep, arguments.jobs))


if __name__ == "__main__":
    main()
