import tempfile

import pytest

from model import registers as reg
from model import sectag
from model.framer import Framer
from tests.top import bfm, cases
from tests.top.bench import Bench
from tests.top.check import Check, HOST_WAIT_LIMIT, parse_results
from tests.top.emulate import emulate
from tests.top.scenario import load
from tests.test_top import emulated, shift_counter, verdict


def host_lines(text, port):
    """The lines of a results file, and the indices of the tx lines of a
    port that carry a host frame."""
    lines = text.splitlines()
    found = [index for index, line in enumerate(lines) if line.split()[:2] == ["tx", str(port)]
             and sectag.eapol_header(bytes.fromhex(line.split()[10]), stag=True) is not None]
    assert found, f"no host frame on port {port}"
    return lines, found


def edit_host_frame(text, port, change):
    lines, found = host_lines(text, port)
    fields = lines[found[-1]].split()
    data = change(bytearray(bytes.fromhex(fields[10])))
    fields[9], fields[10] = str(len(data)), bytes(data).hex()
    lines[found[-1]] = " ".join(fields)
    return "\n".join(lines) + "\n"


def flip_byte(data, index=30):
    data[index] ^= 0x01
    return data


@pytest.fixture(scope="module")
def errors():
    return emulated("host_errors", "STD")


def test_host_case_accepted(errors):
    meta, text = errors
    passed, failures = verdict(meta, text)
    assert passed, "\n".join(failures[:10])
    results = parse_results(text)
    check = Check(meta, results)
    check.run()
    sent = sum(1 for port in range(4, 8) for frame in results.tx[port] if frame.in_clear)
    assert sent and check.host_frames == sent


def test_host_frame_byte_compared(errors):
    meta, text = errors
    passed, failures = verdict(meta, edit_host_frame(text, 6, flip_byte))
    assert not passed and any("host frames" in failure or "first difference" in failure for failure in failures)


def test_host_frame_missing(errors):
    meta, text = errors
    lines, found = host_lines(text, 5)
    del lines[found[0]]
    passed, failures = verdict(meta, "\n".join(lines) + "\n")
    assert not passed and any("host frames in clear out where the model sends" in failure for failure in failures)


def test_host_frame_repeated(errors):
    # A second copy of a committed frame is plaintext that no commit made.
    meta, text = errors
    lines, found = host_lines(text, 4)
    fields = lines[found[-1]].split()
    fields[2] = "900"
    for index in (3, 4, 5):
        fields[index] = f"{float(fields[index]) + 3_000_000:.0f}"
    lines.insert(found[-1] + 1, " ".join(fields))
    passed, failures = verdict(meta, "\n".join(lines) + "\n")
    assert not passed and any("host frames in clear out where the model sends" in failure for failure in failures)


def test_other_plaintext_rejected(errors):
    # A host frame whose EtherType is changed is plaintext that is not a host frame.
    meta, text = errors

    def ip(data):
        data[12:14] = b"\x08\x00"
        return data

    passed, failures = verdict(meta, edit_host_frame(text, 7, ip))
    assert not passed and any("WAN frame without a SecTAG, and not a host frame" in failure for failure in failures)


def test_refused_frame_sent_in_clear(monkeypatch):
    # A framer that sends a host frame of another EtherType: the checker sees
    # a frame in clear that is not a host frame and a frame the model does
    # not send.
    meta, text = emulated("host_errors", "STD")
    commit = Framer._host_commit

    def leaky(self, index, length):
        before = self.channels[index].host.counters["HostTxRefused"]
        commit(self, index, length)
        host = self.channels[index].host
        if host.counters["HostTxRefused"] != before and host.tx_buffer[12:14] == b"\x08\x00":
            self._host_output[index].append((bytes(host.tx_buffer[:max(length, 60)]), host.commits))

    with monkeypatch.context() as patch:
        patch.setattr(Framer, "_host_commit", leaky)
        text = emulate(meta)
    passed, failures = verdict(meta, text)
    assert not passed
    assert any("WAN frame without a SecTAG, and not a host frame" in failure for failure in failures)


def doctor_read(text, addr, change):
    lines = text.splitlines()
    for index, line in enumerate(lines):
        fields = line.split()
        if fields[0] in ("spi_r",) and int(fields[2], 16) <= addr < int(fields[2], 16) + int(fields[3]):
            word = 5 + addr - int(fields[2], 16)
            fields[word] = f"{change(int(fields[word], 16)) & 0xFFFFFFFF:08x}"
            lines[index] = " ".join(fields)
            return "\n".join(lines) + "\n"
    raise AssertionError(f"no read of {addr:#06x}")


def test_host_rx_buffer_compared(errors):
    meta, text = errors
    passed, failures = verdict(meta, doctor_read(text, reg.HOST_RX_BUF + 2 * reg.HOST_RX_BUF_STRIDE + 3,
                                                 lambda word: word ^ 0x100))
    assert not passed and any("0x1403" in failure for failure in failures)


def test_host_rx_buffer_past_the_length_ignored(errors):
    # Bytes past the waiting frame's length are left from earlier frames, so
    # they are not compared, and the bytes of the frame are.
    meta, text = errors
    results = parse_results(text)
    for read in (c for c in meta["commands"] if c["op"] == "spi_r" and c["addr"] >= reg.HOST_RX_BUF):
        status = reg.host_register(reg.host_channel(read["addr"]), reg.HOST_RX_STAT)
        poll = max(c["id"] for c in meta["commands"] if c["op"] == "poll" and c["addr"] == status
                   and c["id"] < read["id"])
        length = results.poll[poll][0] >> 16
        if length % 4:
            break
    else:
        raise AssertionError("no frame received with a partial last word")
    last = read["addr"] + read["count"] - 1
    past = 0xFFFFFFFF >> 8 * (length % 4)
    passed, failures = verdict(meta, doctor_read(text, last, lambda word: word ^ past))
    assert passed, "\n".join(failures[:10])
    passed, failures = verdict(meta, doctor_read(text, last, lambda word: word ^ (past + 1)))
    assert not passed and any(f"0x{last:04x}" in failure for failure in failures)


def poll_line(text, addr, change, nth=0):
    lines = text.splitlines()
    seen = 0
    for index, line in enumerate(lines):
        fields = line.split()
        if fields[0] == "poll" and int(fields[2], 16) == addr:
            if seen == nth:
                fields[3] = f"{change(int(fields[3], 16)):08x}"
                lines[index] = " ".join(fields)
                return "\n".join(lines) + "\n"
            seen += 1
    raise AssertionError(f"no poll of {addr:#06x}")


def test_host_rx_length_compared(errors):
    meta, text = errors
    passed, failures = verdict(meta, poll_line(text, reg.host_register(1, reg.HOST_RX_STAT),
                                               lambda word: word + (1 << 16)))
    assert not passed and any("0x0212" in failure for failure in failures)


def test_host_tx_result_compared(errors):
    # A refusal read as a frame sent.
    meta, text = errors
    passed, failures = verdict(meta, poll_line(text, reg.host_register(3, reg.HOST_TX_STAT),
                                               lambda word: 2, nth=1))
    assert not passed and any("0x0231" in failure for failure in failures)


@pytest.mark.parametrize("name", reg.HOST_COUNTERS)
def test_host_counters_compared(errors, name):
    meta, text = errors
    passed, failures = verdict(meta, shift_counter(text, reg.host_counter(2, name), 1))
    assert not passed and any(f"0x{reg.host_counter(2, name):04x}" in failure for failure in failures)


@pytest.mark.parametrize("name", [name for name in reg.HOST_COUNTERS if name.startswith("HostRx")])
def test_host_counters_in_the_accounting(name):
    # The counting rules hold on the counters alone, with the frames that
    # the host path takes counted beside the lane's.
    meta, text = emulated("host_errors", "STD")
    meta["notes"]["model_compare"] = False
    passed, failures = verdict(meta, text)
    assert not any("classifies" in failure or "sent" in failure for failure in failures), failures[:5]
    passed, failures = verdict(meta, shift_counter(text, reg.host_counter(1, name), 1))
    assert any("host path takes" in failure for failure in failures)


def test_host_counters_must_be_read():
    meta, text = emulated("host_errors", "STD")
    block = reg.host_register(0, reg.HOST_TX_STAT)
    text = "\n".join(line for line in text.splitlines()
                     if not (line.startswith("spi_r") and int(line.split()[2], 16) == block)) + "\n"
    passed, failures = verdict(meta, text)
    assert not passed and any("without its host frame counters" in failure for failure in failures)


def test_host_wait_bounded(errors):
    # The commit of the last host frame of W0 put back by the backstop's
    # time and 1 us.
    meta, text = errors
    commit = [c for c in meta["commands"] if c["op"] == "spi_w" and c["addr"] == reg.host_register(0, 0)][-1]
    lines = text.splitlines()
    for index, line in enumerate(lines):
        fields = line.split()
        if fields[:2] == ["spi_w", str(commit["id"])]:
            fields[5] = f"{float(fields[5]) - HOST_WAIT_LIMIT - 1_000_000:.0f}"
            lines[index] = " ".join(fields)
    passed, failures = verdict(meta, "\n".join(lines) + "\n")
    assert not passed and any("after its commit, above" in failure for failure in failures)


def test_model_padding_checked(monkeypatch):
    # The expected side doctored: a model that does not pad host frames.
    meta, text = emulated("host_errors", "STD")
    commit = Framer._host_commit

    def unpadded(self, index, length):
        commit(self, index, length)
        self._host_output[index] = [(frame[:max(length, 14)], number) for frame, number in self._host_output[index]]

    monkeypatch.setattr(Framer, "_host_commit", unpadded)
    passed, failures = verdict(meta, text)
    assert not passed and any("host frames" in failure or "bytes, model" in failure for failure in failures)


def test_eapol_not_counted_as_dropped():
    # EAPOL frames on the WAN RX leave nothing at the client TX, and host
    # frames on the WAN TX come from no client frame, so neither counts in
    # the frames lost.
    meta, text = emulated("host_traffic", "STD")
    check = Check(meta, parse_results(text))
    assert check.run(), "\n".join(check.failures[:10])
    assert "frames dropped per channel: egress 0 0 0 0, ingress 0 0 0 0" in check.summary()
    lines, found = host_lines(text, 5)
    del lines[found[0]]
    check = Check(meta, parse_results("\n".join(lines) + "\n"))
    assert not check.run()


def test_host_tx_flush_reconciled():
    # The host frame of channel 0 on the wire at the tx reset of host_resets
    # never left: the model counts it as HostTxFlushed with result 4, and a
    # count one off either way fails.
    scenario = cases.SHORT["host_resets"]("STD")
    meta = load(scenario.save(tempfile.mkdtemp(prefix="top-host-resets-")))
    text = emulate(meta, host_lost=(4,))
    passed, failures = verdict(meta, text)
    assert passed, "\n".join(failures[:10])
    for name in ("HostTxFlushed", "HostTxFrames"):
        for delta in (-1, 1):
            passed, failures = verdict(meta, shift_counter(text, reg.host_counter(0, name), delta))
            assert not passed and any(f"0x{reg.host_counter(0, name):04x}" in failure for failure in failures)
    # Gone from the wire, and still counted as sent.
    lines, found = host_lines(emulate(meta), 4)
    del lines[found[1]]
    passed, failures = verdict(meta, "\n".join(lines) + "\n")
    assert not passed and any("0x0201" in failure for failure in failures)


def release_race(variant="STD"):
    """A frame waits, the host reads it, a second EAPOL frame arrives and
    only then does the release land, 3 us after that frame's last byte in
    the emulation. The frame may have had its EtherType read on either side
    of the release."""
    bench = Bench("release_race", variant, 1, host=True)
    bench.bring_up()
    bench.channel(0)
    bench.eapol_in(0, bench.eapol_frame(100))
    bench.host_receive(0, release=False)
    bench.eapol_in(0, bench.eapol_frame(80), stored=False)
    bfm.host_release(bench.s, 0)
    bench.s.barrier()
    bench.s.read_counters((0,))
    return load(bench.s.save(tempfile.mkdtemp(prefix="top-release-race-")))


def test_release_reading():
    meta = release_race()
    text = emulate(meta)
    passed, failures = verdict(meta, text)
    assert passed, "\n".join(failures[:10])

    # The other reading: the second frame stored, not dropped.
    stored = shift_counter(shift_counter(text, reg.host_counter(0, "HostRxFull"), -1),
                           reg.host_counter(0, "HostRxFrames"), 1)
    stored = doctor_read(stored, reg.host_register(0, reg.HOST_RX_STAT), lambda word: 1 | 80 << 16)
    stored = doctor_read(stored, reg.IRQ_STATUS, lambda word: word | 1 << reg.IRQ_HOST_RX)
    passed, failures = verdict(meta, stored)
    assert passed, "\n".join(failures[:10])

    # Neither reading: stored and counted as full.
    passed, failures = verdict(meta, shift_counter(stored, reg.host_counter(0, "HostRxFull"), 1))
    assert not passed and any("HostRxFull" in failure or "0x0206" in failure or "0x020a" in failure
                              for failure in failures)


def shifted(fields, shift):
    for column in (3, 4, 5):
        fields[column] = f"{float(fields[column]) + shift:.0f}"
    return " ".join(fields)


def test_host_frame_overtaking_rejected():
    # The last egress frame before the first host frame of W2, whose client
    # frame began before the commit, moved to leave after the host frame.
    meta, text = emulated("host_traffic", "STD")
    passed, failures = verdict(meta, text)
    assert passed, "\n".join(failures[:10])
    lines, found = host_lines(text, 6)
    host = float(lines[found[0]].split()[3])
    egress = [index for index, line in enumerate(lines) if line.startswith("tx 6 ") and index not in found
              and float(line.split()[3]) < host]
    fields = lines[egress[-1]].split()
    moved = shifted(fields, host + 10_000_000 - float(fields[3]))
    del lines[egress[-1]]
    lines.insert(found[0], moved)
    passed, failures = verdict(meta, "\n".join(lines) + "\n")
    assert not passed and any("whose client frame began before it" in failure for failure in failures)


def test_host_frame_before_its_commit_rejected():
    meta, text = emulated("host_errors", "STD")
    lines, found = host_lines(text, 4)
    lines[found[0]] = shifted(lines[found[0]].split(), -40_000_000)
    passed, failures = verdict(meta, "\n".join(lines) + "\n")
    assert not passed and any("before its commit" in failure for failure in failures)


def test_cut_eapol_frame_counted():
    # W1 loses its clock 300 bytes into an EAPOL frame in host_resets, long
    # after the host path began it, so it must count as HostRxErrors.
    scenario = cases.SHORT["host_resets"]("STD")
    meta = load(scenario.save(tempfile.mkdtemp(prefix="top-host-resets-")))
    text = emulate(meta)
    passed, failures = verdict(meta, text)
    assert passed, "\n".join(failures[:10])
    # Left out until the core reset clears it.
    reset = next(c["id"] for c in meta["commands"] if c["op"] == "spi_w" and c["kind"] == "reset")
    addr = reg.host_counter(1, "HostRxErrors")
    lines = text.splitlines()
    for index, line in enumerate(lines):
        fields = line.split()
        if fields[0] == "spi_r" and int(fields[1]) < reset and \
                int(fields[2], 16) <= addr < int(fields[2], 16) + int(fields[3]):
            word = 5 + addr - int(fields[2], 16)
            fields[word] = f"{max(0, int(fields[word], 16) - 1):08x}"
            lines[index] = " ".join(fields)
    passed, failures = verdict(meta, "\n".join(lines) + "\n")
    assert not passed and any("0x0218" in failure for failure in failures)


@pytest.mark.parametrize("flags, passed", [(35, True), (1, False)])
def test_host_frame_cut_by_core_reset(flags, passed):
    # The host frame of W3 committed just before the core reset of
    # host_resets, cut after 100 bytes: with TX_ER and an inverted FCS as
    # the specification has it, or with a bad FCS alone.
    scenario = cases.SHORT["host_resets"]("STD")
    meta = load(scenario.save(tempfile.mkdtemp(prefix="top-host-resets-")))
    text = emulate(meta)
    reset = next(c["id"] for c in meta["commands"] if c["op"] == "spi_w" and c["kind"] == "reset")
    lines, found = host_lines(text, 7)
    at = next(float(line.split()[5]) for line in lines if line.startswith(f"spi_w {reset} "))
    index = [i for i in found if float(lines[i].split()[3]) < at][-1]
    fields = lines[index].split()
    fields[6], fields[9], fields[10] = str(flags), "100", fields[10][:200]
    lines[index] = " ".join(fields)
    ok, failures = verdict(meta, "\n".join(lines) + "\n")
    assert ok == passed, "\n".join(failures[:10])
    if not passed:
        assert any("without TX_ER and an inverted FCS" in failure for failure in failures)


def timed(name, variant="STD"):
    """A case on the emulation with its timed notes kept."""
    scenario = cases.SHORT[name](variant)
    meta = load(scenario.save(tempfile.mkdtemp(prefix=f"top-{name}-")))
    return meta, emulate(meta)


@pytest.fixture(scope="module")
def busy():
    return timed("host_busy")


def test_host_busy_accepted(busy):
    meta, text = busy
    check = Check(meta, parse_results(text))
    assert check.run(), "\n".join(check.failures[:10])
    assert all(check.host_busy_seen.values())


def test_host_busy_read_compared(busy):
    # The read after the commit of channel 0 shows busy clear.
    meta, text = busy
    passed, failures = verdict(meta, doctor_read(text, reg.host_register(0, reg.HOST_TX_STAT), lambda word: word & ~1))
    assert not passed and any("0x0201 is 0x0, model 0x1" in failure for failure in failures)


def test_host_busy_result_compared(busy):
    # While busy the result field reads 0.
    meta, text = busy
    passed, failures = verdict(meta, doctor_read(text, reg.host_register(0, reg.HOST_TX_STAT), lambda word: word | 2))
    assert not passed and any("0x0201 is 0x3, model 0x1" in failure for failure in failures)


def test_host_busy_commit_ignored(busy):
    # A framer that takes a commit while busy sends one host frame more.
    meta, text = busy
    lines, found = host_lines(text, 5)
    fields = lines[found[0]].split()
    for index in (3, 4, 5):
        fields[index] = f"{float(fields[index]) + 2_000_000:.0f}"
    lines.insert(found[0] + 1, " ".join(fields))
    passed, failures = verdict(meta, "\n".join(lines) + "\n")
    assert not passed and any("host frames in clear out where the model sends" in failure for failure in failures)


def test_host_busy_buffer_ignored(busy):
    # The frame sent again after busy clears carries the bytes written while
    # busy, as from a framer that took the buffer write.
    meta, text = busy
    buffer = reg.HOST_TX_BUF + reg.HOST_TX_BUF_STRIDE
    other = [c for c in meta["commands"] if c["op"] == "spi_w" and c["addr"] == buffer][-1]
    data = b"".join(value.to_bytes(4, "big") for value in other["values"])
    passed, failures = verdict(meta, edit_host_frame(text, 5, lambda frame: bytearray(data.ljust(60, b"\0"))))
    assert not passed and any("first difference" in failure or "host frames" in failure for failure in failures)


def test_release_sweep_needs_both_outcomes():
    # The emulation reads every EtherType before the release that follows
    # it in the scenario, so no attempt stores its frame.
    meta, text = timed("host_release")
    passed, failures = verdict(meta, text)
    assert not passed and any("no EAPOL frame stored" in failure and "checks nothing" in failure
                              for failure in failures)


def test_backstop_needs_the_backstop():
    # The emulation sends the host frame at once, so the backstop never acts.
    meta, text = timed("host_backstop")
    passed, failures = verdict(meta, text)
    assert not passed and any("before the backstop" in failure and "checks nothing" in failure
                              for failure in failures)
