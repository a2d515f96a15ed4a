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

# Each RTL file is checked by the testbench of its unit. A rule with a
# pattern takes only the lines that match it. The port testbench leaves the
# host frame signals of kd_port open, so those lines go to the host frame
# testbench, which contains a WAN port. The client port ties the same
# signals to zero, and kd_top leaves them open, so a fault on a tie-off is
# equivalent and the line is left to the port testbench. kd_skid is used
# only by kd_top.
UNIT_CHECKS = [
    ("rtl/kd_aes_", None, "unit-aes"),
    ("rtl/kd_ghash", None, "unit-ghash"),
    ("rtl/kd_sa_", None, "unit-sa"),
    ("rtl/kd_stats", None, "unit-sa"),
    ("rtl/kd_host_", None, "unit-hostpath"),
    ("rtl/kd_host", None, "unit-host"),
    ("rtl/kd_pause_ctrl", None, "unit-pause"),
    ("rtl/kd_lane", None, "unit-lane"),
    ("rtl/kd_splitter", None, "unit-lane"),
    ("rtl/kd_former", None, "unit-lane"),
    ("rtl/kd_realign", None, "unit-lane"),
    ("rtl/kd_iddr", None, "io-cells"),
    ("rtl/kd_oddr", None, "io-cells"),
    ("rtl/kd_top", None, "tb-short-std"),
    ("rtl/kd_reset", None, "tb-short-std"),
    ("rtl/kd_clocks", None, "tb-short-std"),
    ("rtl/kd_mdio", None, "tb-short-std"),
    ("rtl/kd_skid", None, "tb-short-std"),
    ("rtl/kd_port.v", r"^(?!assign ).*host", "unit-hostpath"),
    ("rtl/kd_", None, "unit-port"),
]


def check_for(path, scope, check, line=""):
    if check != "auto":
        return check
    if scope == "constraints":
        return "pins-check"
    if scope == "flow":
        return "flow-check"
    for prefix, pattern, target in UNIT_CHECKS:
        if path.startswith(prefix) and (pattern is None or re.search(pattern, line.strip())):
            return target
    return "tb-short-std"


# A row shown to be equivalent, or to change only what the specification
# leaves open, names its outcome and reason in place of a check.
LISTED = ("equivalent:", "unobservable:")


def listed(row):
    return row["check"].startswith(LISTED)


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


def same_text(line, anchor):
    return " ".join(line.split()) == " ".join(anchor.split())


def locate(lines, anchor, nth):
    """Index of the nth line whose text is the anchor, spacing aside. A fault
    follows its line by text, so a line that is gone is an error."""
    found = [index for index, line in enumerate(lines) if same_text(line, anchor)]
    if nth >= len(found):
        return None
    return found[nth]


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


def draw(scope, count, seed, check, only, operator_names=None, prefix="F", since=None, lines_rules=()):
    folders, endings, operators = SCOPES[scope]
    if operator_names:
        unknown = [name for name in operator_names if name not in operators]
        if unknown:
            sys.exit("draw: operators %s do not apply to scope %s" % (" ".join(unknown), scope))
        operators = operator_names
    rows = read_table()
    taken = {(row["file"], row["anchor"], row["nth"]) for row in rows}
    last = max([int(row["id"][len(prefix):]) for row in rows
                if row["id"].startswith(prefix) and row["id"][len(prefix):].isdigit()] or [0])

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

    # A file named with --lines gives only its lines that match the pattern
    patterns = {}
    for rule in lines_rules:
        name, _, pattern = rule.partition(":")
        if name not in files or not pattern:
            sys.exit("draw: --lines %s does not name a drawn file and a pattern" % rule)
        patterns[name] = re.compile(pattern)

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
        if path in patterns and not patterns[path].search(line):
            continue
        operator = generator.choice(operators)
        if OPERATORS[operator](line) is None:
            continue
        anchor = stripped(line)
        nth = sum(1 for other in lines[:index] if same_text(other, anchor))
        key = (path, anchor, str(nth))
        if key in taken:
            continue
        taken.add(key)
        identifier = "%s%03d" % (prefix, last + len(added) + 1)
        added.append({"id": identifier, "file": path, "nth": str(nth), "operator": operator,
                      "check": check_for(path, scope, check, line), "anchor": anchor})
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


def copy_tree(destination):
    for name in tracked_files():
        source = os.path.join(ROOT, name)
        target = os.path.join(destination, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        if os.path.islink(source):
            os.symlink(os.readlink(source), target)
        elif os.path.isfile(source):
            shutil.copy2(source, target)


def anchor_line(row, lines):
    index = locate(lines, row["anchor"], int(row["nth"]))
    if index is None:
        found = sum(1 for line in lines if same_text(line, row["anchor"]))
        raise RuntimeError("%s: %s has %d lines with the anchor text, the row needs line %d of them: %s"
                           % (row["id"], row["file"], found, int(row["nth"]) + 1, row["anchor"]))
    return index


def edit_line(row, destination, change):
    path = os.path.join(destination, row["file"])
    lines = candidate_lines(path)
    index = anchor_line(row, lines)
    changed = change(lines[index])
    if changed is None or changed == lines[index]:
        raise RuntimeError("%s: operator %s does not apply" % (row["id"], row["operator"]))
    lines[index] = changed
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return changed


def plant(row, destination):
    copy_tree(destination)
    return edit_line(row, destination, OPERATORS[row["operator"]])


# Two @ signs are a syntax error to every front end that reads the line, and
# the preprocessor drops them in an `ifdef branch that the check leaves out.
# An undefined macro would not do, because Icarus only warns about it.
REACH_MARK = "@@kd_fault_reach@@ "


def mark(row, destination):
    copy_tree(destination)
    return edit_line(row, destination, lambda line: REACH_MARK + line.lstrip())


# CHECK

# A planted RTL copy must elaborate in both variants before its check runs,
# so a fault that breaks the build is not taken for one that the check sees.
BUILD_CHECK = ("iverilog -g2012 -Irtl -s kd_top -o /dev/null rtl/*.v && "
               "iverilog -g2012 -Irtl -s kd_top -P kd_top.VARIANT=1 -o /dev/null rtl/*.v")


def run_check(check_name, workdir, log_name="fault.log"):
    """Runs one check in a copy of the tree and returns its exit status."""
    os.makedirs(os.path.join(workdir, "build"), exist_ok=True)

    # A check with a space in it is a command, run from the root of the copy
    if " " in check_name:
        environment = dict(os.environ, BUILD="%s/build" % workdir)
        result = subprocess.run(check_name, shell=True, cwd=workdir, env=environment,
                                capture_output=True, text=True)
    else:
        command = ["make", "-C", workdir, check_name, "BUILD=%s/build" % workdir]
        result = subprocess.run(command, capture_output=True, text=True)
    log = os.path.join(workdir, log_name)
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    return result.returncode, log


def temporary(name):
    return tempfile.mkdtemp(prefix="kd-fault-%s-" % re.sub(r"\W+", "_", name)[:40],
                            dir=os.environ.get("TMPDIR", "/tmp"))


def run_clean(check_name, keep):
    workdir = temporary("clean-" + check_name)
    copy_tree(workdir)
    status, log = run_check(check_name, workdir)
    if status == 0 and not keep:
        shutil.rmtree(workdir, ignore_errors=True)
    return status == 0, log


def run_row(row, keep, prepare, gate):
    workdir = temporary(row["id"])
    try:
        changed = prepare(row, workdir)
    except RuntimeError as error:
        return "error", str(error), ""
    if gate and row["file"].endswith(".v"):
        status, log = run_check(BUILD_CHECK, workdir, "build.log")
        if status != 0:
            return "unbuilt", changed.strip()[:70], log
    status, log = run_check(row["check"], workdir)
    if status != 0 and not keep:
        shutil.rmtree(workdir, ignore_errors=True)
    return "failed" if status != 0 else "passed", changed.strip()[:70], log


def select(selected):
    rows = read_table()
    if selected:
        unknown = sorted(set(selected) - {row["id"] for row in rows})
        if unknown:
            sys.exit("check: no rows %s in %s" % (" ".join(unknown), os.path.basename(TABLE)))
        rows = [row for row in rows if row["id"] in selected]
    if not rows:
        sys.exit("check: no fault rows")
    return rows


def run_rows(rows, keep, jobs, prepare, gate=False):
    """Runs every distinct check on the clean tree and then each row's copy.
    A row counts only where its check passes on the clean tree, so a check
    that cannot run (a missing tool or target) never catches a fault."""
    checks = sorted({row["check"] for row in rows})
    if gate and any(row["file"].endswith(".v") for row in rows):
        checks.append(BUILD_CHECK)
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, jobs)) as pool:
        clean = {name: pool.submit(run_clean, name, keep) for name in checks}
        runs = [(row, pool.submit(run_row, row, keep, prepare, gate)) for row in rows]
        for name in checks:
            passed, log = clean[name].result()
            print("clean tree %s by %s%s" % ("passed" if passed else "FAILED",
                                             "the build" if name == BUILD_CHECK else name,
                                             "" if passed else ", log " + log), flush=True)
        for row, future in runs:
            outcome, text, log = future.result()
            needed = [row["check"]] + ([BUILD_CHECK] if gate and row["file"].endswith(".v") else [])
            if outcome != "error" and not all(clean[name].result()[0] for name in needed):
                outcome = "unchecked"
            yield row, outcome, text, log


def tally(results, found, lost):
    """Prints the outcome of each row and counts the rows whose copy failed
    its check and the others."""
    good = bad = 0
    for row, outcome, text, log in results:
        fields = dict(row, text=text, log=log)
        if outcome == "failed":
            good += 1
            print(found % fields, flush=True)
            continue
        bad += 1
        if outcome == "error":
            print("%(id)s ERROR %(text)s" % fields, flush=True)
        elif outcome == "unbuilt":
            print("%(id)s DOES NOT BUILD (%(operator)s: %(text)s), log %(log)s" % fields, flush=True)
        elif outcome == "unchecked":
            print("%(id)s NOT CHECKED, %(check)s or the build fails on the clean tree" % fields, flush=True)
        else:
            print(lost % fields, flush=True)
    return good, bad


def check(selected, keep, jobs):
    rows = select(selected)

    # A listed row stays in the table with its reason and is not planted. It
    # counts neither as caught nor as missed.
    shown = [row for row in rows if listed(row)]
    planted = [row for row in rows if not listed(row)]
    for row in shown:
        outcome, _, reason = row["check"].partition(":")
        print("%s listed as %s (%s)" % (row["id"], outcome, reason.strip()))
    if not planted:
        sys.exit("check: no fault row to plant")
    caught, missed = tally(run_rows(planted, keep, jobs, plant, gate=True),
                           "%(id)s caught by %(check)s (%(operator)s: %(text)s)",
                           "%(id)s MISSED by %(check)s (%(operator)s: %(text)s), log %(log)s")
    print("faults: %d passed, %d failed, %d listed" % (caught, missed, len(shown)))
    return 0 if missed == 0 else 1


def reach(selected, keep, jobs):
    """Marks the line of each row and expects the row's check to fail, which
    shows that the check compiles the line."""
    rows = [row for row in select(selected) if not listed(row)]
    verilog = [row for row in rows if row["file"].endswith(".v")]
    for row in rows:
        if row not in verilog:
            print("%s not marked, %s is not Verilog" % (row["id"], row["file"]))
    if not verilog:
        sys.exit("reach: no Verilog row")
    reached, unreached = tally(run_rows(verilog, keep, jobs, mark),
                               "%(id)s line compiled by %(check)s",
                               "%(id)s line NOT compiled by %(check)s, log %(log)s")
    print("reach: %d passed, %d failed" % (reached, unreached))
    return 0 if unreached == 0 else 1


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
    draw_parser.add_argument("--lines", nargs="*", default=[], metavar="FILE:REGEX",
                             help="draw only the lines of FILE that match REGEX")
    plant_parser = sub.add_parser("plant")
    plant_parser.add_argument("id")
    plant_parser.add_argument("destination")
    check_parser = sub.add_parser("check")
    check_parser.add_argument("ids", nargs="*")
    check_parser.add_argument("--keep", action="store_true")
    check_parser.add_argument("--jobs", type=int, default=1, help="rows checked side by side")
    reach_parser = sub.add_parser("reach", help="show that each row's check compiles its line")
    reach_parser.add_argument("ids", nargs="*")
    reach_parser.add_argument("--keep", action="store_true")
    reach_parser.add_argument("--jobs", type=int, default=1, help="rows checked side by side")
    for each in (draw_parser, plant_parser, check_parser, reach_parser):
        each.add_argument("--table", help="fault table, tests/faults.tsv unless given")
    arguments = parser.parse_args()
    if arguments.table:
        TABLE = os.path.abspath(arguments.table)
    if arguments.command == "draw":
        draw(arguments.scope, arguments.count, arguments.seed, arguments.check, arguments.only,
             arguments.operator, arguments.prefix, arguments.since, arguments.lines)
    elif arguments.command == "plant":
        rows = {row["id"]: row for row in read_table()}
        print(plant(rows[arguments.id], arguments.destination))
    elif arguments.command == "reach":
        sys.exit(reach(arguments.ids, arguments.keep, arguments.jobs))
    else:
        sys.exit(check(arguments.ids, arguments.keep, arguments.jobs))


if __name__ == "__main__":
    main()
