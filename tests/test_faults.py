import importlib.util
import re
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SPEC = importlib.util.spec_from_file_location("faults", ROOT / "scripts" / "faults.py")
faults = importlib.util.module_from_spec(SPEC)
SPEC.loader.exec_module(faults)

ROWS = faults.read_table(str(ROOT / "tests" / "faults.tsv"))


def make_targets():
    result = subprocess.run(["make", "-pqn", "-C", str(ROOT)], capture_output=True, text=True)
    return set(re.findall(r"^([\w.-]+):", result.stdout, re.M))


# TABLE

def test_ids_unique_and_in_order():
    numbers = [int(row["id"][1:]) for row in ROWS]
    assert numbers == sorted(set(numbers))


@pytest.mark.parametrize("row", ROWS, ids=[row["id"] for row in ROWS])
def test_row_finds_its_line(row):
    lines = faults.candidate_lines(str(ROOT / row["file"]))
    index = faults.anchor_line(row, lines)
    changed = faults.OPERATORS[row["operator"]](lines[index])
    assert changed is not None and changed != lines[index]


def test_every_check_is_a_target():
    targets = make_targets()
    checks = {row["check"] for row in ROWS if not faults.listed(row) and " " not in row["check"]}
    assert checks and checks <= targets, checks - targets


def test_listed_rows_give_a_reason():
    for row in ROWS:
        if faults.listed(row):
            assert len(row["check"].partition(":")[2].split()) >= 5, row["id"]


# LINE LOOKUP

def test_anchor_ignores_spacing():
    lines = ["  a <= b;", "x  <=   4'd0;", "x <= 4'd0;"]
    assert faults.locate(lines, "x <= 4'd0;", 0) == 1
    assert faults.locate(lines, "x <= 4'd0;", 1) == 2


def test_lost_anchor_fails(tmp_path):
    (tmp_path / "rtl").mkdir()
    (tmp_path / "rtl" / "kd_x.v").write_text("module kd_x;\n  assign y = a && b;\nendmodule\n")
    row = {"id": "T001", "file": "rtl/kd_x.v", "nth": "0", "operator": "swap_logic", "anchor": "assign y = a || b;"}
    with pytest.raises(RuntimeError, match="0 lines with the anchor text"):
        faults.edit_line(row, str(tmp_path), faults.OPERATORS["swap_logic"])
    row["nth"], row["anchor"] = "1", "assign y = a && b;"
    with pytest.raises(RuntimeError, match="1 lines with the anchor text"):
        faults.edit_line(row, str(tmp_path), faults.OPERATORS["swap_logic"])


# CHECK MAPPING

@pytest.mark.parametrize("path, line, check", [
    ("rtl/kd_port.v", "if (CLIENT) begin : no_host_event", "unit-hostpath"),
    ("rtl/kd_port.v", "assign rx_open = rx_start;", "unit-port"),
    ("rtl/kd_port.v", "kd_frame_fifo_ram #(.AW(8), .W(16)) host_buffer (", "unit-hostpath"),
    ("rtl/kd_port.v", "      assign ev_tx_host = 1'b0;", "unit-port"),
    ("rtl/kd_host_frames.v", "first_stag   <= 4'd0;", "unit-hostpath"),
    ("rtl/kd_host.v", "irq_status   <= 20'd0;", "unit-host"),
    ("rtl/kd_skid.v", "assign ready = !full;", "tb-short-std"),
    ("rtl/kd_mac_tx.v", "if (start)", "unit-port"),
])
def test_check_for_line(path, line, check):
    assert faults.check_for(path, "rtl", "auto", line) == check


def test_named_check_kept():
    assert faults.check_for("rtl/kd_port.v", "rtl", "lint", "if (CLIENT)") == "lint"


# BUILD GATE

def test_copy_that_does_not_build_is_not_caught(tmp_path, monkeypatch):
    monkeypatch.setenv("TMPDIR", str(tmp_path))

    def prepare(row, workdir):
        faults.copy_tree(workdir)
        return faults.edit_line(row, workdir, lambda line: line + " @@")

    row = {"id": "T002", "file": "rtl/kd_host_frames.v", "nth": "0", "operator": "bump_constant",
           "check": "lint", "anchor": "first_stag   <= 4'd0;"}
    outcome, _, log = faults.run_row(row, False, prepare, True)
    assert outcome == "unbuilt"
    assert "syntax error" in Path(log).read_text()
