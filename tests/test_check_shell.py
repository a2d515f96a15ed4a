import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))

from check_shell import floorplan_rules  # noqa: E402

RESET_COPIES = floorplan_rules(ROOT / "syn" / "floorplan.py")["RESET_COPIES"]


def cell(kind, site, outputs=(), inputs=()):
    ports = {port: "output" for port, _ in outputs}
    ports.update({port: "input" for port, _ in inputs})
    return {"type": kind, "attributes": {"NEXTPNR_BEL": site}, "port_directions": ports,
            "connections": {port: [bit] for port, bit in list(outputs) + list(inputs)}}


# One site inside each region, for the reset copies.
SITES = {"client": "X10/Y40", "wan": "X110/Y40", "egress": "X60/Y20", "ingress": "X60/Y70",
         "centre": "X60/Y40", "top": "X60/Y5"}


def copy_name(copy):
    return "resets.%s.register.rst_TRELLIS_FF_Q" % copy


def design():
    """A client LUT feeding its flip-flop, a lane LUT, a pad, the PLL and
    the reset copies."""
    cells = {
        "client[0].port.next_LUT4_Z": cell("TRELLIS_COMB", "X5/Y30/SLICEA.K0", outputs=[("F", 10)]),
        "client[0].port.state_TRELLIS_FF_Q": cell("TRELLIS_FF", "X5/Y30/SLICEA.FF0", inputs=[("DI", 10)]),
        "egress_lane.split.step_LUT4_Z": cell("TRELLIS_COMB", "X40/Y20/SLICEB.K0", outputs=[("F", 20)]),
        "rgmii_txd[0]$tr_io": cell("TRELLIS_IO", "X0/Y35/PIOB"),
        "clocks.pll": cell("EHXPLLL", "X1/Y4/EHXPLL_UL"),
    }
    for number, (copy, region) in enumerate(sorted(RESET_COPIES.items())):
        cells[copy_name(copy)] = cell("TRELLIS_FF", "%s/SLICE%s.FF0" % (SITES[region], "ABCD"[number % 4]))
    return cells


REGIONS = {"client[0]": "client", "egress_lane": "egress"}
REGIONS.update({copy_name(copy): region for copy, region in RESET_COPIES.items()})


def regions(cells, moved=None):
    lines = []
    for name, value in cells.items():
        if value["type"] in ("TRELLIS_COMB", "TRELLIS_FF"):
            region = (moved or {}).get(name, REGIONS.get(name, REGIONS.get(name.split(".", 1)[0], "-")))
            lines.append("%s\t%s\t%s\n" % (name, value["type"], region))
    return "".join(lines)


def check(tmp_path, std, xpn, moved=None):
    for name, cells in (("std", std), ("xpn", xpn)):
        if cells is not None:
            (tmp_path / name).mkdir()
            (tmp_path / name / "routed.json").write_text(json.dumps({"modules": {"top": {"cells": cells}}}))
            (tmp_path / name / "regions.tsv").write_text(regions(cells, moved if name == "xpn" else None))
    result = subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "check_shell.py"), str(tmp_path / "std"), str(tmp_path / "xpn"),
         "--floorplan", str(ROOT / "syn" / "floorplan.py")],
        capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def test_identical_shells_pass(tmp_path):
    status, output = check(tmp_path, design(), design())
    assert status == 0, output
    assert "18 cells compared, 16 fabric (0 unconstrained in both), 1 I/O sites, 1 clock sites" in output
    assert "shell: 14 reset copies in XPN, each checked against its region" in output


def test_unconstrained_reset_copy_fails(tmp_path):
    name = copy_name("path_copy[3]")
    status, output = check(tmp_path, design(), design(), moved={name: "-"})
    assert status == 1, output
    assert "DIFFERENT reset copy: %s in unconstrained instead of client, in XPN" % name in output


def test_moved_pad_fails(tmp_path):
    xpn = design()
    xpn["rgmii_txd[0]$tr_io"]["attributes"]["NEXTPNR_BEL"] = "X0/Y38/PIOA"
    status, output = check(tmp_path, design(), xpn)
    assert status == 1, output
    assert "DIFFERENT site: TRELLIS_IO rgmii_txd[0]$tr_io at X0/Y35/PIOB (STD), X0/Y38/PIOA (XPN)" in output


def test_flip_flop_following_a_lane_fails(tmp_path):
    xpn = design()
    xpn["client[0].port.state_TRELLIS_FF_Q"]["connections"]["DI"] = [20]
    xpn["client[0].port.state_TRELLIS_FF_Q"]["attributes"]["NEXTPNR_BEL"] = "X40/Y20/SLICEB.FF0"
    status, output = check(tmp_path, design(), xpn, moved={"client[0].port.state_TRELLIS_FF_Q": "egress"})
    assert status == 1, output
    assert "DIFFERENT region: client[0].port.state_TRELLIS_FF_Q in client (STD), egress (XPN)" in output


def test_missing_cell_fails(tmp_path):
    xpn = design()
    del xpn["clocks.pll"]
    status, output = check(tmp_path, design(), xpn)
    assert status == 1, output
    assert "DIFFERENT cells: EHXPLLL clocks.pll (X1/Y4/EHXPLL_UL) only in STD" in output


def test_missing_design_fails(tmp_path):
    status, output = check(tmp_path, design(), None)
    assert status == 1, output
    assert "cannot read the inputs" in output


def test_missing_region_file_fails(tmp_path):
    check(tmp_path, design(), design())
    (tmp_path / "xpn" / "regions.tsv").unlink()
    result = subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "check_shell.py"), str(tmp_path / "std"), str(tmp_path / "xpn"),
         "--floorplan", str(ROOT / "syn" / "floorplan.py")],
        capture_output=True, text=True, cwd=ROOT)
    assert result.returncode == 1, result.stdout
    assert "cannot read the inputs" in result.stdout


def test_renamed_cell_in_its_module_passes(tmp_path):
    xpn = design()
    xpn["client[0].port.other_LUT4_Z"] = xpn.pop("client[0].port.next_LUT4_Z")
    status, output = check(tmp_path, design(), xpn)
    assert status == 0, output
    assert "1 cells named otherwise in each image, matched by module instance, type and region" in output


def test_renamed_cell_in_another_module_fails(tmp_path):
    xpn = design()
    xpn["client[0].pause.other_LUT4_Z"] = xpn.pop("client[0].port.next_LUT4_Z")
    status, output = check(tmp_path, design(), xpn)
    assert status == 1, output
    assert "1 TRELLIS_COMB cells of client[0].port in region client named in STD only, 0 in XPN only" in output
