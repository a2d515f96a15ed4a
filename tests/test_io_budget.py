import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
FIGURES = ROOT / "runs" / "io-figures.tsv"


def committed():
    lines = FIGURES.read_text().splitlines()
    header = [line for line in lines if line.startswith("#")]
    rows = [line.split("\t") for line in lines if line and not line.startswith("#")]
    listed = [line for line in header if line.startswith("# runs\t")]
    assert len(listed) == 1, "committed figures file lists its runs once"
    return header, rows, listed[0].split("\t", 1)[1].split()


def write(tmp_path, runs, rows):
    path = tmp_path / "io-figures.tsv"
    text = ["# run\tfigure\tmin\tmax"]
    if runs is not None:
        text.insert(0, "# runs\t" + " ".join(runs))
    text += ["\t".join(row) for row in rows]
    path.write_text("\n".join(text) + "\n")
    return path


def check(path):
    done = subprocess.run([sys.executable, str(ROOT / "scripts" / "io_budget.py"), "--figures", str(path), "check"],
                          capture_output=True, text=True, cwd=ROOT)
    return done.returncode, done.stdout + done.stderr


def test_committed_file_passes(tmp_path):
    _, rows, runs = committed()
    status, output = check(write(tmp_path, runs, rows))
    assert status == 0, output
    assert "io_budget: 19 passed, 0 failed" in output


@pytest.mark.parametrize("listed", [False, True])
def test_mixed_labels_fail(tmp_path, listed):
    _, rows, runs = committed()
    label = runs[0].split("/")[0]
    older = [["older/" + run.split("/", 1)[1], name, low, high] for run, name, low, high in rows if run == runs[0]]
    extra = ["older/" + runs[0].split("/", 1)[1]] if listed else []
    status, output = check(write(tmp_path, runs + extra, rows + older))
    assert status == 1
    assert "FAIL figures: figures of more than one label: %s" % ", ".join(sorted([label, "older"])) in output


def test_missing_run_fails(tmp_path):
    _, rows, runs = committed()
    status, output = check(write(tmp_path, runs, [row for row in rows if row[0] != runs[-1]]))
    assert status == 1
    assert "FAIL figures: runs without figures: %s" % runs[-1] in output


def test_missing_figure_fails(tmp_path):
    _, rows, runs = committed()
    dropped = [row for row in rows if not (row[0] == runs[0] and row[1] == "spi.miso_out")]
    status, output = check(write(tmp_path, runs, dropped))
    assert status == 1
    assert "FAIL figures: run %s: missing spi.miso_out" % runs[0] in output


def test_one_variant_fails(tmp_path):
    _, rows, runs = committed()
    kept = [run for run in runs if "/std-" in run]
    status, output = check(write(tmp_path, kept, [row for row in rows if row[0] in kept]))
    assert status == 1
    assert "FAIL figures: runs are not both variants of the same seeds" in output


def test_unlisted_file_fails(tmp_path):
    _, rows, _ = committed()
    status, output = check(write(tmp_path, None, rows))
    assert status == 1
    assert "does not list the runs that extract was given" in output
