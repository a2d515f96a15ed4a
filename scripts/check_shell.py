#!/usr/bin/env python3

import argparse
import ast
import json
import re
import sys
from collections import Counter
from pathlib import Path

# Shell instances of kd_top. The reset block is shell logic. Its copies carry
# the region of the unit that each resets, and the rest of it stays
# unconstrained in both images.
SHELL = ("client[", "wan[", "host", "host_frames", "mdio_client", "mdio_wan", "clocks", "resets")

# kd_host returns VARIANT in its ID register, so synthesis names part of its
# read logic differently in the two images. A cell of these instances found in
# one image only is listed and must still carry its instance's region.
VARIANT_DEPENDENT = ("host",)

# Yosys names the cells that it makes from the names of nearby nets, so the
# same module can come out with some cells named otherwise when the rest of the
# design differs. A fabric cell found in one image only is therefore matched
# by count against the other image, within its module instance, type and
# region.
INSTANCE_PART = re.compile(r"^[A-Za-z_][A-Za-z0-9_]*(\[[0-9]+\])?$")

IO_TYPES = ("TRELLIS_IO", "IOLOGIC", "SIOLOGIC")
CLOCK_TYPES = ("EHXPLLL", "DCCA")
BEL = re.compile(r"^X(?P<x>[0-9]+)/Y(?P<y>[0-9]+)/")


def floorplan_rules(path):
    """REGIONS, OWNERS, RESET_COPIES, PLACEABLE and owner_of() of the pre-place script,
    without running its nextpnr part."""
    wanted = {"REGIONS", "OWNERS", "RESET_COPIES", "PLACEABLE", "owner_of"}
    tree = ast.parse(Path(path).read_text(), str(path))
    body = []
    for node in tree.body:
        if isinstance(node, ast.Assign) and any(getattr(target, "id", None) in wanted for target in node.targets):
            body.append(node)
        elif isinstance(node, ast.FunctionDef) and node.name in wanted:
            body.append(node)
    rules = {}
    exec(compile(ast.Module(body=body, type_ignores=[]), str(path), "exec"), rules)
    missing = wanted - set(rules)
    if missing:
        raise ValueError("%s defines no %s" % (path, ", ".join(sorted(missing))))
    return rules


def instance(name):
    return name.split(".", 1)[0] if "." in name else ""


def module_path(name):
    parts = name.split(".")[:-1]
    path = []
    for part in parts:
        if not INSTANCE_PART.match(part):
            break
        path.append(part)
    return ".".join(path)


def in_shell(name, cell):
    unit = instance(name)
    if unit == "":
        return cell["type"] in IO_TYPES + CLOCK_TYPES
    return any(unit == prefix or (prefix.endswith("[") and unit.startswith(prefix)) for prefix in SHELL)


def load(folder, rules):
    """Every cell of a routed design with its type, site and region. The
    regions are those the pre-place script wrote for the run (regions.tsv)."""
    path = Path(folder) / "routed.json"
    with open(path) as handle:
        cells = json.load(handle)["modules"]["top"]["cells"]

    region = {}
    with open(Path(folder) / "regions.tsv") as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or (fields[2] != "-" and fields[2] not in rules["REGIONS"]):
                raise ValueError("regions.tsv line %d unparsed: %r" % (number, line))
            region[fields[0]] = None if fields[2] == "-" else fields[2]

    design = {}
    for name, cell in cells.items():
        placeable = cell["type"] in rules["PLACEABLE"]
        if placeable and name not in region:
            raise ValueError("%s has no entry in regions.tsv" % name)
        design[name] = {
            "type": cell["type"],
            "site": cell.get("attributes", {}).get("NEXTPNR_BEL"),
            "region": region.get(name) if placeable else None,
            "placeable": placeable,
        }
    return path, design


def label(region):
    return region or "unconstrained"


def inside(box, site):
    match = BEL.match(site or "")
    if not match:
        return False
    x, y = int(match.group("x")), int(match.group("y"))
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("std", help="release run folder of STD (routed.json, regions.tsv)")
    parser.add_argument("xpn", help="release run folder of XPN of the same seed")
    parser.add_argument("--floorplan", default="syn/floorplan.py", help="pre-place script of both runs")
    parser.add_argument("--limit", type=int, default=40, help="differences printed per kind")
    arguments = parser.parse_args()

    try:
        rules = floorplan_rules(arguments.floorplan)
        designs = {}
        for variant in ("std", "xpn"):
            path, designs[variant] = load(getattr(arguments, variant), rules)
            print("shell: %s %s, %d cells" % (variant.upper(), path, len(designs[variant])))
    except (OSError, ValueError, KeyError, SyntaxError) as error:
        print("check_shell: cannot read the inputs (%s: %s)" % (type(error).__name__, error))
        print("check_shell: 0 passed, 1 failed")
        return 1
    std, xpn = designs["std"], designs["xpn"]
    regions = rules["REGIONS"]
    differences = Counter()
    shown = Counter()

    def differ(kind, text):
        differences[kind] += 1
        if shown[kind] < arguments.limit:
            print("DIFFERENT %s: %s" % (kind, text))
            shown[kind] += 1

    # SHELL CELLS
    shell = {variant: {name for name, cell in designs[variant].items() if in_shell(name, cell)}
             for variant in ("std", "xpn")}
    common = sorted(shell["std"] & shell["xpn"])
    if not common:
        differ("cells", "no shell cell in either design")
    only = {variant: sorted(shell[variant] - shell[other])
            for variant, other in (("std", "xpn"), ("xpn", "std"))}
    unmatched = Counter()
    renamed = {variant: Counter() for variant in only}
    for variant, names in only.items():
        for name in names:
            cell = designs[variant][name]
            if not cell["placeable"]:
                differ("cells", "%s %s (%s) only in %s" % (cell["type"], name, cell["site"], variant.upper()))
            elif cell["region"] != rules["owner_of"](name):
                differ("region", "%s only in %s, region %s instead of %s"
                       % (name, variant.upper(), label(cell["region"]), label(rules["owner_of"](name))))
            elif instance(name) in VARIANT_DEPENDENT:
                unmatched[(variant, instance(name))] += 1
            else:
                renamed[variant][(module_path(name), cell["type"], cell["region"])] += 1

    # RENAMED CELLS
    for key in sorted(set(renamed["std"]) | set(renamed["xpn"]), key=str):
        if renamed["std"][key] != renamed["xpn"][key]:
            differ("cells", "%d %s cells of %s in region %s named in STD only, %d in XPN only"
                   % (renamed["std"][key], key[1], key[0] or "the top level", label(key[2]), renamed["xpn"][key]))

    # REGIONS AND SITES
    fabric = io = clock = unconstrained = 0
    for name in common:
        std_cell, xpn_cell = std[name], xpn[name]
        if std_cell["type"] != xpn_cell["type"]:
            differ("type", "%s is %s in STD, %s in XPN" % (name, std_cell["type"], xpn_cell["type"]))
            continue
        if std_cell["placeable"]:
            fabric += 1
            if std_cell["region"] != xpn_cell["region"]:
                differ("region", "%s in %s (STD), %s (XPN)" % (name, label(std_cell["region"]), label(xpn_cell["region"])))
            elif std_cell["region"] is None:
                unconstrained += 1
        else:
            io += std_cell["type"] in IO_TYPES
            clock += std_cell["type"] in CLOCK_TYPES
            if std_cell["site"] is None or std_cell["site"] != xpn_cell["site"]:
                differ("site", "%s %s at %s (STD), %s (XPN)" % (std_cell["type"], name, std_cell["site"], xpn_cell["site"]))

    # PLACED INSIDE THE REGION
    for variant in ("std", "xpn"):
        for name in sorted(shell[variant]):
            cell = designs[variant][name]
            if cell["site"] is None:
                differ("placement", "%s %s has no site in %s" % (cell["type"], name, variant.upper()))
            elif cell["region"] is not None and not inside(regions[cell["region"]], cell["site"]):
                differ("placement", "%s at %s, outside region %s, in %s"
                       % (name, cell["site"], cell["region"], variant.upper()))

    # RESET COPIES
    copies = Counter()
    for variant in ("std", "xpn"):
        for name in sorted(shell[variant]):
            parts = name.split(".")
            cell = designs[variant][name]
            if len(parts) < 3 or parts[0] != "resets" or parts[1] not in rules["RESET_COPIES"]:
                continue
            if cell["type"] != "TRELLIS_FF":
                continue
            copies[variant] += 1
            wanted = rules["RESET_COPIES"][parts[1]]
            if cell["region"] != wanted:
                differ("reset copy", "%s in %s instead of %s, in %s"
                       % (name, label(cell["region"]), wanted, variant.upper()))
    for variant in ("std", "xpn"):
        if copies[variant] != len(rules["RESET_COPIES"]):
            differ("reset copy", "%d reset copy flip-flops in %s, %d in the floorplan"
                   % (copies[variant], variant.upper(), len(rules["RESET_COPIES"])))
        print("shell: %d reset copies in %s, each checked against its region" % (copies[variant], variant.upper()))

    # SUMMARY
    by_region = {variant: Counter(designs[variant][name]["region"] for name in shell[variant]
                                  if designs[variant][name]["placeable"]) for variant in ("std", "xpn")}
    for region in sorted(set(by_region["std"]) | set(by_region["xpn"]), key=str):
        print("shell: region %-13s %6d cells STD %6d cells XPN"
              % (label(region), by_region["std"][region], by_region["xpn"][region]))
    for (variant, unit), count in sorted(unmatched.items()):
        print("shell: %d cells of %s only in %s, in its own region (ID register reads VARIANT)"
              % (count, unit, variant.upper()))
    matched = sum(min(renamed["std"][key], renamed["xpn"][key]) for key in renamed["std"])
    if matched:
        print("shell: %d cells named otherwise in each image, matched by module instance, type and region" % matched)
    print("shell: %d cells compared, %d fabric (%d unconstrained in both), %d I/O sites, %d clock sites"
          % (len(common), fabric, unconstrained, io, clock))
    outside = {variant: sum(1 for name, cell in designs[variant].items()
                            if cell["placeable"] and not in_shell(name, cell) and instance(name) == "")
               for variant in ("std", "xpn")}
    print("shell: top-level fabric cells not compared (carry chains renamed by nextpnr, glue): %d STD, %d XPN"
          % (outside["std"], outside["xpn"]))
    for kind, count in sorted(differences.items()):
        print("shell: %d %s differences" % (count, kind))
    failed = sum(differences.values())
    checks = len(common) + len(only["std"]) + len(only["xpn"]) + len(shell["std"]) + len(shell["xpn"]) \
        + copies["std"] + copies["xpn"]
    print("check_shell: %d passed, %d failed" % (max(checks - failed, 0), failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
