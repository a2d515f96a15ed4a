import random
import sys

from model import registers as reg
from tests.top import sim
from tests.top.check import FLAG_FCS_BAD, FLAG_PREAMBLE, FLAG_TX_ER, MdioMirror, parse_results
from tests.top.scenario import Scenario, load

# The loopback stand-in returns every RX port on its own TX port and keeps a
# small register file behind the SPI slave (see tb/top/tb_loopback.sv).
STAND_IN_ID = 0x4B440100


# HOST FRAME SEQUENCES
# Interface document, Key agreement sequences: every access is one SPI
# transfer, and a burst covers a buffer. The accesses are of kind host, so
# the checker places each among the frames of its channel's WAN RX by time.

HOST_STAT_MASK = 0xFFFFFFFF


def host_words(frame):
    data = bytes(frame) + bytes(-len(frame) % 4)
    return [int.from_bytes(data[i:i + 4], "big") for i in range(0, len(data), 4)]


def host_send(s, channel, frame, length=None, timeout_us=400, result_mask=HOST_STAT_MASK):
    """The send sequence in one: host_load, host_commit and host_wait.
    Returns the commit's id."""
    host_load(s, channel, frame, timeout_us, result_mask)
    commit = host_commit(s, channel, len(frame) if length is None else length)
    host_wait(s, channel, timeout_us, result_mask)
    return commit


def host_load(s, channel, frame, timeout_us=400, result_mask=HOST_STAT_MASK):
    """Wait until the channel's host TX is not busy and write the frame into
    its buffer. The poll compares the status with the model under
    result_mask."""
    host_wait(s, channel, timeout_us, result_mask)
    return s.write(reg.HOST_TX_BUF + reg.HOST_TX_BUF_STRIDE * channel, host_words(frame), kind="host")


def host_commit(s, channel, length):
    return s.write(reg.host_register(channel, reg.HOST_TX_CTRL), length, kind="host")


def host_wait(s, channel, timeout_us=400, result_mask=HOST_STAT_MASK):
    return s.poll(reg.host_register(channel, reg.HOST_TX_STAT), reg.HOST_TX_BUSY, 0, timeout_us,
                  compare_mask=result_mask, kind="host")


def host_receive(s, channel, length, timeout_us=400, release=True):
    """Wait until a frame waits in the channel's host RX buffer, read the
    words that cover its length and release it. The poll's last read gives
    the length, which the model compares. Returns the buffer read's id."""
    s.poll(reg.host_register(channel, reg.HOST_RX_STAT), reg.HOST_RX_WAITING, reg.HOST_RX_WAITING, timeout_us,
           compare_mask=HOST_STAT_MASK, kind="host")
    read = s.read(reg.HOST_RX_BUF + reg.HOST_RX_BUF_STRIDE * channel, (length + 3) // 4, kind="host")
    if release:
        host_release(s, channel)
    return read


def host_release(s, channel):
    return s.write(reg.host_register(channel, reg.HOST_RX_CTRL), 1, kind="host")


def scenario(seed=21):
    rng = random.Random(seed)
    s = Scenario("bfm", "STD", seed, timeout_us=3000)
    ppm = {}
    for port in range(8):
        base = rng.uniform(-90, 90)
        amplitude = rng.uniform(0, 100 - abs(base))
        ppm[port] = (base, amplitude)
        s.ppm(port, base, amplitude, rng.randrange(20, 80))
    s.notes["ppm"] = ppm
    s.wait_ready(100)
    s.read(reg.ID, 2)
    s.write(reg.IRQ_ENABLE, [1, 0xA5])
    s.read(reg.IRQ_ENABLE, 2)
    s.pins()
    s.spi_raw([0x02, 0x00, reg.IRQ_ENABLE, 0x00, 0x00, 0x00, 0x00], bits=50)
    s.spi_raw([0x07, 0x00, reg.IRQ_ENABLE, 0, 0, 0, 0])
    s.read(reg.IRQ_ENABLE)
    s.write(reg.IRQ_ENABLE, 0)
    s.pins()
    s.spi_period(100)
    s.write(0x0040, [rng.getrandbits(32) for _ in range(16)])
    s.read(0x0040, 16)
    s.spi_period(40)

    # FRAMES ON EVERY PORT
    for port in range(8):
        for index in range(12):
            length = rng.choice([60, 61, 64, 127, 128, 300, 1514, 1996, 2028])
            gap = rng.choice([12, 12, 13, 40])
            flags = {"preamble": rng.choice([7, 7, 6, 3, 1])}
            if index == 4:
                flags["badfcs"] = True
            if index == 7:
                flags["rxer"] = rng.randrange(length)
            s.frame(port, rng.randbytes(length), gap=gap, **flags)

    # CLOCK CUT INSIDE A FRAME
    s.frame(3, rng.randbytes(500), cut=200)
    s.wait_sent(3)
    s.wait_us(2)
    s.clock_start(3)
    s.frame(3, rng.randbytes(100))

    # PAUSE LOOPED BACK TO THE CLIENT DRIVER
    pause = bytes.fromhex("0180c2000001 021122334455 8808 0001 0064") + bytes(42)
    s.frame(0, pause)
    s.frame(0, rng.randbytes(80))

    # MDIO THROUGH THE STAND-IN
    for bus, command, status in ((0, reg.MDIO0_CMD, reg.MDIO0_STAT), (1, reg.MDIO1_CMD, reg.MDIO1_STAT)):
        s.write(command, (1 << 30) | (5 << 25) | (9 << 20) | (0xBEE0 + bus))
        s.poll(status, 0x80000000, 0, 100)
        s.write(command, (2 << 30) | (5 << 25) | (9 << 20))
        s.poll(status, 0x80000000, 0, 100)
        s.write(command, (2 << 30) | (7 << 25) | (30 << 20))
        s.poll(status, 0x80000000, 0, 100)

    # BURSTS OF THE HOST BUFFERS
    # The stand-in decodes 8 address bits, so a full HOST_TX_BUF write lands
    # in its registers 0 to 127 and a full HOST_RX_BUF read wraps through
    # them twice.
    buffer = [rng.getrandbits(32) for _ in range(reg.HOST_TX_BUF_WORDS)]
    s.write(reg.HOST_TX_BUF, buffer)
    s.read(reg.HOST_RX_BUF, reg.HOST_RX_BUF_WORDS)
    s.barrier(idle_us=3)
    s.end()
    return s


def check(meta, results):
    failures = []
    fail = failures.append
    r = results
    if not r.started or not r.ended:
        fail("simulation did not run to the end")
    failures += r.problems
    commands = meta["commands"]

    # FRAMES LOOPED BACK
    for port in range(8):
        sent = [c for c in commands if c["op"] == "frame" and c["port"] == port]
        frames = r.tx[port]
        if len(frames) != len(sent):
            fail(f"port {port}: {len(frames)} frames captured, {len(sent)} sent")
        for index, (c, frame) in enumerate(zip(sent, frames)):
            data = bytes.fromhex(c["data"])
            rx = r.rx.get(c["id"])
            where = f"port {port} frame {index}"
            if rx is None:
                fail(f"{where}: no RX record")
                continue
            if c["cut"] is not None:
                if rx.status != "cut" or not frame.flags & FLAG_FCS_BAD or \
                        not (data[:len(frame.data)] == frame.data and len(frame.data) <= c["cut"] + 1):
                    fail(f"{where}: cut frame captured as {len(frame.data)} bytes, flags {frame.flags}")
                continue
            if frame.data != data:
                fail(f"{where}: captured bytes differ from the bytes sent")
            expected_flags = (FLAG_FCS_BAD if c["badfcs"] else 0) | (FLAG_TX_ER if c["rxer"] is not None else 0) \
                | (FLAG_PREAMBLE if c["preamble"] != 7 else 0)
            if frame.preamble != c["preamble"]:
                fail(f"{where}: preamble of {frame.preamble} bytes captured, {c['preamble']} sent")
            if frame.flags != expected_flags:
                fail(f"{where}: flags {frame.flags}, expected {expected_flags}")
            if abs(frame.t_first - rx.t_first) > 1000 or abs(frame.t_last - rx.t_last) > 1000:
                fail(f"{where}: capture times {frame.t_first:.0f}/{frame.t_last:.0f}, "
                     f"sent {rx.t_first:.0f}/{rx.t_last:.0f}")
            if index and frame.ifg < c["gap"]:
                fail(f"{where}: gap of {frame.ifg} bytes, {c['gap']} asked")
            if index and frame.ifg > c["gap"] and index < 12 and sent[index - 1]["cut"] is None:
                fail(f"{where}: gap of {frame.ifg} bytes in a back-to-back queue, {c['gap']} asked")

        # CLOCK RATE
        base, amplitude = meta["notes"]["ppm"][str(port)]
        for c in sent:
            rx = r.rx.get(c["id"])
            length = len(c["data"]) // 2
            if rx and rx.status == "sent" and length >= 1000:
                byte_time = (rx.t_last - rx.t_first) / (length + 3)
                ppm = (8000.0 / byte_time - 1.0) * 1e6
                if not base - amplitude - 2 <= ppm <= base + amplitude + 2:
                    fail(f"port {port}: clock at {ppm:.1f} ppm, set to {base:.1f} +- {amplitude:.1f}")

    # PAUSE HOLD-OFF
    pause_id, after_id = [c["id"] for c in commands if c["op"] == "frame" and c["port"] == 0][-2:]
    pause, after = r.rx.get(pause_id), r.rx.get(after_id)
    if pause and after:
        held = (after.t_first - pause.t_last) / 1e6
        if not 51.2 <= held <= 52.5:
            fail(f"client driver resumed {held:.2f} us after a PAUSE of 100 quanta")

    # HOST SIDE
    reads = {c["id"]: c for c in commands if c["op"] == "spi_r"}
    values = [r.spi_r[i][2] for i in sorted(reads) if i in r.spi_r]
    if len(values) != len(reads):
        fail("SPI reads missing")
    else:
        writes = [c for c in commands if c["op"] == "spi_w" and c["addr"] == 0x0040][0]["values"]
        expected = [[STAND_IN_ID, 0], [1, 0xA5], [1], writes]
        if values[:4] != expected:
            fail(f"SPI reads {values[:3]}, expected {expected[:3]}")
        buffer = [c for c in commands if c["op"] == "spi_w" and c["addr"] == reg.HOST_TX_BUF][0]["values"]
        burst = values[4]
        wrong = [index for index, word in enumerate(burst)
                 if index % 256 < len(buffer) and word != buffer[index % 256]]
        if len(burst) != reg.HOST_RX_BUF_WORDS or wrong:
            fail(f"HOST_RX_BUF burst of {len(burst)} words, {len(wrong)} differ from the HOST_TX_BUF burst "
                 f"written before it")
    statuses = [status for _, status, _, _ in r.spi_r.values()]
    if any(status != 0x03 and status != 0x83 for status in statuses):
        fail(f"SPI status bytes {statuses}")
    pins = [r.pins[i][1:] for i in sorted(r.pins)]
    if pins != [(0xA5, 1, 1), (0xA5, 0, 0)]:
        fail(f"pins {pins}, expected PHY resets at 0xA5 with irq and MISO 1, then 0")

    mirror = MdioMirror()
    polls = sorted(r.poll)
    read_values = []
    for c in commands:
        if c["op"] == "spi_w" and c["addr"] in (reg.MDIO0_CMD, reg.MDIO1_CMD):
            mirror.command(0 if c["addr"] == reg.MDIO0_CMD else 1, c["values"][0])
            read_values.append(mirror.read_data[0 if c["addr"] == reg.MDIO0_CMD else 1])
    for bus in range(2):
        seen = [(op, phy, register, data) for b, op, phy, register, data, _ in r.mdio if b == bus]
        if seen != mirror.expected[bus]:
            fail(f"MDIO bus {bus}: {seen}, expected {mirror.expected[bus]}")
    got = [r.poll[i][0] for i in polls]
    for expected, value in zip(read_values, got):
        if value >> 31 or (expected is not None and value & 0xFFFF != expected):
            fail(f"MDIO status {value:08x}, expected data {expected}")
    if len(got) != 6 or not all(r.poll[i][4] for i in polls):
        fail("MDIO polls did not finish")
    return failures


def run(simulator="verilator", directory=None):
    image = sim.build("STD", simulator, loopback=True, mem_bytes=1 << 20)
    directory = directory or sim.BUILD / "loopback" / f"run-{simulator}"
    s = scenario()
    s.save(directory)
    meta = load(directory)
    text, wall, code = sim.run(image, directory, meta["timeout_us"], meta["frame_bytes"], wall_limit=600)
    results = parse_results(text)
    return check(meta, results), results, wall


if __name__ == "__main__":
    failed = 0
    for simulator in ("verilator", "icarus"):
        failures, results, wall = run(simulator)
        status = "PASS" if not failures else "FAIL"
        print(f"{status} testbench loopback ({simulator}): {results.end_time / 1e6:.1f} us in {wall:.1f} s")
        for failure in failures[:20]:
            print("    " + failure)
        failed += bool(failures)
    print(f"{2 - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
