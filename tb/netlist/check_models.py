#!/usr/bin/env python3

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
RTL = ROOT / "rtl"
CELLS = HERE / "cells"


# CHECKS
# Each clock has its half period in ns. Each input has its chance of a new
# value per ns and, for one bit, its chance of being 1. The reset input is
# held high for the first 200 ns. Every cell listed must be in the netlist,
# or the check would not exercise its model.
CHECKS = {
    "iddr": {
        "top": "kd_iddr", "params": {}, "cells": {"IDDRX1F": 1},
        "clocks": {"clk": 4}, "inputs": {"d": (0.5, 0.5)}, "steps": 20000,
    },
    "iddr_delay": {
        "top": "kd_iddr", "params": {"DELAY_MODE": "\"SCLK_CENTERED\""}, "cells": {"IDDRX1F": 1, "DELAYG": 1},
        "clocks": {"clk": 4}, "inputs": {"d": (0.5, 0.5)}, "steps": 20000,
    },
    "oddr": {
        "top": "kd_oddr", "params": {}, "cells": {"ODDRX1F": 1},
        "clocks": {"clk": 4}, "inputs": {"d_rise": (0.3, 0.5), "d_fall": (0.3, 0.5)}, "steps": 20000,
    },
    "fifo_ram": {
        "top": "kd_frame_fifo_ram", "params": {"AW": 12, "W": 18}, "cells": {"DP16KD": 4},
        "clocks": {"wr_clk": 4, "rd_clk": 5},
        "inputs": {"wr_en": (0.3, 0.6), "wr_addr": (0.3, None), "wr_data": (0.3, None),
                   "rd_en": (0.3, 0.6), "rd_addr": (0.3, None)},
        "steps": 200000,
    },
    "sbox_rom": {
        "top": "kd_aes_sbox_rom", "params": {}, "cells": {"DP16KD": 1},
        "clocks": {"clk": 5}, "inputs": {"addr_a": (0.2, None), "addr_b": (0.2, None)}, "steps": 50000,
    },
    "sa_ram": {
        "top": "kd_sa_ram", "params": {"AW": 5}, "cells": {"DP16KD": 2},
        "clocks": {"clk": 5},
        "inputs": {"raddr": (0.2, None), "waddr": (0.2, None), "we": (0.2, None), "wdata": (0.2, None)},
        "steps": 100000,
    },
    "pause_mult": {
        "top": "kd_pause_ctrl", "params": {"RX_AW": 12, "TX_AW": 10}, "cells": {"MULT18X18D": 1},
        "clocks": {"clk": 5},
        "inputs": {"rst": (0.002, 0.05), "sci": (0.001, 0.5), "buffer_words": (0.01, None),
                   "buffer_frames": (0.01, None), "wan_words": (0.01, None), "lane_in": (0.2, 0.5),
                   "lane_in_ctl": (0.2, None), "lane_out": (0.2, 0.5), "lane_out_ctl": (0.2, None),
                   "wan_sent": (0.01, 0.5), "lane_drop": (0.002, 0.5), "hold_released": (0.02, None),
                   "hold_published": (0.02, None), "pause_sent": (0.05, 0.2), "client_pause": (0.001, 0.5),
                   "pause_busy": (0.05, 0.3)},
        "reset": "rst", "probes": [("lag_product[23:15]", 9)],
        "steps": 400000,
    },
}

# DAMAGED MODELS
# Each fault names the checks that must fail on it. A fault without checks
# changes a feature that no use exercises. It is run on that model's checks
# and listed to show the gap, and counts neither way.
FAULTS = [
    ("iddrx1f.v", "assign Q1 = out_fall;", "assign Q1 = fall;", ["iddr"]),
    ("oddrx1f.v", "      out       <= D0;\n", "      out       <= D1;\n", ["oddr"]),
    ("delayg.v", "assign Z = A;", "assign Z = ~A;", ["iddr_delay"]),
    ("mult18x18d.v", "A2, A1, A0};", "A2, A0, A1};", ["mult"]),
    ("dp16kd.v", "wire [9:0]  word_a = address_a[13:4];", "wire [9:0]  word_a = address_a[12:3];",
     ["fifo_ram", "sbox_rom"]),
    ("dp16kd.v", "else if (!WIDE && CEB && select_b) begin", "else if (!WIDE && select_b) begin", ["fifo_ram"]),
    ("dp16kd.v", "memory[16 * row + column] = row_bits[20 * column +: 18];",
     "memory[16 * row + column] = row_bits[18 * column +: 18];", ["sbox_rom"]),
    ("dp16kd.v", "REGMODE_A == \"OUTREG\" ? register_a : latch_a;", "latch_a;", ["sbox_rom"]),
    ("dp16kd.v", "wide_latch <= {memory[{wide_read, 1'b1}], memory[{wide_read, 1'b0}]};",
     "wide_latch <= {memory[{wide_read, 1'b0}], memory[{wide_read, 1'b1}]};", ["sa_ram"]),
    ("dp16kd.v", "      else if (WRITEMODE_A == \"READBEFOREWRITE\")\n        latch_a <= memory[word_a];",
     "      else if (WRITEMODE_A == \"READBEFOREWRITE\")\n        latch_a <= data_a;", []),
    ("dp16kd.v", "wide_data[35:18], address_a[3:2]);", "wide_data[35:18], address_a[1:0]);", []),
    ("ehxplll.v", "localparam integer LOCK_EDGES = 32;", "localparam integer LOCK_EDGES = 24;", ["pll"]),
    ("ehxplll.v", "vco_period * CLKOS_DIV / 2.0;", "vco_period * CLKOP_DIV / 2.0;", ["pll"]),
    ("ehxplll.v", "(CLKOS_CPHASE - CLKOP_CPHASE)", "CLKOS_CPHASE", ["pll"]),
]

MODEL_CHECKS = {"dp16kd.v": ["fifo_ram", "sbox_rom", "sa_ram"]}


def run(command, log, cwd=None, timeout=1800):
    """Run a command with its output in log; returns (exit code, output)."""
    try:
        result = subprocess.run(command, cwd=cwd, capture_output=True, text=True, timeout=timeout)
        output = result.stdout + result.stderr
        code = result.returncode
    except FileNotFoundError:
        output, code = f"{command[0]} is not installed\n", 127
    except subprocess.TimeoutExpired:
        output, code = f"time-out after {timeout} s\n", 124
    log.write_text(output)
    return code, output


def library():
    code = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True)
    share = Path(code.stdout.strip()) / "lattice"
    files = [share / "common_sim.vh", share / "ccu2c_sim.vh"]
    for path in files:
        if not path.exists():
            raise SystemExit(f"missing cell library {path}")
    return files


# NETLIST OF ONE MODULE
# chparam rather than hierarchy -chparam, which cannot take a string value
def settings(check):
    return "".join(f"chparam -set {key} {value} {check['top']}; " for key, value in check["params"].items())


def synthesize(name, check, folder):
    """Synthesize the module alone, flattened, with its top renamed; returns
    the netlist path and the count of each cell type."""
    netlist = folder / f"{name}_netlist.v"
    stat = folder / f"{name}_stat.json"
    sources = " ".join(str(path) for path in sorted(RTL.glob("*.v")))
    script = (f"read_verilog -sv -I {RTL} {sources}; {settings(check)}hierarchy -top {check['top']}; "
              f"setattr -mod -unset keep_hierarchy; setattr -unset keep_hierarchy; "
              f"synth_ecp5 -top {check['top']}; flatten; "
              f"tee -q -o {stat} stat -json; rename {check['top']} {name}_netlist; "
              f"write_verilog -noattr {netlist}")
    code, output = run(["yosys", "-q", "-p", script], folder / f"{name}_yosys.log")
    if code != 0 or not netlist.exists():
        return None, f"synthesis failed: {output.strip().splitlines()[-1:]}"
    cells = json.loads(stat.read_text())["design"]["num_cells_by_type"]
    return netlist, cells


def ports(name, check, folder):
    """Port names, directions and widths of the RTL module."""
    sources = " ".join(str(path) for path in sorted(RTL.glob("*.v")))
    listing = folder / f"{name}_ports.json"
    script = (f"read_verilog -sv -I {RTL} {sources}; {settings(check)}hierarchy -top {check['top']}; "
              f"proc; write_json {listing}")
    code, output = run(["yosys", "-q", "-p", script], folder / f"{name}_ports.log")
    if code != 0:
        raise SystemExit(f"{name}: port listing failed")
    modules = json.loads(listing.read_text())["modules"]
    module = next(body for body in modules.values() if int(body.get("attributes", {}).get("top", "0"), 2))
    return {port: (body["direction"], len(body["bits"])) for port, body in module["ports"].items()}


# TESTBENCH
def testbench(name, check, port_list, seed):
    top = check["top"]
    params = ", ".join(f".{key}({value})" for key, value in check["params"].items())
    lines = ["// Written by tb/netlist/check_models.py", "`timescale 1ns / 1ps", f"module check_{name};", ""]
    outputs = [(port, width) for port, (direction, width) in port_list.items() if direction == "output"]
    inputs = [(port, width) for port, (direction, width) in port_list.items() if direction == "input"]
    for port, width in inputs:
        lines.append(f"  reg [{width - 1}:0] {port} = {1 if port == check.get('reset') else 0};")
    for port, width in outputs:
        lines.append(f"  wire [{width - 1}:0] {port}_rtl, {port}_net;")
    lines.append("")
    for clock, half in check["clocks"].items():
        lines.append(f"  always #{half} {clock} = ~{clock};")
    connect = lambda suffix: ", ".join(
        [f".{port}({port})" for port, _ in inputs] + [f".{port}({port}_{suffix})" for port, _ in outputs])
    lines += ["", f"  {top} {'#(' + params + ') ' if params else ''}rtl ({connect('rtl')});",
              f"  {name}_netlist net ({connect('net')});", ""]

    # An output bit counts only where the RTL gives 0 or 1, because RAM words
    # never written are unknown in the RTL and zero in the models.
    compared = [(port, width, f"{port}_rtl", f"{port}_net") for port, width in outputs]
    for probe, width in check.get("probes", []):
        compared.append((probe, width, f"rtl.{probe}", f"net.{probe}"))
    lines += ["  integer compared = 0, mismatches = 0, toggles = 0, step, position;",
              "  reg [1023:0] previous [0:15];", "  integer toggled [0:15];", "",
              "  task compare;", "    input integer index;", "    input [1023:0] expected, actual;",
              "    input integer width;", "    input [8*24-1:0] label;",
              "    for (position = 0; position < width; position = position + 1)",
              "      if (expected[position] === 1'b0 || expected[position] === 1'b1) begin",
              "        compared = compared + 1;",
              "        if (actual[position] !== expected[position]) begin",
              "          mismatches = mismatches + 1;",
              "          if (mismatches <= 10)",
              "            $display(\"mismatch at %0.2f ns: %0s bit %0d, RTL %b, netlist %b\", $realtime, label, position,",
              "                     expected[position], actual[position]);",
              "        end",
              "        if (previous[index][position] !== expected[position] && previous[index][position] !== 1'bx)",
              "          begin toggles = toggles + 1; toggled[index] = toggled[index] + 1; end",
              "        previous[index][position] = expected[position];",
              "      end",
              "  endtask", ""]
    lines += ["  integer seed = " + str(seed) + ";", "",
              "  initial begin",
              "    for (step = 0; step < 16; step = step + 1) begin previous[step] = {1024{1'bx}}; toggled[step] = 0; end",
              "    step = $urandom(seed);"]
    if check.get("reset"):
        lines += ["    #200;", f"    {check['reset']} = 0;"]
    lines.append(f"    for (step = 0; step < {check['steps']}; step = step + 1) begin")
    lines.append("      #0.25;")
    for index, (label, width, expected, actual) in enumerate(compared):
        lines.append(f"      compare({index}, {expected}, {actual}, {width}, \"{label}\");")
    lines.append("      #0.25;")
    for port, width in inputs:
        if port in check["clocks"]:
            continue
        chance, bias = check["inputs"].get(port, (0.0, None))
        if chance <= 0.0:
            continue
        threshold = int(chance * 1000000)
        if width == 1 and bias is not None:
            value = f"($urandom % 1000000) < {int(bias * 1000000)}"
        else:
            words = (width + 31) // 32
            value = "{" + ", ".join(["$urandom"] * words) + "}"
        lines.append(f"      if ($urandom % 1000000 < {threshold}) {port} = {value};")
    # A probe watches an inner result, such as a multiplier's product, that the
    # outputs may not show, so the check fails unless every probe changes.
    probe_indices = range(len(compared) - len(check.get("probes", [])), len(compared))
    quiet = " || ".join(f"toggled[{index}] == 0" for index in probe_indices) or "0"
    lines += ["      #0.5;", "    end",
              f"    if ({quiet}) $display(\"a probe never changed\");",
              f"    $display(\"{name}: %0d output bits compared, %0d toggles, %0d mismatches\",",
              "             compared, toggles, mismatches);",
              f"    if (mismatches == 0 && compared > 0 && toggles > 0 && !({quiet}))",
              "      $display(\"PASS\");", "    else", "      $display(\"FAIL\");", "    $finish;", "  end", "",
              "endmodule", ""]
    return "\n".join(lines)


def unit_check(name, check, models, folder, seed):
    """Returns (passed, summary)."""
    folder.mkdir(parents=True, exist_ok=True)
    netlist, cells = synthesize(name, check, folder)
    if netlist is None:
        return False, cells
    for cell, least in check["cells"].items():
        if cells.get(cell, 0) < least:
            return False, f"netlist has {cells.get(cell, 0)} {cell}, the check needs {least}"
    bench = folder / f"check_{name}.v"
    bench.write_text(testbench(name, check, ports(name, check, folder), seed))
    sources = [str(path) for path in sorted(RTL.glob("*.v"))]
    image = folder / f"check_{name}.vvp"
    command = ["iverilog", "-g2012", "-DNO_INCLUDES", "-I", str(RTL), "-s", f"check_{name}", "-o", str(image),
               str(bench), str(netlist)] + sources + [str(path) for path in library()] + \
              [str(path) for path in models]
    code, output = run(command, folder / f"{name}_iverilog.log")
    if code != 0:
        return False, "compile failed: " + " | ".join(output.strip().splitlines()[:3])
    code, output = run(["vvp", "-n", str(image)], folder / f"{name}_vvp.log")
    lines = output.strip().splitlines()
    passed = code == 0 and "PASS" in lines and "FAIL" not in lines
    summary = next((line for line in lines if line.startswith(f"{name}:")), "no summary line")
    if not passed:
        summary += " | " + " | ".join(line for line in lines if line.startswith("mismatch"))[:400]
    return passed, summary


def pll_check(models, folder):
    """kd_clocks behavioural branch against its netlist on the EHXPLLL model."""
    folder.mkdir(parents=True, exist_ok=True)
    netlist = folder / "clocks_netlist.v"
    script = (f"read_verilog -sv {RTL / 'kd_clocks.v'}; synth_ecp5 -top kd_clocks; "
              f"rename kd_clocks kd_clocks_netlist; write_verilog -noattr {netlist}")
    code, output = run(["yosys", "-q", "-p", script], folder / "clocks_yosys.log")
    if code != 0 or "EHXPLLL" not in netlist.read_text():
        return False, "synthesis of kd_clocks failed or has no EHXPLLL"
    image = folder / "check_pll.vvp"
    command = ["iverilog", "-g2012", "-s", "check_pll", "-o", str(image), str(HERE / "check_pll.v"),
               str(RTL / "kd_clocks.v"), str(netlist)] + [str(path) for path in models if path.name == "ehxplll.v"]
    code, output = run(command, folder / "pll_iverilog.log")
    if code != 0:
        return False, "compile failed: " + " | ".join(output.strip().splitlines()[:3])
    code, output = run(["vvp", "-n", str(image)], folder / "pll_vvp.log")
    lines = output.strip().splitlines()
    passed = code == 0 and "PASS" in lines and "FAIL" not in lines
    return passed, " | ".join(line for line in lines if line.startswith("pll"))


MULT_SOURCE = """
module product_rtl (input [17:0] a, input [17:0] b, output [35:0] p, output [31:0] q);
  assign p = a * b;
  assign q = {14'd0, a} * 32'd10923;
endmodule
"""

MULT_BENCH = """
module check_mult;
  reg  [17:0] a, b;
  wire [35:0] p_rtl, p_net;
  wire [31:0] q_rtl, q_net;
  integer i, errors, seed;
  product_rtl rtl (.a(a), .b(b), .p(p_rtl), .q(q_rtl));
  product_netlist net (.a(a), .b(b), .p(p_net), .q(q_net));
  initial begin
    errors = 0;
    seed = %d;
    for (i = 0; i < 20000; i = i + 1) begin
      a = $random(seed);
      b = $random(seed);
      if (i < 18) a = 18'd1 << i;
      #1;
      if (p_rtl !== p_net || q_rtl !== q_net) begin
        if (errors < 5) $display("mismatch a=%%h b=%%h p %%h/%%h q %%h/%%h", a, b, p_rtl, p_net, q_rtl, q_net);
        errors = errors + 1;
      end
    end
    $display("mult: 20000 vectors, %%0d mismatches", errors);
    if (errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end
endmodule
"""


def mult_check(models, folder, seed):
    """An unsigned multiply, and the constant multiply of the PAUSE quanta,
    against their netlist on the MULT18X18D model."""
    folder.mkdir(parents=True, exist_ok=True)
    source = folder / "product_rtl.v"
    source.write_text(MULT_SOURCE)
    netlist = folder / "product_netlist.v"
    script = (f"read_verilog {source}; synth_ecp5 -top product_rtl; "
              f"rename product_rtl product_netlist; write_verilog -noattr {netlist}")
    code, output = run(["yosys", "-q", "-p", script], folder / "mult_yosys.log")
    if code != 0 or netlist.read_text().count("MULT18X18D") < 2:
        return False, "synthesis failed or the netlist has fewer than two MULT18X18D"
    bench = folder / "check_mult.v"
    bench.write_text(MULT_BENCH % seed)
    image = folder / "check_mult.vvp"
    command = (["iverilog", "-g2012", "-DNO_INCLUDES", "-s", "check_mult", "-o", str(image), str(bench), str(source),
                str(netlist)]
               + [str(path) for path in library()] + [str(path) for path in models if path.name == "mult18x18d.v"])
    code, output = run(command, folder / "mult_iverilog.log")
    if code != 0:
        return False, "compile failed: " + " | ".join(output.strip().splitlines()[:3])
    code, output = run(["vvp", "-n", str(image)], folder / "mult_vvp.log")
    lines = output.strip().splitlines()
    passed = code == 0 and "PASS" in lines and "FAIL" not in lines
    return passed, " | ".join(line for line in lines if line.startswith(("mult", "mismatch")))


def run_checks(names, model_folder, folder, seed, out=print):
    models = sorted(model_folder.glob("*.v"))
    results = {}
    for name in names:
        if name == "pll":
            passed, summary = pll_check(models, folder / "pll")
        elif name == "mult":
            passed, summary = mult_check(models, folder / "mult", seed)
        else:
            passed, summary = unit_check(name, CHECKS[name], models, folder / name, seed)
        results[name] = passed
        out(f"{'PASS' if passed else 'FAIL'} {name}: {summary}")
    return results


def main(argv=None):
    parser = argparse.ArgumentParser(description="Check the primitive models against the RTL")
    parser.add_argument("--build", default=str(ROOT / "build" / "netlist-models"))
    parser.add_argument("--check", action="append", help="run only this check (repeatable)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--no-faults", action="store_true", help="skip the damaged models")
    args = parser.parse_args(argv)
    build = Path(args.build).resolve()
    names = args.check or list(CHECKS) + ["pll", "mult"]

    results = run_checks(names, CELLS, build / "good", args.seed)
    passed = sum(results.values())
    failed = len(results) - passed

    # FAULTS IN COPIES OF THE MODELS
    if not args.no_faults:
        for index, (model, text, replacement, expected) in enumerate(FAULTS):
            wanted = [name for name in (expected or MODEL_CHECKS[model]) if name in names]
            if not wanted:
                continue
            copy = build / f"fault{index}" / "models"
            shutil.rmtree(copy.parent, ignore_errors=True)
            shutil.copytree(CELLS, copy)
            source = (copy / model).read_text()
            if source.count(text) != 1:
                print(f"FAIL fault {index}: text not found once in {model}")
                failed += 1
                continue
            (copy / model).write_text(source.replace(text, replacement))
            caught = run_checks(wanted, copy, copy.parent, args.seed, out=lambda line: None)
            missed = [name for name, ok in caught.items() if ok]
            if not expected:
                failing = [name for name, ok in caught.items() if not ok]
                print(f"UNUSED fault {index} in {model} ({replacement.strip()[:40]}): "
                      f"fails {', '.join(failing) or 'no check'}")
            elif missed:
                print(f"FAIL fault {index} in {model} ({replacement.strip()[:40]}): not caught by {', '.join(missed)}")
                failed += 1
            else:
                print(f"PASS fault {index} in {model} ({replacement.strip()[:40]}): caught by {', '.join(wanted)}")
                passed += 1

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
