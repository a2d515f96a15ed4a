import tempfile

import pytest

from model import registers as reg
from model.framer import Framer
from tests.top import bfm, cases, casefile, pause_check
from tests.top.bench import Bench
from tests.top.check import Check, parse_results
from tests.top.emulate import emulate
from tests.top.run import report, run_suite
from tests.top.scenario import load

VARIANTS = ["STD", "XPN"]


CASE_FILES = sorted(cases.SHORT.keys() - cases.NATIVE.keys())
NATIVE = sorted(cases.NATIVE)


def emulated(name, variant):
    scenario = cases.SHORT[name](variant)
    # the emulation's times are made up, so nothing timed is checked on it
    scenario.notes.pop("expect_pause", None)
    scenario.notes.pop("egress_start_us", None)
    meta = load(scenario.save(tempfile.mkdtemp(prefix=f"top-{name}-")))
    return meta, emulate(meta)


# CHECKER AGAINST THE MODEL

@pytest.mark.parametrize("variant", VARIANTS)
@pytest.mark.parametrize("name", NATIVE)
def test_checker_accepts_model_output(name, variant):
    meta, text = emulated(name, variant)
    check = Check(meta, parse_results(text))
    assert check.run(), "\n".join(check.failures[:10])


@pytest.mark.parametrize("variant", VARIANTS)
@pytest.mark.parametrize("name", CASE_FILES)
def test_case_file_translates(name, variant):
    # The expect lines need a timed framer; only the model comparison can
    # pass on the untimed emulation.
    scenario = cases.SHORT[name](variant)
    if scenario is None:
        assert variant not in casefile.variants(casefile.CASES / (name.removesuffix("-spaced") + ".txt"))
        return
    assert scenario.notes["expect"]
    scenario.notes["expect"] = []
    meta = load(scenario.save(tempfile.mkdtemp(prefix=f"top-{name}-")))
    check = Check(meta, parse_results(emulate(meta)))
    assert check.run(), "\n".join(check.failures[:10])


def test_case_file_expectations_are_checked():
    # The untimed emulation never refuses a command with frames in flight,
    # so the expected refusal must be reported.
    meta, text = emulated("murphi-rx-install-in-flight", "STD")
    check = Check(meta, parse_results(text))
    assert not check.run()
    assert any("expected result 2" in failure for failure in check.failures)


def corrupt_frame(text, port):
    lines = text.splitlines()
    for index, line in enumerate(lines):
        fields = line.split()
        if fields[0] == "tx" and fields[1] == str(port) and int(fields[6]) == 0:
            data = bytearray(bytes.fromhex(fields[10]))
            data[len(data) // 2] ^= 0x20
            fields[10] = data.hex()
            lines[index] = " ".join(fields)
            return "\n".join(lines) + "\n"
    raise AssertionError(f"no good frame on port {port}")


def corrupt_counter(text, name):
    lines = text.splitlines()
    for index, line in enumerate(lines):
        fields = line.split()
        if fields[0] == "spi_r" and fields[2] == "0400" and int(fields[5], 16):
            fields[5] = f"{int(fields[5], 16) + 1:08x}"
            lines[index] = " ".join(fields)
            return "\n".join(lines) + "\n"
    raise AssertionError("no nonzero counter read")


def drop_frame(text, port):
    lines = text.splitlines()
    for index, line in enumerate(lines):
        if line.startswith(f"tx {port} 3 "):
            del lines[index]
            return "\n".join(lines) + "\n"
    raise AssertionError(f"no fourth frame on port {port}")


@pytest.mark.parametrize("damage", ["wan byte", "client byte", "counter", "dropped frame", "no end"])
def test_checker_rejects_corrupted_output(damage):
    meta, text = emulated("traffic", "STD")
    if damage == "wan byte":
        text = corrupt_frame(text, 5)
    elif damage == "client byte":
        text = corrupt_frame(text, 2)
    elif damage == "counter":
        text = corrupt_counter(text, "OutPktsEncrypted")
    elif damage == "dropped frame":
        text = drop_frame(text, 7)
    else:
        text = "\n".join(line for line in text.splitlines() if not line.startswith("end")) + "\n"
    check = Check(meta, parse_results(text))
    assert not check.run()
    assert check.failures


def test_checker_rejects_corrupted_model(monkeypatch):
    # The expected side corrupted on purpose: the model flips one byte of
    # every WAN frame it sends, and the unchanged output no longer matches.
    meta, text = emulated("traffic", "STD")
    send = Framer._send

    def corrupted(self, port, frame, good):
        if port >= 4:
            frame = frame[:20] + bytes([frame[20] ^ 1]) + frame[21:]
        send(self, port, frame, good)

    monkeypatch.setattr(Framer, "_send", corrupted)
    check = Check(meta, parse_results(text))
    assert not check.run()
    assert any("first difference at byte 20" in failure for failure in check.failures)


@pytest.mark.parametrize("name", ["stag", "stag_sa", "smoke"])
def test_checker_rejects_framer_without_stag(monkeypatch, name):
    # A framer that drops CH_CONTROL[5] keeps only the C-tag in clear.
    scenario = (cases.SHORT.get(name) or cases.SMOKE[name])("XPN")
    meta = load(scenario.save(tempfile.mkdtemp(prefix=f"top-{name}-")))
    write = Framer._write_channel

    def without_stag(self, channel, offset, value):
        write(self, channel, offset, value & ~reg.CONTROL_STAG if offset == reg.CH_CONTROL else value)

    with monkeypatch.context() as patch:
        patch.setattr(Framer, "_write_channel", without_stag)
        text = emulate(meta)
    check = Check(meta, parse_results(text))
    assert not check.run()
    assert any("tag in clear" in failure for failure in check.failures)


# LOST FRAMES: EACH RECONCILIATION REJECTS A BAD COUNT

def shift_counter(text, addr, delta):
    """Add delta to every read of one counter word from its first nonzero
    reading on, or from the first reading when delta is positive."""
    lines = text.splitlines()
    changed = False
    for index, line in enumerate(lines):
        fields = line.split()
        if fields[0] != "spi_r":
            continue
        start, count = int(fields[2], 16), int(fields[3])
        if not start <= addr < start + count:
            continue
        word = 5 + addr - start
        value = int(fields[word], 16)
        if changed or value or delta > 0:
            fields[word] = f"{(value + delta) & 0xFFFFFFFF:08x}"
            lines[index] = " ".join(fields)
            changed = True
    assert changed, f"no read of {addr:#06x}"
    return "\n".join(lines) + "\n"


def reset_meta(name):
    scenario = cases.SHORT[name]("STD")
    scenario.notes.pop("expect_pause", None)
    return load(scenario.save(tempfile.mkdtemp(prefix=f"top-{name}-")))


def verdict(meta, text):
    check = Check(meta, parse_results(text))
    return check.run(), check.failures


@pytest.mark.parametrize("delta", [-1, 1])
def test_clock_lost_count_compared(delta):
    # A frame cut by a lost clock counts RxClockLost, no longer RxFcsErrors.
    meta, text = emulated("clock", "STD")
    assert verdict(meta, text)[0]
    for port, name in ((5, "RxClockLost"), (5, "RxFcsErrors")):
        if name == "RxFcsErrors" and delta < 0:
            continue
        passed, failures = verdict(meta, shift_counter(text, reg.port_counter(port, name), delta))
        assert not passed and any(name in failure for failure in failures)


def flush_candidate(meta):
    """Last W3 frame before the host holds the W3 PHY in reset."""
    commands = meta["commands"]
    write = next(c for c in commands if c["op"] == "spi_w" and c["addr"] == reg.PHY_RESET_N
                 and c["values"] == [0x7F])
    return [c["id"] for c in commands if c["op"] == "frame" and c["port"] == 7 and c["id"] < write["id"]][-1]


def test_rx_flush_reconciled():
    meta = reset_meta("rxreset")
    text = emulate(meta, flushed={flush_candidate(meta)})
    passed, failures = verdict(meta, text)
    assert passed, "\n".join(failures[:10])
    # The flushed frame is one of the three overruns, so a count one too low
    # reads as a fourth overrun, which the W3 counters do not account for.
    for delta in (-1, 1):
        passed, failures = verdict(meta, shift_counter(text, reg.port_counter(7, "RxFlushed"), delta))
        assert not passed and any("RxFlushed" in failure or "W3 counters" in failure for failure in failures)


def test_rx_flush_needs_a_missing_frame():
    # A flush counted with every frame delivered is a counter one too high.
    meta = reset_meta("rxreset")
    text = shift_counter(emulate(meta), reg.port_counter(7, "RxFlushed"), 1)
    passed, failures = verdict(meta, text)
    assert not passed and any("RxFlushed" in failure for failure in failures)


def test_tx_flush_reconciled():
    meta = reset_meta("txreset")
    text = emulate(meta, tx_lost={0: 2, 4: 1})
    passed, failures = verdict(meta, text)
    assert passed, "\n".join(failures[:10])
    for port in (0, 4):
        for delta in (-1, 1):
            passed, failures = verdict(meta, shift_counter(text, reg.port_counter(port, "TxFlushed"), delta))
            assert not passed and any("TxFlushed" in failure for failure in failures)


def test_tx_reset_channel_down():
    # Egress frames that ask for their SA during the tx reset take no PN.
    meta = reset_meta("txreset")
    text = emulate(meta, tx_down=1)
    passed, failures = verdict(meta, text)
    assert passed, "\n".join(failures[:10])
    for delta in (-1, 1):
        passed, failures = verdict(meta, shift_counter(text, reg.channel_counter(0, "OutPktsChannelDown"), delta))
        assert not passed and any("OutPktsChannelDown" in failure for failure in failures)


def test_accounting_of_lost_frames():
    # The counting rules hold on the counters alone: a TxFlushed one too high
    # on a client port, or an egress frame classified nowhere, is reported
    # even where the model has no say.
    meta = reset_meta("txreset")
    text = emulate(meta, tx_lost={0: 2})
    for addr, words in ((reg.port_counter(0, "TxFlushed"), "released"),
                        (reg.channel_counter(1, "OutPktsEncrypted"), "classifies")):
        passed, failures = verdict(meta, shift_counter(text, addr, 1))
        assert not passed and any(words in failure for failure in failures)


def lost_at_tx_reset(monkeypatch, meta, port, count):
    """The txreset case emulated with the last frame sent to port before the
    tx reset taken out and counted by count(model) instead of as flushed."""
    flushed = Framer.tx_flushed

    def lost(self, lost_port, number=1):
        if lost_port != port:
            return flushed(self, lost_port, number)
        count(self)

    with monkeypatch.context() as patch:
        patch.setattr(Framer, "tx_flushed", lost)
        return emulate(meta, tx_lost={port: 1})


def last_record(model, port, result):
    return [r for r in model.trace if r.get("port") == port and r.get("result") == result][-1]


def hold_cut(model):
    # Caught in the lane by the reset: aborted at the channel, never sent,
    # and the replay state left where it was.
    record = last_record(model, 4, "InPktsOK")
    model.channels[0].rx[record["slot"]].next_pn = record["pn"]
    stats = model.channels[0].stats
    stats["InPktsOK"] -= 1
    stats["InOctetsDecrypted"] -= record["confidential"]
    stats["InPktsAborted"] += 1
    model.ports[0]["TxFrames"] -= 1


def released_and_lost(model):
    # Released, then neither sent nor flushed.
    model.ports[0]["TxFrames"] -= 1


def lane_cut_published(model):
    # Cut in the lane after 16 words reached the WAN TX FIFO.
    record = last_record(model, 0, "OutPktsEncrypted")
    stats = model.channels[0].stats
    stats["OutPktsEncrypted"] -= 1
    stats["OutOctetsEncrypted"] -= record["confidential"]
    stats["OutPktsAborted"] += 1
    model.ports[4]["TxFrames"] -= 1
    model.ports[4]["TxFlushed"] += 1


def test_hold_cut_reconciled(monkeypatch):
    meta = reset_meta("txreset")
    text = lost_at_tx_reset(monkeypatch, meta, 0, hold_cut)
    passed, failures = verdict(meta, text)
    assert passed, "\n".join(failures[:10])
    # Counted twice: aborted twice, or aborted and flushed.
    for addr, name in ((reg.channel_counter(0, "InPktsAborted"), "InPktsAborted"),
                       (reg.port_counter(0, "TxFlushed"), "TxFlushed")):
        passed, failures = verdict(meta, shift_counter(text, addr, 1))
        assert not passed and any(name in failure for failure in failures)


def test_released_frame_lost_uncounted(monkeypatch):
    meta = reset_meta("txreset")
    text = lost_at_tx_reset(monkeypatch, meta, 0, released_and_lost)
    passed, failures = verdict(meta, text)
    assert not passed and any("released" in failure for failure in failures)


def test_published_lane_cut_reconciled(monkeypatch):
    meta = reset_meta("txreset")
    text = lost_at_tx_reset(monkeypatch, meta, 4, lane_cut_published)
    passed, failures = verdict(meta, text)
    assert passed, "\n".join(failures[:10])
    for addr, name in ((reg.port_counter(4, "TxFlushed"), "TxFlushed"),
                       (reg.channel_counter(0, "OutPktsAborted"), "OutPktsAborted")):
        passed, failures = verdict(meta, shift_counter(text, addr, 1))
        assert not passed and any(name in failure for failure in failures)


def encrypted_and_lost(model):
    # Counted as encrypted, then neither sent nor flushed.
    model.ports[4]["TxFrames"] -= 1


def test_encrypted_frame_lost_uncounted(monkeypatch):
    meta = reset_meta("txreset")
    text = lost_at_tx_reset(monkeypatch, meta, 4, encrypted_and_lost)
    passed, failures = verdict(meta, text)
    assert not passed and any("W0 sent" in failure for failure in failures)


# TESTBENCH AGAINST ITSELF

@pytest.mark.top
@pytest.mark.parametrize("simulator", ["verilator", "icarus"])
def test_bfm_loopback(simulator, tmp_path):
    failures, results, _ = bfm.run(simulator, tmp_path)
    assert not failures, "\n".join(failures[:10])


# FRAMER, SHORT SUITE

@pytest.mark.top
@pytest.mark.parametrize("variant", VARIANTS)
def test_top_short(variant):
    lines = []
    records = run_suite([variant], "short", out=lines.append)
    print("\n".join(lines))
    failed = [record for record in records if not record["passed"]]
    assert records and not failed, "\n".join(report(record) for record in failed)


# PAUSE AND LINE-RATE CHECKS

US = 1_000_000
BYTE = pause_check.BYTE


def set_word(lines, addr, value):
    for index, line in enumerate(lines):
        fields = line.split()
        if fields[0] == "spi_r" and int(fields[2], 16) <= addr < int(fields[2], 16) + int(fields[3]):
            fields[5 + addr - int(fields[2], 16)] = f"{value:08x}"
            lines[index] = " ".join(fields)


def line_rate_results(share=80.0, bar=None, pauses=(), sci=True, egress=64, ingress=64, latency=None):
    """Emulated results of a 40 us line-rate case. The frames of its loaded
    segment are laid back to back on every port from one start, the WAN TX
    ports kept busy for share percent. pauses holds (data frame index,
    quanta) of PAUSE frames sent on C0 after that data frame."""
    scenario = cases.line_rate("rate64", "STD", 11, egress, ingress, 40, latency=latency, sci=sci)
    scenario.notes["line_rate"]["wan_bar"] = bar
    meta = load(scenario.save(tempfile.mkdtemp(prefix="top-line-rate-")))
    lines = emulate(meta).splitlines()
    lengths = {c["id"]: len(c["data"]) // 2 for c in meta["commands"] if c["op"] == "frame"}
    barriers = [float(line.split()[3]) for line in lines if line.startswith("barrier ")]
    start, stop = barriers[-2] + US, barriers[-1]

    # INPUTS BACK TO BACK
    clock = {}
    for index, line in enumerate(lines):
        fields = line.split()
        if fields[0] == "rx" and start <= float(fields[3]) < stop:
            port = int(fields[2])
            begin = clock.get(port, start)
            clock[port] = begin + (lengths[int(fields[1])] + 20) * BYTE
            fields[3:5] = [f"{begin:.0f}", f"{clock[port]:.0f}"]
            lines[index] = " ".join(fields)

    # OUTPUTS, WITH PAUSE FRAMES ON C0
    loaded = [line.startswith("tx ") and start <= float(line.split()[4]) < stop for line in lines]
    kept = [line for line, inside in zip(lines, loaded) if not inside]
    moved = [line.split() for line, inside in zip(lines, loaded) if inside]
    quanta = dict(pauses)
    source = Bench("", "STD", 0).mac[0]
    clock = {}
    count = [0] * 8
    out = []
    for fields in moved:
        port = int(fields[1])
        length = int(fields[9])
        stretch = 100.0 / share if port >= 4 else 1.0
        begin = clock.get(port, start + 2 * US)
        fields[3:6] = [f"{begin:.0f}", f"{begin + 64000:.0f}", f"{begin + 64000 + (length + 3) * BYTE:.0f}"]
        out.append(" ".join(fields))
        clock[port] = begin + (length + 24) * BYTE * stretch
        if port == 0 and count[0] in quanta:
            data = pause_check.PAUSE_DA + source + bytes.fromhex("88080001") + quanta[count[0]].to_bytes(2, "big")
            data += bytes(60 - len(data))
            begin = clock[0]
            out.append(f"tx 0 {900 + count[0]} {begin:.0f} {begin + 64000:.0f} {begin + 64000 + 63 * BYTE:.0f} "
                       f"0 7 12 60 {data.hex()}")
            clock[0] = begin + pause_check.PAUSE_WIRE * BYTE
        count[port] += 1
    position = kept.index(next(line for line in kept if line.startswith("barrier ") and
                               float(line.split()[3]) == barriers[-1]))
    lines = kept[:position] + out + kept[position:]
    set_word(lines, reg.channel_counter(0, "OutPktsPaused"), len(pauses))
    set_word(lines, reg.port_counter(0, "TxPause"), len(pauses))
    return meta, "\n".join(lines) + "\n"


def checked(meta, text):
    check = Check(meta, parse_results(text))
    check.run()
    return check


def test_line_rate_accepted():
    limits = pause_check.LIMITS
    meta, text = line_rate_results(share=80.0, bar=75.0,
                                   pauses=[(5, limits["quanta_min"][True]), (30, limits["quanta_max"])])
    check = checked(meta, text)
    assert not check.failures, "\n".join(check.failures[:10])
    assert any(line.startswith("TX busy while every input is loaded: C0") for line in check.summary())
    assert any("C0 2 (" in line for line in check.summary())


def test_wan_rate_under_the_bar():
    check = checked(*line_rate_results(share=80.0, bar=85.0))
    assert check.failures
    assert all("below the bar of 85.0%" in failure for failure in check.failures)
    assert len(check.failures) == 4


@pytest.mark.parametrize("sci", [True, False])
@pytest.mark.parametrize("beyond", ["below", "above"])
def test_pause_quanta_out_of_range(beyond, sci):
    least = pause_check.LIMITS["quanta_min"][sci]
    most = pause_check.LIMITS["quanta_max"]
    quanta = least - 1 if beyond == "below" else most + 1
    check = checked(*line_rate_results(pauses=[(5, least), (20, quanta)], sci=sci))
    assert [failure.split(": ", 1)[1] for failure in check.failures] == [
        f"PAUSE of {quanta} quanta, outside [{least}, {most}]"]


@pytest.mark.parametrize("share, passed", [(100.0, True), (50.0, False)])
def test_burst_latency(share, passed):
    # A WAN TX at half rate lets the 1,518-byte frames fall behind their input.
    limit = cases.BURST_LATENCY[True]
    check = checked(*line_rate_results(share=share, egress=[64] * 8 + [1518], ingress=2000,
                                       latency={"egress": limit, "size": 1518}))
    assert any(line.startswith("egress latency of 1518-byte frames") for line in check.summary())
    if passed:
        assert not check.failures, "\n".join(check.failures[:10])
    else:
        assert check.failures and all(f"above {limit} us" in failure for failure in check.failures)


@pytest.mark.parametrize("reaction_ns, passed", [(60_000, True), (3004, False)])
def test_client_reaction_checked(reaction_ns, passed):
    # The emulated clients send back to back whatever the PAUSE frames, so
    # only a reaction that outlasts the run lets C0 pass.
    meta, text = line_rate_results(pauses=[(5, 30)])
    meta["commands"][:0] = [{"op": "client_reaction", "id": 0, "port": port, "reaction_ns": reaction_ns,
                             "return_ns": 480} for port in range(4)]
    check = checked(meta, text)
    line = next(line for line in check.summary() if line.startswith("C0 client behind 1 PAUSE frames"))
    if passed:
        assert not check.failures, "\n".join(check.failures[:10])
        assert " 0 in the pause" in line and ", 0 frames begun" not in line
    else:
        assert check.failures and all("inside the pause" in failure for failure in check.failures)


# HOLD BUFFER AND TX RESET AT AN END

def test_hold_overrun_predicted():
    # The three W3 frames beyond the hold buffer's limit behind the C3 PAUSE
    # must be dropped, no more and no fewer.
    meta = reset_meta("rxreset")
    passed, failures = verdict(meta, emulate(meta, client_holds=False))
    assert not passed and any("C3" in failure or "InPktsOverrun" in failure for failure in failures)
    pause = next(c["id"] for c in meta["commands"] if c["op"] == "frame" and c["port"] == 3
                 and c["data"][24:36] == "88080001ffff")
    held = [c["id"] for c in meta["commands"] if c["op"] == "frame" and c["port"] == 7 and c["id"] > pause]
    passed, failures = verdict(meta, emulate(meta, overrun={held[10]}))
    assert not passed and any("C3" in failure for failure in failures)


def test_overrun_bound():
    # Beside 64-byte WAN ingress a lost frame must come with a PAUSE frame
    # and a full hold buffer; the emulation has neither.
    scenario = cases.case_wan64("STD", duration_us=60)
    meta = load(scenario.save(tempfile.mkdtemp(prefix="top-wan64-")))
    lost = [c["id"] for c in meta["commands"] if c["op"] == "frame" and c["port"] == 5][20]
    passed, failures = verdict(meta, emulate(meta, overrun={lost}))
    assert any("above one per PAUSE frame" in failure for failure in failures)
    assert any("words waiting" in failure for failure in failures)
    assert sum("checks nothing of this corner" in failure for failure in failures) == 3
    assert not any("model" in failure for failure in failures)


@pytest.mark.parametrize("damage", ["aborted", "none", "lost", "flushed"])
def test_end_cut_checked(damage):
    scenario = cases.case_txreset_end("STD", offsets=range(0, 100, 20))
    meta = load(scenario.save(tempfile.mkdtemp(prefix="top-txreset-end-")))
    if damage == "none":
        text = emulate(meta, end_cut=set())
    else:
        text = emulate(meta, end_cut_as=damage)
    passed, failures = verdict(meta, text)
    assert passed == (damage == "aborted"), "\n".join(failures[:10])
    if damage == "none":
        assert any("checks nothing there" in failure for failure in failures)
    elif damage != "aborted":
        assert any("advanced the replay state" in failure for failure in failures)


def test_pause_while_held():
    # The emulated framer never sends PAUSE frames, so each held client TX
    # is reported, and nothing else is.
    meta = load(cases.case_client_pause("STD").save(tempfile.mkdtemp(prefix="top-client-pause-")))
    passed, failures = verdict(meta, emulate(meta))
    assert not passed and len(failures) == 4
    assert all("no PAUSE frame left while its client held it" in failure for failure in failures)
