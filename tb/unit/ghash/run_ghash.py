#!/usr/bin/env python3
"""Check kd_ghash against the GHASH reference under interleaved traffic."""

import argparse
import os
import random
import re
import subprocess
import sys

from cryptography.hazmat.primitives.ciphers import Cipher, algorithms, modes
from cryptography.hazmat.primitives.ciphers.aead import AESGCM

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ghash_ref  # noqa: E402
from ghash_ref import MASK, ghash, gf_mult  # noqa: E402

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
RTL = [os.path.join(ROOT, "rtl", name) for name in
       ("kd_ghash.v", "kd_ghash_clmul.v", "kd_ghash_pfumx.v")]
TB = os.path.join(ROOT, "tb", "unit", "ghash", "tb_kd_ghash.v")

# A wrong reduction tap, used to show that the testbench catches a bad engine.
PLANT = ("{c[254:128], 7'b0}", "{1'b0, c[254:128], 6'b0}")

results = {"passed": 0, "failed": 0}


def record(ok, message):
    results["passed" if ok else "failed"] += 1
    if not ok:
        print("FAIL", message)


def latency():
    with open(os.path.join(ROOT, "rtl", "kd_defs.vh")) as defs:
        match = re.search(r"`define\s+KD_GHASH_LAT\s+(\d+)", defs.read())
    if not match:
        print("FAIL KD_GHASH_LAT not found in kd_defs.vh")
        print("0 passed, 1 failed")
        sys.exit(1)
    return int(match.group(1))


# REFERENCE AGAINST AES-GCM

def aes_block(key, block):
    encryptor = Cipher(algorithms.AES(key), modes.ECB()).encryptor()
    return int.from_bytes(encryptor.update(block) + encryptor.finalize(), "big")


def check_reference(rng):
    # Test case 2 of McGrew and Viega, The Galois/Counter Mode of Operation,
    # appendix B: zero key, zero IV, one zero plaintext block.
    h = 0x66E94BD4EF8A2C3B884CFA59CA342B2E
    c = bytes.fromhex("0388dace60b6a392f328c2b971b2fe78")
    record(ghash(h, b"", c) == 0xF38CBB1AD69223DCC3457AE5B6B0F885, "GHASH of GCM test case 2")

    sizes_a = [0, 1, 15, 16, 17, 28, 44, 64, 90]
    sizes_c = [0, 1, 15, 16, 17, 33, 100, 1500]
    for case in range(24):
        key = rng.randbytes(16 if case % 2 == 0 else 32)
        iv = rng.randbytes(12)
        a = rng.randbytes(rng.choice(sizes_a))
        p = rng.randbytes(rng.choice(sizes_c))
        sealed = AESGCM(key).encrypt(iv, p, a)
        c, tag = sealed[:-16], int.from_bytes(sealed[-16:], "big")
        h = aes_block(key, bytes(16))
        j0 = aes_block(key, iv + b"\x00\x00\x00\x01")
        record(ghash(h, a, c) ^ j0 == tag,
               "reference tag, key %d bits, A %d bytes, C %d bytes" % (len(key) * 8, len(a), len(p)))


# TRAFFIC

class Channel:
    def __init__(self):
        self.left = 0
        self.h = 0
        self.first = True
        self.last_cycle = -100


def frame_length(rng):
    pick = rng.random()
    if pick < 0.4:
        return rng.randint(1, 4)
    if pick < 0.8:
        return rng.randint(5, 20)
    return rng.randint(21, 130)


def field_value(rng):
    pick = rng.random()
    if pick < 0.02:
        return 0
    if pick < 0.04:
        return MASK
    if pick < 0.06:
        return 1 << rng.randrange(128)
    return rng.getrandbits(128)


def next_block(rng, channel):
    if channel.left == 0:
        channel.left = frame_length(rng)
        channel.h = field_value(rng)
        channel.first = True
    first = channel.first
    channel.first = False
    channel.left -= 1
    last = channel.left == 0
    if not last and rng.random() < 0.01:
        channel.left = 0                                # abandoned frame
    return first, last, field_value(rng), channel.h


def make_traffic(rng, scheduled, free, lat):
    stim = []
    channels = [Channel() for _ in range(4)]

    def idle(rst=0):
        stim.append((rst, 0, 0, 0, 0, 0, 0))

    def block(ch, rst=0):
        first, last, x, h = next_block(rng, channels[ch])
        channels[ch].last_cycle = len(stim)
        stim.append((rst, 1, ch, first, last, x, h))

    def abandon():
        for channel in channels:
            channel.left = 0

    # reset, with a block offered while it is asserted
    for _ in range(3):
        idle(rst=1)
    stim.append((1, 1, 2, 1, 1, field_value(rng), field_value(rng)))
    for _ in range(2):
        idle()

    # fixed slots, full rate first and then with idle slots
    phase = rng.randrange(8)
    for n in range(scheduled):
        busy = 1.0 if n < scheduled // 2 else 0.8
        if phase % 2 == 0 and rng.random() < busy:
            block(phase // 2)
        else:
            idle()
        phase = (phase + 1) % 8

    # reset in mid-traffic, then a block in the first cycle after it
    for _ in range(3):
        if len(stim) % 2 == 0:
            block(rng.randrange(4), rst=1)
        else:
            idle(rst=1)
    abandon()
    block(rng.randrange(4))

    # Free spacing: blocks at least 2 cycles apart, and a channel's blocks
    # as close as the accumulator write-back allows.
    gap = lat - 1
    for _ in range(free):
        now = len(stim)
        ready = [ch for ch in range(4) if now - channels[ch].last_cycle >= gap]
        if now - stim_last_valid(stim) >= 2 and ready and rng.random() < 0.7:
            block(rng.choice(ready))
        else:
            idle()

    for _ in range(lat + 4):
        idle()
    return stim


def stim_last_valid(stim):
    for index in range(len(stim) - 1, -1, -1):
        if stim[index][1]:
            return index
    return -100


def expected_results(stim, lat):
    resets = [n for n, line in enumerate(stim) if line[0]]
    acc = [0] * 4
    expect = []
    for n, (rst, valid, ch, first, last, x, h) in enumerate(stim):
        if not valid or rst:
            continue
        acc[ch] = gf_mult((0 if first else acc[ch]) ^ x, h)
        lost = any(n <= r < n + lat for r in resets)
        if last and not lost:
            expect.append((n + lat, ch, acc[ch]))
    return expect


# SIMULATION

def build(workdir, sources, netlist):
    os.makedirs(workdir, exist_ok=True)
    if netlist:
        netlist_file = os.path.join(workdir, "kd_ghash_netlist.v")
        script = "read_verilog -I%s %s; synth_ecp5 -top kd_ghash; write_verilog -noattr %s" % (
            os.path.join(ROOT, "rtl"), " ".join(sources), netlist_file)
        subprocess.run(["yosys", "-q", "-p", script], check=True,
                       stdout=subprocess.DEVNULL)
        datdir = subprocess.run(["yosys-config", "--datdir"], check=True,
                                capture_output=True, text=True).stdout.strip()
        # The installed cells_sim.v declares the flip-flop cells twice, so only
        # its common part, which holds every cell of this netlist, is read.
        sources = ["-I", os.path.join(datdir, "ecp5"), netlist_file,
                   os.path.join(datdir, "ecp5", "common_sim.vh")]
    sim = os.path.join(workdir, "sim")
    subprocess.run(["iverilog", "-g2012" if netlist else "-g2005", "-I", os.path.join(ROOT, "rtl"),
                    "-o", sim, TB] + sources, check=True)
    return sim


def simulate(sim, workdir, stim, expect):
    with open(os.path.join(workdir, "stim.hex"), "w") as out:
        for rst, valid, ch, first, last, x, h in stim:
            word = (rst << 263) | (valid << 262) | (ch << 260) | (first << 259) | (last << 258)
            out.write("%066x\n" % (word | (x << 128) | h))
    with open(os.path.join(workdir, "expect.hex"), "w") as out:
        for cycle, ch, s in expect:
            out.write("%042x\n" % ((cycle << 136) | (ch << 128) | s))
    try:
        run = subprocess.run(["vvp", "-n", sim, "+cycles=%d" % len(stim),
                              "+expected=%d" % len(expect)],
                             cwd=workdir, capture_output=True, text=True, timeout=3600)
    except (OSError, subprocess.TimeoutExpired) as error:
        record(False, "simulation: %s" % error)
        return
    lines = run.stdout.splitlines()
    for line in lines:
        if line.startswith("FAIL"):
            print(line)
    summary = [re.fullmatch(r"(\d+) passed, (\d+) failed", line) for line in lines]
    summary = [match for match in summary if match]
    if run.returncode != 0 or len(summary) != 1:
        print(run.stdout[-2000:], run.stderr[-2000:])
        record(False, "simulation ended without its summary line")
        return
    results["passed"] += int(summary[0].group(1))
    results["failed"] += int(summary[0].group(2))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--scheduled", type=int, default=24000, help="cycles of slot traffic")
    parser.add_argument("--free", type=int, default=8000, help="cycles of free-spacing traffic")
    parser.add_argument("--netlist", action="store_true", help="simulate the synthesized netlist")
    parser.add_argument("--plant", choices=("engine", "reference"),
                        help="plant a wrong reduction tap in the engine or the reference")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "ghash", "tb"))
    args = parser.parse_args()

    lat = latency()
    if args.plant == "reference":
        ghash_ref.R = 0xE1 << 119

    rng = random.Random(args.seed)
    check_reference(rng)

    sources = list(RTL)
    workdir = os.path.abspath(args.build)
    if args.plant:
        workdir = os.path.join(os.path.abspath(args.build), "plant")
        os.makedirs(workdir, exist_ok=True)
    if args.plant == "engine":
        text = open(RTL[0]).read()
        if PLANT[0] not in text:
            record(False, "the planted fault does not apply to kd_ghash.v")
            print("%d passed, %d failed" % (results["passed"], results["failed"]))
            return 1
        sources[0] = os.path.join(workdir, "kd_ghash.v")
        with open(sources[0], "w") as out:
            out.write(text.replace(PLANT[0], PLANT[1], 1))
    elif args.netlist:
        workdir = os.path.join(os.path.abspath(args.build), "netlist")

    stim = make_traffic(rng, args.scheduled, args.free, lat)
    expect = expected_results(stim, lat)
    print("%d cycles, %d blocks, %d frame results expected" % (
        len(stim), sum(line[1] for line in stim), len(expect)))
    try:
        sim = build(workdir, sources, args.netlist)
    except (OSError, subprocess.CalledProcessError) as error:
        record(False, "build of the simulation: %s" % error)
    else:
        simulate(sim, workdir, stim, expect)

    print("%d passed, %d failed" % (results["passed"], results["failed"]))
    return 1 if results["failed"] else 0


if __name__ == "__main__":
    sys.exit(main())
