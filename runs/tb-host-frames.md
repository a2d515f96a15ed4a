# Host frame path at the pins

The top-level cases of the key agreement frames drive the host frame path
through the SPI pins and read it back through them, beside protected traffic
on all four channels. They and the model were written from the specification
(Key agreement frames, and the ingress classification) and the interface
document (Frames at the ports, the host frame registers, IRQ bits 19:16,
Frames lost to a reset, Key agreement sequences, Concurrent requests), not
from the RTL. The checker rules and the cases are in `tb/top/README.md`
(section Key agreement frames). We ran Verilator 5.046, Icarus Verilog 13.0
and Python 3.11 at up to five jobs, on a machine loaded by other work (load
11 to 21 on 15 cores).

## Model and checker

`make test-model` gives 435 passed, 0 failed on `1f74760`. The 98 tests of
`tests/test_host_model.py` cover every rule of the path in the model. Six
damaged copies of the model each failed some of them:

| Damage | Tests failed |
|---|---|
| host frames not padded to 60 bytes | 12 |
| a bad END counted before a full buffer | 1 |
| too long only beyond 2,032 bytes | 1 |
| S-tag taken whatever `CH_CONTROL[5]` | 4 |
| a commit of 513 bytes accepted | 1 |
| a release with bit 0 clear | 1 |

The 32 tests of `tests/test_top_host.py` give every new checker rule an
emulated run that it accepts and a doctored line that it rejects (listed in
the testbench notes). With the rule for a cut EAPOL frame taken out, its
doctored line (the frame missing from HostRxErrors) passed, so the rule is
needed. `python3 -m tests.top.bfm`
passes under Verilator and Icarus with a whole `HOST_TX_BUF` burst and a
500-word `HOST_RX_BUF` read through the loopback stand-in, and one word of
that read flipped in its results gives
`HOST_RX_BUF burst of 500 words, 1 differ from the HOST_TX_BUF burst written before it`.

## Against the RTL

Before the host frame RTL existed, the six short host cases failed on the RTL
of main (every poll of a host register timed out), and the other 27 STD
cases passed with the changed checker.

The first host frame RTL, `6f414ea`, failed every host case on two faults.
We saw the second by running a scratch copy whose model also counted host
frames in TxFrames.

| Fault on `6f414ea` | Expected | Seen |
|---|---|---|
| TxFrames of a WAN port counts host frames | `host_traffic` STD, read 2286: W0 TxFrames 0x1b5 | 0x1b6, and so on for every port and host case |
| a host frame overtakes an egress frame begun before its commit | `host_traffic` STD: W0 host frame of the commit at 462.940 us after egress frame 93, whose client frame began at 462.801 us | host frame 92 ahead of it, on every channel; `host_rate_react` STD egress latency 15.97 us, above 15.96 us |

Both are fixed in `6830dcd`, which follows the revised documents. On
`6830dcd`, and again on `84791ec` merged as `02004a7`, the short suite passed
in full and the long host cases gave the same figures.

| Case | What it checks | STD | XPN | Simulated, STD / XPN |
|---|---|---|---|---|
| host_traffic | one round of exchanges on every channel during traffic at half of line rate, mixed offsets, SCI and S-tag bits | pass | pass | 1.38 / 1.48 ms |
| host_presa | exchanges before any SA, on disabled channels, after a core reset with egress blocked, then SAs installed | pass | pass | 2.62 / 2.72 ms |
| host_changeover | the changeover sequence of the interface document mid-stream on every channel, EAPOL frames around it | pass | pass | 2.32 / 2.53 ms |
| host_clock | every WAN RX clock lost and restored with a frame in each buffer | pass | pass | 2.35 / 2.46 ms |
| host_resets | client RX reset, WAN RX reset, tx reset and core reset, each with a host frame on the wire and an EAPOL frame arriving, and an access as it ends | pass | pass | 3.80 / 3.91 ms |
| host_errors | buffer full, bad FCS, too long, largest frame, every tag sequence, EAPOL inside protected frames, refused commits | pass | pass | 2.64 / 2.76 ms |
| short suite | | 33 passed, 0 failed | 37 passed, 0 failed | |

A host frame on an idle WAN TX started 1.20 to 1.21 us after its commit,
which is the count of egress frames ahead taken 96 core cycles after the
commit, and one behind traffic up to 4.8 us after it.
Every counter of the path, the host RX buffer words of every frame received
and every commit result matched the model.

`make tb-coverage` needs ten jobs, so we ran its command at five
(`--suite short --variant both --jobs 5 --coverage --coverage-min 90`) on
`1f74760`. It gave 70 passed, 0 failed and RTL line coverage of 3,486 of
3,574 lines, 97.5%. `kd_host_frames.v`, `kd_host_tap.v` and `kd_host_tx.v`
are covered in full, and `kd_host.v` misses 4 of 180 lines, the clearing of
its read hold while the core is not ready.

## Long suite

`host_rate` runs four rounds of exchanges, 16 EAPOL frames each way, during
the 64 / 300-byte mix at line rate, about one EAPOL frame each way per
channel every 460 us. `mix64_300` ran beside it on the same merge for
comparison.

| Case | WAN TX busy, STD / XPN | Largest egress latency, STD / XPN | Frames lost | Host frame start after commit, STD / XPN | Result, STD / XPN |
|---|---|---|---|---|---|
| `mix64_300` | 99.6 to 99.9 / 99.4 to 99.7% | 13.49 / 13.46 us | 0 | - | pass / pass |
| `host_rate` | 99.4 to 99.6 / 99.4 to 99.5% | 13.46 / 15.15 us | 0 | 3.34 to 15.82 / 2.53 to 15.21 us | pass / pass |
| `mix64_300_react` | 100.0 / 100.0% | 14.64 / 14.74 us | 0 | - | pass / pass |
| `host_rate_react` | 100.0 / 100.0% | 15.99 / 15.51 us | 0 | 8.83 to 17.27 / 8.55 to 16.57 us | fail / pass |

The bar is 97% and the latency bound 15.96 us. `host_rate_react` STD fails
the latency bound:

```
egress latency of 64-byte frames reaches 15.99 us, above 15.96 us
egress latency of a 64-byte frame reaches 15.99 us, above 15.96 us for any egress frame
```

The frame is on channel 3. Its client frame began at 2242.629 us, 6.1 us
after the commit of a 230-byte host frame (2236.54 us). The host frame waited
for the egress frames ahead and left at 2250.95 us, and the frame left behind
it at 2258.55 us. Over the run, the 328 egress frames that left within 20 us
of a host frame reach 15.99 us, and the other 13,416 reach 14.74 us, close to
the 14.64 us of `mix64_300_react`. The specification says that every egress
frame that begins after a commit finds the host frame in `B`, so that the
bound holds for it. Either the PAUSE logic's host term or that derivation
falls short by about 0.03 us with the budgeted client. The miss stays in the
suite.

## Meetings at the pins

Three short cases drive meetings of the interface document's table of
concurrent requests (Host frames) at the pins, and the smoke case carries a
host frame each way, so the four-state run and the netlist smoke test see
the path. They were written from the interface document (Host frames, SPI
protocol, Concurrent requests) and the specification (Host TX and the egress
latency), and ran on the RTL of main `09463fe`, unchanged, with the
testbench of `b1588bf` (seeds 41, 42, 43 and 10 of the smoke case).

The model has no time, so the checker now takes busy from the pins. Busy is
set from the last SCK edge of an accepted commit to the last FCS byte of its
host frame, or to the next tx reset or core reset. While it is set, the
replay drops every word written to `HOST_TX_BUF` and `HOST_TX_CTRL` of the
channel, each at its own SCK time, and every read of `HOST_TX_STAT` must show
busy. A write within 0.5 us of either edge fails the case, because its
outcome cannot be placed. The result field is not compared while busy,
because the interface document gives no result for a commit in flight. The
RTL reads 0 there. Every commit was the first of its channel, so that
reading does not tell a kept result from a cleared one.

| Case | Meeting | STD | XPN |
|---|---|---|---|
| `host_busy` | commit or buffer write while busy: a host frame held by a PAUSE of 256 quanta from the WAN peer, a read, a 16-word buffer write, a commit of that frame and one of 600 bytes, a read, quanta 0, then a commit after busy clears | 8 reads, 64 buffer words and 8 commits met busy, all ignored; the held frames and their repeats matched | the same |
| `host_release` | release and an EAPOL frame arriving: 50 attempts, the EtherType from 2,000 ns before to 1,000 ns after the release's last SCK edge, 8 ns steps from -640 to -480 ns | 31 stored (EtherType -579 to 1,096 ns from the release), 19 HostRxFull (-1,991 to -566 ns) | 31 stored (-578 to 1,090 ns), 19 HostRxFull (-1,994 to -572 ns) |
| `host_backstop` | host frame and an egress frame ready at once, with the backstop: channel 0's client ignores PAUSE for 800 us, 64 frames of 64 bytes back to back, then 480 at the WAN rate of their 116 byte times | host frame 350.42 us after its commit (bound 350.92 us); egress latency up to 17.77 us in the 16 frames ahead of it and 18.47 us in the 16 behind | 350.54 us (bound 351.04 us); 17.89 and 18.59 us |
| `smoke` | a bad-FCS EAPOL frame, a stored one received, a host frame sent | 27 frames, 350 words | the same |

All four pass on both variants. The stored and the dropped frames of the
sweep overlap by 13 ns (STD) and 6 ns (XPN), within the 50.7 ns of the two
crossings, so the host path reads the EtherType about 0.57 us after it
reaches the pins, and a release that reaches the core in the same window
decides by the core cycle. Each outcome occurred 19 times or more on every
variant.

The specification says the count watches every path of release 1.3, so no
frame leaves unwatched, and none was forced. The case builds the other
condition that the specification names for the backstop, a client that
ignores PAUSE frames. The burst lifts `B` to about 2,200 byte times, and the
rate-matched stream holds it above `T` less the 88 byte times of the 64-byte
host frame, so the term never enters on its own. The backstop started the
host frame at the next frame boundary, 0.88 us (STD) and 1.00 us (XPN) after
2^15 core cycles from the commit's SCK edge, behind one egress frame of
0.93 us. On XPN that egress frame began 79 ns after the 2^15 cycles and
still went first, so the bound counts a frame that begins within 0.5 us of
them as in progress. The latency of the egress frames behind the host frame
rose by 0.70 us, its 88 byte times on the wire, and every egress frame
around it was compared and opened. The latencies exceed the 15.96 us bound
of the PAUSE tables, which holds only for a client that honours PAUSE, and
the case applies no latency bar.

| Item | Before (`09463fe`) | After (`b1588bf`) |
|---|---|---|
| busy of `HOST_TX_STAT` | compared clear only | compared set on 8 reads per variant |
| buffer write and commit while busy | not exercised | 64 words and 8 commits per variant, ignored |
| EAPOL frame at a release | emulation only | 50 attempts per variant, both outcomes |
| backstop | never acted, bound of 349.5 us flat | acted at 350.42 and 350.54 us, bound with the frame in progress |
| four-state smoke with host frames | not run | pass, 858.8 and 963.7 us in 310 and 480 s |
| netlist smoke with host frames | not run | pass, 858.8 and 963.7 us in 64 and 74 s |

### Four-state and netlist runs

The first four-state run of the new smoke case failed on STD:

```
FAIL smoke STD (icarus): 856.1 us simulated in 416.2 s (2.1 us/s)
    simulation reports: xstate 379080000 spi_miso=x
```

The unknown came 20 ns after the last SCK edge of the 25-word `HOST_RX_BUF`
read, with `spi_cs_n` still low. A burst read fetches one word more than it
clocks out (SPI protocol), and that word had not been written since
power-up, so the RTL's RAM holds no value there. The host never samples
that bit, and the EBR of the device holds a defined value, so we see no fault
of the design. The smoke case now first sends a 200-byte EAPOL frame with a
bad FCS, whose words the host path writes before its END drops it. After
that the four-state run passed on both variants (the make target's command,
one variant per job), and `make tb-netlist` passed its 22 model checks and
the smoke case on both netlists. The netlists were synthesized in our own
build folder, and their Verilator images took 618 s (STD) and 905 s (XPN) to
build. `make tb-four-state` was then run again as a whole at `b1588bf` and
passed both variants (858.8 us in 310 s, 963.7 us in 480 s).

The short suite with coverage at `b1588bf` (the command of `make tb-coverage`
at two jobs, `--suite short --variant both --jobs 2 --coverage --coverage-min 90`)
gave 78 passed, 0 failed, so every older case passes with busy taken from
the pins, and RTL line coverage of 3,636 of 3,718 lines, 97.8%, the figure of
the release run. The host frame files are covered in full but `kd_host.v`
(178 of 180 lines).

### Bad inputs

Each new check was seen to fail once. The emulated ones are committed in
`tests/test_top_host.py`, the others were run by hand on the results of the
RTL runs above (STD).

| Check | Bad input | Failure |
|---|---|---|
| busy read | busy read back clear (emulation) | `read 72: 0x0201 is 0x2, model 0x3` |
| commit while busy | one host frame more (emulation) | `W1: 3 host frames in clear out where the model sends 2` |
| buffer write while busy | the repeat carries the bytes written while busy (emulation) | first difference in the host frame |
| busy rule | the RTL results replayed with every write taken | `W0: 2 host frames in clear out where the model sends 3 (from the commits [71, 74, 81])`, and 29 failures in all |
| release sweep, both outcomes | emulation, every EtherType read before the release | `release sweep: no EAPOL frame stored in 50 attempts, so the sweep checks nothing of that outcome` |
| release sweep, order | the attempt at -1,991 ns read back as stored | `release sweep: a frame whose EtherType came -1991 ns from the release was stored, and one at -566 ns was dropped as HostRxFull` |
| backstop reached | emulation, host frame at once | `... before the backstop of 349.54 us, so the case checks nothing of it` |
| backstop bound | host frame moved 1 us later | `W0 host frame 458 starts 351.42 us after its commit, above 350.92 us (backstop of 349.54 us and the frame in progress)` |
| latency behind | egress frames behind it moved 1.5 us later | `W0 egress latency rises by 2.20 us behind the host frame started by the backstop, more than its 0.70 us on the wire and one egress frame (0.93 us)` |

## CI time

The six host cases add 15.1 ms (STD) and 15.9 ms (XPN) of simulated time to
the 28.2 ms and 32.7 ms of the other short cases. In one run of `1f74760`
they took 243 s and 212 s of case time against 462 s and 452 s. The short
suite of both variants, builds excluded, at five jobs:

| Run | main `c71e80c` | this branch |
|---|---|---|
| back to back, before the cases were shortened (`f2a3f33`) | 2 min 16 s | 3 min 55 s |
| back to back, after (`033c279`) | 3 min 15 s (load 16 to 21) | 3 min 48 s (load 14 to 16) |

The load moved the figures by more than the change, so we take the case
time as the measure. At the six jobs of CI the 455 s of added case time are
about 75 s of wall time for both variants, which leaves CI under its 20
minutes. `make tb-short` itself, at six jobs, was not run.

The three meeting cases add 4.4 ms (STD) and 4.7 ms (XPN) of simulated
time. Run alone at three jobs they took 19.8, 24.3 and 19.1 s (STD), and
beside each other and both variants at three jobs, on a machine at load 14,
38.2, 57.5 and 39.7 s (STD) and 36.9, 47.1 and 33.9 s (XPN), each under a
minute. At the twelve jobs of `make tb-short` that is about 20 s of wall
time for both variants. The smoke case is not in CI.

## Not checked

- Busy is taken from the pins with a margin of 0.5 us at each edge, so busy
  within 2 core cycles of the commit is not measured. The result field is
  not compared while busy.
- The length field of `HOST_RX_STAT` is compared only while a frame waits,
  because the interface document defines it only then. The RTL keeps the
  last length after the release (`0x00640000` was read).
- The release sweep places the EtherType at the pins. When the host path
  reads it is not seen, so the sweep checks the order of the outcomes within
  50.7 ns, not the cycle.
- The order rule holds only for egress frames whose client frame began
  before the commit's last SCK edge. A frame that began up to 1 us later may
  be counted ahead too, which the specification allows.
- The backstop acts only in `host_backstop`, behind a client that ignores
  PAUSE. A frame leaving by a path that the count does not watch was not
  forced, and the backstop was not run beside traffic on the other channels
  or with a long egress frame in progress.
- The frame waiting bit within 4 core cycles of the END is not checked. The
  four-state run and the netlist smoke test carry one host frame each way,
  not the host cases.
