import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "fixtures"
CLEAN_LOG = (CASES / "pnr-log-clean.txt").read_text()

# Printed by nextpnr 0.11.1 inside the critical path section, only when a
# path fails hold (common/kernel/timing_log.cc).
HOLD_SECTION = """
Info: 1 Hold/min time violations (showing 10 worst paths):

ERROR: Hold/min time violation for clock 'posedge $glbnet$clk_core':
Info:       type curr  total name
Info:   clk-to-q  0.46  0.46 Source core.state_TRELLIS_FF_Q.Q
Info:    routing  0.05  0.51 Net core.state[1] (40,30) -> (40,30)
Info:                          Sink core.state_TRELLIS_FF_Q_1.DI
Info:       hold -0.60 -0.09 Source core.state_TRELLIS_FF_Q_1.DI
Info: 0.46 ns logic, 0.05 ns routing
"""


CORE = "$glbnet$clk_core"
TX = "$glbnet$clk_tx"


def segment(kind, cell, port, delay, loc=(20, 40)):
    return {"type": kind, "to": cell, "port": port, "delay": delay, "loc": list(loc)}


def reset_paths(core_delay=7.25):
    """A copy's path into a client port and a TX synchronizer's path, as
    scripts/reset_paths.py writes them."""
    copy = "resets.path_copy[3].register.rst_TRELLIS_FF_Q"
    sync = "resets.tx_sync[3].sync.rst_out_TRELLIS_FF_Q"
    core = [segment("clk-to-q", copy, "Q", 0.46), segment("routing", "client[3].port.ready_LUT4_Z", "A", 1.25),
            segment("logic", "client[3].port.ready_LUT4_Z", "F", 0.208),
            segment("routing", "client[3].port.state_TRELLIS_FF_Q", "LSR", core_delay - 0.46 - 1.25 - 0.208 - 0.356),
            segment("setup", "client[3].port.state_TRELLIS_FF_Q", "LSR", 0.356)]
    tx = [segment("clk-to-q", sync, "Q", 0.46), segment("routing", "client[3].port.mac_tx.state_TRELLIS_FF_Q", "DI", 2.5),
          segment("setup", "client[3].port.mac_tx.state_TRELLIS_FF_Q", "DI", 0.0)]
    return {
        "starts": [{"cell": copy, "class": "reset copy", "clock": CORE},
                   {"cell": sync, "class": "reset synchronizer", "clock": TX}],
        "paths": {
            CORE: {"delay": core_delay, "start": copy, "class": "reset copy", "loc": [20, 60], "segments": core,
                   "estimated": []},
            TX: {"delay": 2.96, "start": sync, "class": "reset synchronizer", "loc": [21, 54], "segments": tx,
                 "estimated": []},
        },
        "crossing_arcs": 4,
        "unclocked_arcs": 0,
        "assumed_arcs": [],
    }


def check(tmp_path, log_text, paths=None, report=None):
    log = tmp_path / "pnr.log"
    log.write_text(log_text)
    traced = tmp_path / "reset_paths.json"
    if paths is not False:
        traced.write_text(json.dumps(paths or reset_paths()))
    report_path = CASES / "pnr-report-clean.json"
    if report is not None:
        report_path = tmp_path / "report.json"
        report_path.write_text(json.dumps(report))
    result = subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "check_pnr.py"), str(report_path),
         "--log", str(log), "--clocks", "clk_core,clk_tx", "--reset-paths", str(traced)],
        capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def test_clean_log_passes(tmp_path):
    status, output = check(tmp_path, CLEAN_LOG)
    assert status == 0, output
    assert "hold: no violations reported" in output
    assert "reset path clk_core: 7.250 ns of 10.666 ns, 6.226 ns routing, 1 logic levels, ok" in output
    assert "  to   client[3].port.state_TRELLIS_FF_Q.LSR at [20, 40]" in output
    assert "reset path clk_tx: 2.960 ns of 8.000 ns" in output


def test_missing_reset_paths_fail(tmp_path):
    status, output = check(tmp_path, CLEAN_LOG, paths=False)
    assert status == 1, output
    assert "reset paths: MISSING" in output


def test_clock_without_reset_path_fails(tmp_path):
    paths = reset_paths()
    del paths["paths"][TX]
    status, output = check(tmp_path, CLEAN_LOG, paths=paths)
    assert status == 1, output
    assert "reset path clk_tx: MISSING" in output


def test_reset_path_beyond_the_critical_path_fails(tmp_path):
    report = json.loads((CASES / "pnr-report-clean.json").read_text())
    critical = [{"delay": 0.46, "from": {"cell": "lane.a_TRELLIS_FF_Q", "port": "Q"}, "type": "clk-to-q"},
                {"delay": 6.5, "from": {"cell": "lane.a_TRELLIS_FF_Q", "port": "Q"}, "type": "routing"}]
    report["critical_paths"] = [{"from": "posedge " + CORE, "to": "posedge " + CORE, "path": critical}]
    status, output = check(tmp_path, CLEAN_LOG, report=report)
    assert status == 1, output
    assert "LONGER than the clock's critical path (6.960 ns)" in output


def test_hold_violation_fails(tmp_path):
    marker = "\nInfo: Max frequency for clock   '$glbnet$clk_tx': 133.80"
    assert CLEAN_LOG.count(marker) == 1
    status, output = check(tmp_path, CLEAN_LOG.replace(marker, HOLD_SECTION + marker))
    assert status == 1, output
    assert "hold: FAILED, 1 violations reported" in output
    assert "clock 'posedge $glbnet$clk_core'" in output


def test_log_cut_before_timing_fails(tmp_path):
    cut = CLEAN_LOG.index("Info: Routing complete.")
    status, output = check(tmp_path, CLEAN_LOG[:cut])
    assert status == 1, output
    assert "log: INCOMPLETE" in output
    assert "hold: FAILED, not analysed" in output
    assert "clock clk_core has 0 Max frequency lines after routing" in output


def test_log_of_another_run_fails(tmp_path):
    status, output = check(tmp_path, CLEAN_LOG.replace("98.50 MHz (PASS", "99.10 MHz (PASS"))
    assert status == 1, output
    assert "not the same run" in output
