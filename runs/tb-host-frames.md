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

## Not checked

- The busy bit of `HOST_TX_STAT` is compared only clear, because the model
  has no time. Busy within 2 core cycles of the commit, and a commit or
  buffer write while busy, are not exercised.
- The length field of `HOST_RX_STAT` is compared only while a frame waits,
  because the interface document defines it only then. The RTL keeps the
  last length after the release (`0x00640000` was read).
- No case aims an EAPOL frame at a release, so the reading for that meeting
  is checked on the emulation only.
- The order rule holds only for egress frames whose client frame began
  before the commit's last SCK edge. A frame that began up to 1 us later may
  be counted ahead too, which the specification allows.
- The backstop of 349.5 us never acts, as the specification expects, so it
  is seen only as a bound that every host frame meets.
- The frame waiting bit within 4 core cycles of the END, the four-state run
  and the netlist run were not run with host frames.
