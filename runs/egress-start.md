# Egress start

The egress start is the time from the first preamble bit of a client frame at
the client RX pins to the first preamble bit of its WAN frame, for a frame
that finds its WAN idle and nothing ahead of it in the PAUSE buffer. The
resume level of the PAUSE law must cover it. The specification took it from
the long cases of release 1.0, on frames with at most one tag (2.02 to
2.28 us STD, 2.17 to 2.49 us XPN), and from the smoke case (up to 2.55 us).

We measured it with the new short case `egress_start`: 24 rounds of one frame
per channel, sent 0 to 90 ns apart so that the four SA requests meet, with
no tag, a C-tag and an S- and a C-tag in clear, client lengths 64, 65, 71,
79, 128, 305, 1,518 and 2,000 bytes, and the four channels at offset 0 with
SCI, 30 without, 50 with and 50 without, all with `CH_CONTROL[5]` set. Every
frame finds its WAN idle, so every egress latency of the case is a start.

## Pieces

A monitor in a scratch copy of `tb/top/tb_top.sv` (not committed) wrote the
time of each step of every frame of `egress_start`, on the RTL of 806ec12
(before) and of 3a1ab2b (after). Figures in ns, least to most over the 96
frames, and the mean. XPN before was not traced.

| Piece | Where | STD before | STD after | XPN after |
|---|---|---|---|---|
| pins to the publish | preamble and 64 bytes (68 with an S-tag), RGMII input, MAC RX | 625 to 690, 648 | same | same |
| RX FIFO crossing | published pointer handshake | 40 to 51, 46 | same | same |
| HEAD to the SA request | RX prefetch, slice, former | 64 | 64 | 64 |
| SA answer | `kd_sa_tx`, one frame start at a time | 117 to 363, 192 | same | 139 to 448, 231 |
| SecTAG and slot | SecTAG words, close, queue, slot wait | 75 to 149, 111 | same | 75 to 149, 116 |
| lane | AES, exit stage, GHASH wait, realigner | 469 | 469 | 597 |
| WAN TX start | `START_WORDS` words written | 448 to 693, 564 | 160 to 245, 169 | 160 to 245, 167 |
| TX FIFO crossing | published pointer handshake | 35 to 43, 39 | same | 35 to 42, 38 |
| MAC TX start | prefetch | 40 | 40 | 40 |
| MAC TX to the pins | tx registers, output DDR | 17 | 17 | 17 |
| total | | 2,029 to 2,365, 2,190 | 1,678 to 1,961, 1,795 | 1,820 to 2,168, 1,964 |

What each piece needs:

- The publish at the 64th byte (68th with an S-tag) gives the SL of a short
  frame before the SecTAG is built, and it is kept.
- The SA answer is the largest variable piece. `kd_sa_tx` reads the SCI, the
  two halves of the IV mask and the PN of a frame start one after another, 11 core
  cycles for STD and 13 for XPN, and takes the next start 8 (10) cycles
  later. Four channels that publish together wait up to three answers. We
  left it alone.
- The slot wait is at most 7 core cycles.
- The lane is the AES pipeline (28 or 38 cycles), the exit stage, the
  GHASH wait (6) and the realigner registers.
- `START_WORDS` of 48 waited for the 96th byte of the WAN frame, beyond the
  64 bytes published together, so the start waited for client bytes arriving
  at line rate. It was 26% of the start.
- The crossings, the prefetch and the output are the shell's and stay.

The splitter's low watermark (128 words, 256 bytes) keeps the backlog in the
PAUSE buffer. It does not act on a start: a frame that finds the WAN TX FIFO
empty puts at most 51 words ahead of the MAC TX.

## What START_WORDS must cover

With `START_WORDS` of 1 in a scratch copy, `egress_start` lost three STD
frames to an underrun (W1, offset 30 without SCI, and W2, offset 50 with
SCI), and the least fill of the WAN TX FIFO before a frame's END went down to
2 to 6 words in frames that did not underrun. The lane is faster than the WAN
over the bytes published together, but a short A block takes a whole slot, the former needs
9 cycles a block, the realigner may hold a block, and the MAC TX sees the
published pointer up to one handshake round trip (83 ns) later for a later
word than for word 0. Client bytes beyond the publish arrive at line rate,
and the END and ICV follow the last byte by the FCS, the flush and two slots,
with a lead set by the first block's trip through the SA table and the lane.

`scripts/budget.py` now models this (specification, Lane, WAN TX start): the
former's writes one per core cycle after the client bytes arrive, the queue,
the slot grid and the realigner hold, the realigner writing one word a cycle,
and the MAC TX taking word `i` 8 + 2i byte times after word 0. Over every
client length from 64 to 160 bytes, every 61st up to 2,000, each tag count,
SCI, offset and slot phase, the worst format needs 8 words (64-byte client
frame, no tag, no SCI, offset 30, whose A and C blocks end with one word).
It fails with `--set tx_start_words=6` (least lead -2.3 byte times) and
passes at 8 (0.3). We set 16: every later word then leads by at least 11
byte times. A scratch build with 16 kept at least 14 words (STD) and 15 (XPN)
in the FIFO before the END in `egress_start`, and 20 in `traffic`.

## Change

`TX_START_WORDS` of `kd_port` (and the default of `kd_frame_fifo_writer`) is
16 instead of 48. The model publishes a WAN frame to the MAC TX from 32 bytes
for the TxFlushed rule, and the interface document says so.

The shorter start lets the WAN TX begin the next frame of a burst sooner, so
the egress backlog grows less. The short case `pause` no longer brought
channel 1 (no SCI) to its PAUSE threshold with 60 frames per channel (0
PAUSE frames, 3 before). Its burst is now 100 frames, and channel 1 sends one
PAUSE frame of 22 quanta in both variants (one at 80 frames as well).

## Measured start

`python3 -m tests.top.run --suite short --case egress_start --variant both`.
Before is the RTL of 806ec12 with the case of 9ae0fee, after the RTL of
3a1ab2b, both with the case's seed 28 (32 frames per row). The last two
columns add seeds 29 to 31 of the same case (`case_egress_start(variant,
seed)` from a scratch script, 128 frames per row). Worst and mean in us.

| Variant | Tags in clear | Before, worst | Before, mean | After, worst | After, mean | After, seeds 28 to 31, worst | mean |
|---|---|---|---|---|---|---|---|
| STD | 0 | 2.331 | 2.200 | 1.959 | 1.787 | 1.959 | 1.784 |
| STD | 1 | 2.363 | 2.187 | 1.954 | 1.787 | 1.954 | 1.780 |
| STD | 2 | 2.325 | 2.175 | 1.926 | 1.802 | 2.011 | 1.803 |
| XPN | 0 | 2.578 | 2.368 | 2.159 | 1.963 | 2.160 | 1.957 |
| XPN | 1 | 2.562 | 2.329 | 2.162 | 1.942 | 2.162 | 1.944 |
| XPN | 2 | 2.585 | 2.352 | 2.166 | 1.980 | 2.186 | 1.983 |

The start falls by 0.39 to 0.40 us (about 50 byte times) in the mean and by
0.40 to 0.42 us at the worst. Two tags add 15 to 17 ns to the mean, from the
later publish of S-tagged frames (32 ns for those of 68 bytes or more). Before the
change XPN reached 2.585 us, above the 2.55 us that the specification gave,
and the case failed there.

The case now holds every start to the specification's bound (Latency, Egress
start), the sum of the largest pieces with three SA requests ahead: 2.15 us
for STD and 2.36 us for XPN.

## Long suite

`python3 -m tests.top.run --suite long --variant both --jobs 3` on 3a1ab2b:
26 of 48 runs pass, and each of the 22 failures is a WAN-rate bar only. No
run reports an underrun, a counter that differs from the model, a latency
above its bound or a lost egress frame. Release 1.1 (the same RTL as 806ec12)
passed 25. WAN TX busy in percent, release against 3a1ab2b:

| Case | STD, release | STD, now | XPN, release | XPN, now |
|---|---|---|---|---|
| `pausemix` | 79.9 to 89.8 | 92.9 to 95.5 | 81.1 to 85.4 | 85.0 to 89.9 |
| `pausemix_nosci` | 84.5 to 94.7 | 94.8 to 95.3 | 89.8 to 91.8 | 92.7 to 95.0 |
| `pausemix_stag` | 78.7 to 89.8 | 95.2 to 95.5 | 84.3 to 86.3 | 85.4 to 90.2 |
| `burst1518` | 93.3 to 93.4 | 93.4 to 93.5 | 93.1 to 93.4 | 93.3 to 93.5 |
| `mix64_1518` | 90.2 to 90.5 | 90.8 to 92.4 | 89.9 to 91.3 | 90.4 to 91.5 |
| `mix64_1518_nosci` | 95.0 to 98.6 | 95.1 to 95.7 | 96.0 to 98.5 | 95.1 to 97.5 |
| `mix64_2000` | 73.9 to 76.9 | 73.9 to 77.3 | 70.8 to 76.4 | 76.4 to 79.3 |
| `mix64_2000_nosci` | 91.8 to 92.0 | 92.4 to 92.9 | 91.7 to 92.0 | 92.1 to 92.8 |
| `mix64_500` | 98.9 to 99.1 | 98.1 to 98.2 | 98.5 to 99.0 | 99.0 to 99.2 |
| `mix64_2000_react` | 83.0 to 90.1 | 86.8 to 90.9 | 85.4 to 88.2 | 86.2 to 90.5 |
| `pausemix_react` | 79.9 to 86.3 | 80.8 to 91.4 | 81.4 to 88.9 | 82.9 to 90.1 |
| `pausemix_nosci_react` | 95.1 to 97.3 | 96.4 to 99.6 | 90.1 to 95.3 | 90.9 to 99.8 |
| `burst1518_react` | 85.2 to 91.2 | 85.2 to 91.4 | 85.8 to 94.5 | 82.6 to 91.2 |
| `wan64` | 24.5 to 34.1 | 25.5 to 34.9 | 23.7 to 33.5 | 25.1 to 34.6 |

The burst mixes gain most, because a frame that follows a pause now reaches
the WAN 0.4 us sooner. `wan64` XPN now passes its bars (W1 25.1% against
23.8%, 23.7% at the release). The largest egress latency of any frame is 15.92 us in
`burst1518_react` XPN, a 64-byte frame behind the budgeted client's skid
(14.06 us at the release), below the 15.96 us bound of the PAUSE law; its
1,518-byte frames reach 14.14 us. Every other case stays at or below
14.49 us. The PAUSE law was not retuned for the shorter start.

## Out-of-context timing

`kd_port` as the WAN port (`syn/ooc/port_wan.ys`), seeds 1 to 3, 166 MHz for
`rgmii_rxc` and `clk_tx`, 125 MHz for `clk_core`, as in the port record.
MHz after routing.

| Seed | clk_core before | after | rxc before | after | clk_tx before | after |
|---|---|---|---|---|---|---|
| 1 | 146.1 | 147.7 | 168.6 | 187.8 | 166.7 | 164.4 |
| 2 | 146.4 | 147.7 | 166.0 | 166.0 | 161.6 | 161.9 |
| 3 | 149.7 | 146.5 | 187.5 | 169.2 | 165.7 | 165.4 |

The writer's core domain passes 125 MHz by 17% or more on every seed before
and after. `clk_tx` stays below 166 MHz as in the port record (the EBR output
net, listed in the known issues), and the writer is not on that clock. The
port maps to 1,273 LUT4 instead of 1,276, with 1,182 flip-flops and 2 EBR
both times. The egress lane is unchanged and was not run.

## Runs

On 3a1ab2b unless the row says otherwise, at up to three jobs.

| Run | Result |
|---|---|
| `make lint` | 2 passed, 0 failed |
| `make test-model` | 214 passed, 0 failed; on 9ae0fee the checker's run of `egress_start` on the untimed emulation failed on the start bound, and the emulated runs no longer hold their made-up times to it |
| `make budget` | 231 passed, 0 failed, 4 known misses |
| `budget.py --no-simulation --set tx_start_words=6` | the start check fails (least lead -2.3 byte times) |
| `make unit-port` | 1556 passed, 0 failed (WAN and client port) |
| `make unit-lane` | 276 passed, 0 failed (both variants) |
| `--suite short --variant both --jobs 3` | 58 passed, 0 failed, with `egress_start` still bounded at 2.55 us |
| `--suite short --case egress_start --variant both` with the bounds of 2.15 and 2.36 us | 2 passed |
| `--suite short --variant STD`, before `pause` was lengthened | 26 passed, 1 failed (`pause`, no PAUSE frame on C1) |
| `egress_start` with the new bounds on the RTL of 806ec12 | fails in both variants, STD starts up to 2.363 us against 2.15, XPN up to 2.585 us against 2.36 |
| `egress_start` with `START_WORDS` 1 (scratch) | 3 frames cut by an underrun, TxUnderrun 2 on W1 and 1 on W2 |
| `egress_start` with seeds 29, 30 and 31, both variants (scratch script) | 6 passed, starts up to 2.011 us (STD) and 2.186 us (XPN) |
| `--suite long --variant both --jobs 3` | 26 passed, 22 failed, every failure a WAN-rate bar (above) |
| `make ci-shell`, `make io-budget` (fc5098b) | pass, io_budget 19 passed, 0 failed |
| `scripts/faults.py check --jobs 3` (fc5098b) | 8 passed, 0 failed, 1 listed as equivalent |
| `make -j2 ci-synth` (f20bdb4) | both variants synthesized, packed and floorplanned, exit 0 |
| `yosys -s syn/ooc/port_client.ys`, before and after | the same netlist but for the parameter value and one module name, 1,495 LUT4 and 1,364 flip-flops both times |

CI gains `egress_start` in the short suite (10 to 14 s of simulation per
variant, beside the other cases), 2 s more in `pause`, and about 4 s in
`make budget` for the start model.

Not run: place and route of the client port (its netlist is unchanged), the
egress lane out of context (unchanged), full-size place and route, the
four-state and netlist smoke runs, coverage, and the unit benches of AES,
GHASH and the SA table. The start model in `scripts/budget.py` is a cycle
count of the RTL as we read it, not the RTL itself: it leaves out the
realigner's output registers and the prefetch, which delay every word alike,
and takes the handshake jitter once for the whole frame.

# SA answer without a queue

The SA answer was the largest variable piece left. Since 26026f2 the SA
table takes a frame start of any channel in every core cycle and answers it 3
cycles after the take, and the egress splitter presents the four formers'
requests on consecutive cycles (protocol note, Request engines; the unit,
model and out-of-context records are `runs/ooc-sa.md` and `runs/murphi.md`).

## Pieces

A monitor in a scratch copy of `tb/top/tb_top.sv` (not committed) wrote, for
every frame of `egress_start` with seed 28, the cycle in which the former
raised its request, reached the wait for the answer after reading DA, SA and
the tags, saw the answer, began the SecTAG, and issued its first block. Before
is the RTL of e6dfc4d, after that of 26026f2. Figures in ns, least to most
over the 96 frames, and the mean. This monitor counts the answer up to the
cycle in which it is offered, one cycle less than the trace of the first
section, which counted to the former's register (107 ns here is 117 there).

| Piece | STD before | STD after | XPN before | XPN after |
|---|---|---|---|---|
| request to the former's wait | 75 to 107, 89 | same | same | same |
| request to the answer | 107 to 352, 181 | 53 to 64, 54 | 128 to 437, 220 | 53 to 64, 54 |
| request to the SecTAG | 128 to 373, 202 | 85 to 117, 100 | 149 to 459, 242 | 85 to 117, 100 |
| SecTAG to the first block | 64 to 139, 100 | 64 to 139, 107 | 64 to 139, 105 | 64 to 139, 101 |
| request to the first block | 192 to 480 | 160 to 256 | 213 to 565 | 149 to 256 |

Before, every one of the 96 frames waited for its answer after reading its
addresses and tags. After, none did. The former needs 7 core cycles for an
untagged frame, 8 with one tag and 10 with two, and the answer comes 5 cycles
after the request, 1 more for each request ahead. The SecTAG begins the cycle
after the later of the two, so the answer can delay it only when four frames
ask in the same cycle: the third and fourth untagged one by 1 and 2 cycles,
the fourth with one tag by 1. The case did not produce that (its answers
reached 75 ns at most, on seed 30 of STD and seed 29 of XPN). The piece
from the SecTAG to the first block is the slot wait and kept its range.

## Measured start

`python3 -m tests.top.run --suite short --case egress_start --variant both`,
and seeds 29 to 31 of the same case from a scratch script, on the RTL of
e6dfc4d (before) and 26026f2 (after). Worst and mean in us, 32 frames per row
with seed 28 and 128 with seeds 28 to 31.

| Variant | Tags in clear | Before, worst | Before, mean | After, worst | After, mean | Seeds 28 to 31, before | Seeds 28 to 31, after |
|---|---|---|---|---|---|---|---|
| STD | 0 | 1.959 | 1.787 | 1.720 | 1.676 | 1.959, 1.784 | 1.720, 1.674 |
| STD | 1 | 1.954 | 1.787 | 1.713 | 1.677 | 1.954, 1.779 | 1.716, 1.676 |
| STD | 2 | 1.926 | 1.802 | 1.768 | 1.723 | 2.011, 1.803 | 1.777, 1.719 |
| XPN | 0 | 2.159 | 1.963 | 1.848 | 1.796 | 2.160, 1.957 | 1.848, 1.800 |
| XPN | 1 | 2.162 | 1.942 | 1.842 | 1.798 | 2.162, 1.944 | 1.842, 1.800 |
| XPN | 2 | 2.166 | 1.980 | 1.897 | 1.849 | 2.186, 1.983 | 1.906, 1.848 |

Over seeds 28 to 31 the worst start falls by 0.23 to 0.24 us (STD) and 0.28
to 0.32 us (XPN), 29 to 40 byte times, and the mean by 0.08 to 0.17 us. The
before figures are those of the run at 3a1ab2b in the first section, to the
nanosecond.

## Bound

The specification's bound (Latency, Egress start) now sums these pieces,
the others as measured at 3a1ab2b:

| Piece | STD, ns | XPN, ns |
|---|---|---|
| client pins to the publish | 690 | 690 |
| RX FIFO crossing | 51 | 51 |
| HEAD to the SA request | 64 | 64 |
| SA request to the SecTAG | 117 | 117 |
| SecTAG to the first block | 139 | 139 |
| lane | 469 | 597 |
| WAN TX start | 245 | 245 |
| TX FIFO crossing | 43 | 42 |
| MAC TX start and output | 57 | 57 |
| total | 1,875 | 2,002 |

The bound is 1.88 us (235 byte times) for STD and 2.01 us (252 byte times)
for XPN, against 2.15 us and 2.36 us before, which took the SA answer at 35
and 43 core cycles with three requests ahead. The largest start measured is
1.777 us (STD) and 1.906 us (XPN). A TX command that the host writes just
before a start holds `txq_ready` low for up to 5 cycles and can add up to
43 ns to that start. The bound leaves that case out, as the earlier one left
out the host's commands and register accesses.

`egress_start` now holds every start to 1.88 and 2.01 us. With these bounds
and the RTL of e6dfc4d the case fails in both variants, with 12 STD starts
above 1.88 us and 25 XPN starts above 2.01 us:

```
egress start of 1.959 us with 0 tags in clear, above 1.88 us
egress start of 2.159 us with 0 tags in clear, above 2.01 us
```

The PAUSE law was not changed. `R` stays at 296 byte times and the law's
start figure at 2.19 us. Both stand above the new bound, and following it
with `R` is a change to the law. `scripts/budget.py` now takes the fastest SA
answer that the former sees as 6 core cycles instead of 11 in its model of
the WAN TX start, which leaves every generated table as it was, because the
bytes of the worst format arrive at line rate after the answer either way.

## Runs

On d37f711 with the bounds of 7a8dbc6 unless the row says otherwise, at up
to three jobs on three cores.

| Run | Result |
|---|---|
| `make lint` | 2 passed, 0 failed |
| `make unit-sa` | 56 passed, 0 failed, both planted faults caught |
| `make unit-lane` | 276 passed, 0 failed |
| `run_lane.py --plant pn_when_out` | 262 passed, 14 failed, the plant moved to the splitter's new `load_drop` line |
| `make test-model` | 216 passed, 0 failed |
| `make budget` (7a8dbc6) | 233 passed, 0 failed |
| `make model` | 19 passed, 0 failed (`runs/murphi.md`) |
| `--suite short --variant STD --jobs 3` | 27 passed, 0 failed |
| `--suite short --variant XPN --jobs 3` | 31 passed, 0 failed |
| `egress_start` with the new bounds on the RTL of e6dfc4d | fails in both variants, 12 STD and 25 XPN starts above the bound |
| `egress_start` with seeds 28 to 31, both variants, before and after (scratch script) | 8 runs before and 8 after, each passed against the bounds of its own tree, figures above |
| `scripts/faults.py check F007 F009` | 2 passed, 0 failed |
| unit testbench with the forward removed (scratch copy) | "frame starts back to back", "one channel's starts across the last PN" and "four channels' starts in consecutive cycles" fail in both variants |
| unit testbench with `txq_ready` held low in the cycle after every take (scratch copy) | the last two of those cases fail in both variants |

The short suites gain no case.

The SA table and both egress lanes were placed out of context before and
after (`runs/ooc-sa.md`, `runs/ooc-lane.md`). Not run: place and route at
full size, so the path from the SA table's `txq_ready` flop, which now also
enables the splitter's next pick, into the lane is not timed at all. Nor
were the long suite, the four-state and netlist runs, coverage, and the unit
benches of AES and GHASH. No case at the pins asks for four SAs in the same
cycle or holds a start behind a command. The largest SA request to SecTAG
piece rests on the unit testbench's four starts in consecutive cycles and on
the cycle count above, not on a measurement at the pins.

# Host accesses at the start

The bound of the previous section left out the host. A TX command written
just before a start holds `txq_ready` low for up to 5 core cycles, and the
frames that ask meanwhile wait. We read `kd_sa_table`, `kd_sa_tx` and
`kd_host` for every register access that can hold a frame start, put the
TX command into the bound instead of changing the SA table, and let `R`
follow. The SA table and the lanes are the RTL of 09463fe.

## Accesses

| Access | Path in the RTL | `txq_ready` low, core cycles |
|---|---|---|
| TX SA command (install, changeover, TX invalidate) | `tx_cmd_valid` two cycles after the bus write, `command_waiting` lowers `txq_ready`, `command_ready` waits for a cycle with no start taken or in stage A or B | 2 with no start in the table, 5 behind a start taken in the cycle before `txq_ready` falls |
| read of `TX_SCI` or a TX next-PN register | `reg_rd_next` keeps stage A free for the read | 1 |
| the read ahead of the next word, 9 SCK periods after every SPI read | a bus read of its own | 1 if it is a TX register, else 0 |
| RX SA command, RX SCI and next-PN reads | `kd_sa_rx` only, `rxq_ready` | 0 |
| writes of `TX_SCI` and `RX_SCI` | own LUT RAM write port, `tx_reg_wr` | 0 |
| shadow, key, channel and status registers, `SA_CMD_STAT` | registers beside the engines | 0 |
| statistics, port counters, global, MDIO and host frame registers | other units, no back-pressure on the lane | 0 |
| host frame commit | takes the WAN ahead of later egress | 0, but the frame behind no longer finds its WAN idle |

SPI requests are at least 9 SCK periods apart, 360 ns at 25 MHz, and no
hold lasts more than 9 core cycles after its access, so one start meets one
access at most.

The last of four frames that ask in one cycle has its answer 8 cycles after
its request. Behind a 5-cycle hold it comes after 13. The former registers
the answer and begins the SecTAG in the cycle after, 15 cycles (160 ns)
after the request instead of at most 11 (117 ns, the read of two tags). The
bound therefore gains 4 cycles, 43 ns, in both variants. A 1-cycle hold
takes the answer to 9 cycles and the SecTAG to 11, the read of two tags.

We first counted the SecTAG at 14 cycles, one cycle after the answer, and
put 32 ns and `R` of 255 into df281dd. The trace below showed the extra
cycle, and f2aca1a puts in 43 ns and 256.

## Unit bench

The new case of `tb/unit/sa` issues each access at 16 offsets around four
frame starts in consecutive cycles and takes the largest total wait of the
starts:

```
std: PASS host accesses that hold frame starts
xpn: PASS host accesses that hold frame starts
PASS planted-hold: frame starts held a cycle longer by a command caught by "host accesses that hold frame starts"
59 passed, 0 failed
```

The TX changeover reaches 5, the TX SCI and next-PN reads 1, and an RX SCI
read, an RX next-PN read, a TX SCI write, a shadow write, a statistics read
and an `SA_CMD_STAT` read 0. A copy of `kd_sa_tx` that keeps `txq_ready` low
in the cycle of `cmd_done` fails the 5-cycle check:

```
  FAIL host accesses that hold frame starts: a TX command holds the starts for 5 cycles at most and at worst
```

## The case at the pins

`egress_start` gains 48 rounds. Each holds the four client ports, queues a
64- to 128-byte frame on each with the round's tags, and frees all four at
one bit of the access's SPI transfer. The TX changeover (to the slot in
use, so it changes nothing) and the `TX_SCI` read are sent at three bits
40 ns apart, each with an SCK period of 40 and of 41 ns, which moves the
access by about half a bit. The TX next-PN read, a `TX_SCI` write with its
own value, an `RX_SCI` read and a statistics read are sent once per tag
set. The testbench logs every span of `txq_ready` low with the cycles in
which a start waited, and the checker fails a span longer than 5 cycles
that a start waited in, and fails unless a start waited through every
cycle of a 5-cycle and of a 1-cycle span.

Spans met by a start, cycles low and cycles waited, count:

| Variant, seed | 5, 5 | 1, 1 | other |
|---|---|---|---|
| STD, 28 | 4 | 10 | 2, 1: 3; 2, 2: 2; 4, 3: 1; 5, 3: 1 |
| STD, 29 | 6 | 9 | 2, 2: 2; 4, 4: 1 |
| STD, 30 | 4 | 8 | 2, 1: 1; 2, 2: 1; 4, 3: 1; 4, 4: 1 |
| STD, 31 | 5 | 11 | 2, 1: 1; 2, 2: 3; 5, 4: 1 |
| XPN, 28 | 6 | 9 | 2, 1: 1; 2, 2: 2; 4, 3: 1 |
| XPN, 29 | 5 | 11 | 2, 1: 4; 2, 2: 1; 4, 1: 1 |
| XPN, 30 | 4 | 10 | 2, 2: 3; 5, 3: 1; 5, 4: 1 |
| XPN, 31 | 6 | 9 | 2, 1: 1; 4, 4: 1; 5, 4: 1 |

On seed 28 the changeover met the starts fully when the frames left at
bit 39 of its 56 (bit 38 with an S-tag, whose frames publish 32 ns later),
and the `TX_SCI` read when they left at bit 6 or 7 of the 24 before its
request (5 or 6 with an S-tag). A
scratch script paired each command round with a `TX_SCI` write of the same
SPI timing and the same frames, and the starts of a pair differed by up to
80 ns with no hold at all, from the slot grid and the two pointer
crossings, so the pair shows nothing that the probe does not. The twin
rounds were dropped.

## Pieces behind the holds

A monitor in a scratch copy of `tb/top/tb_top.sv` (not committed) logged,
for every egress frame of `egress_start` on seed 28, the cycles from the
former's request to the answer and to the SecTAG. Without is the first 24
rounds, with the 48 rounds aimed at the SA requests. Cycles: count.

| Variant | Rounds | Request to answer | Request to SecTAG |
|---|---|---|---|
| STD | without | 5: 92, 6: 4 | 8: 32, 9: 32, 11: 32 |
| STD | with | 5: 83, 6: 50, 7: 30, 8: 17, 9: 5, 10: 3, 11: 3, 12: 1 | 8: 41, 9: 68, 10: 11, 11: 65, 12: 3, 13: 3, 14: 1 |
| XPN | without | 5: 93, 6: 3 | 8: 32, 9: 32, 11: 32 |
| XPN | with | 5: 91, 6: 46, 7: 29, 8: 14, 9: 1, 10: 3, 11: 4, 12: 3, 13: 1 | 8: 38, 9: 70, 10: 11, 11: 62, 12: 3, 13: 4, 14: 3, 15: 1 |

An answer that limits the SecTAG is followed by it 2 cycles later (10 to
12, 11 to 13, 12 to 14, 13 to 15). The one XPN frame with its answer at 13
cycles, the fourth behind a 5-cycle hold, reached the SecTAG at 15 cycles
(160 ns), the piece's bound. The largest STD answer was 12, because its
four requests did not arrive in one cycle.

## Measured start

`python3 -m tests.top.run --suite short --case egress_start --variant both`
for seed 28, and seeds 29 to 31 from a scratch script. Without is the
case's first 24 rounds (32 frames per row and seed, 64 to 2,000 bytes),
with is the 48 rounds above (64 frames per row and seed, 64 to 128 bytes).
The SA table and the lanes are those of 09463fe on every commit here, and
no PAUSE frame is sent, so `R` does not enter. Worst and mean in us.

| Commit | Variant | Tags in clear | Seeds | Without, worst | Without, mean | With, worst | With, mean |
|---|---|---|---|---|---|---|---|
| 09463fe | STD | 0 / 1 / 2 | 28 | 1.720 / 1.713 / 1.768 | 1.676 / 1.677 / 1.723 | no such rounds | |
| f2aca1a | STD | 0 | 28 | 1.720 | 1.676 | 1.763 | 1.680 |
| f2aca1a | STD | 1 | 28 | 1.713 | 1.677 | 1.712 | 1.671 |
| f2aca1a | STD | 2 | 28 | 1.768 | 1.723 | 1.779 | 1.721 |
| df281dd | STD | 0 | 29 to 31 | 1.720 | 1.671 to 1.676 | 1.764 | 1.671 to 1.680 |
| df281dd | STD | 1 | 29 to 31 | 1.716 | 1.667 to 1.683 | 1.746 | 1.678 to 1.679 |
| df281dd | STD | 2 | 29 to 31 | 1.777 | 1.714 to 1.721 | 1.789 | 1.712 to 1.719 |
| 09463fe | XPN | 0 / 1 / 2 | 28 | 1.848 / 1.842 / 1.897 | 1.796 / 1.798 / 1.849 | no such rounds | |
| f2aca1a | XPN | 0 | 28 | 1.848 | 1.796 | 1.872 | 1.809 |
| f2aca1a | XPN | 1 | 28 | 1.842 | 1.798 | 1.870 | 1.805 |
| f2aca1a | XPN | 2 | 28 | 1.897 | 1.849 | 1.906 | 1.851 |
| df281dd | XPN | 0 | 29 to 31 | 1.841 | 1.799 to 1.804 | 1.902 | 1.805 to 1.810 |
| df281dd | XPN | 1 | 29 to 31 | 1.841 | 1.796 to 1.804 | 1.883 | 1.806 to 1.810 |
| df281dd | XPN | 2 | 29 to 31 | 1.906 | 1.844 to 1.852 | 1.909 | 1.839 to 1.845 |

The host accesses raise the worst start by up to 44 ns (STD) and 54 ns
(XPN), more than the 43 ns piece, because a start that waits can miss its
channel's slot and take the next one, 8 cycles later. The two sets of
rounds differ in their frame lengths, so this comparison is rough. The slot wait stays
within its own largest piece, so the sum of the largest pieces still
holds. The largest start seen is 1.789 us (STD) and 1.909 us (XPN).

## Bound

| Piece | Before, STD / XPN ns | After, STD / XPN ns |
|---|---|---|
| SA request to the SecTAG | 117 / 117 | 117 / 117 |
| host access at the request | not counted | 43 / 43 |
| all pieces | 1,875 / 2,002 | 1,918 / 2,045 |
| bound | 1.88 / 2.01 us | 1.918 / 2.045 us |
| byte times | 235 / 252 | 240 / 256 |

The bound is now given to the nanosecond. Rounded up to 2.05 us, as the
earlier bounds were, it would make `R` 257 and `Qmin` with SCI 21
(`floor((1,664 - 257) / 64)`), for 5 ns that no piece has. `R` follows the
XPN bound to 256 byte times in `scripts/budget.py` and in the `RESUME`
parameter of `kd_pause_ctrl`. `Qmin` stays 22 for both thresholds
(`floor((1,664 - 256) / 64)` is exactly 22), `Q_MAX` stays 624, and no
width changes. `scripts/budget.py` prints the start with three decimals.
The regenerated tables move the rate limits down by up to 0.3 points and
the PAUSE simulation's WAN rate by -2.4 (20 x 64 + 1,518 / SCI / SCI /
2,000, 81.1% to 78.7%) to +0.1 points. The unit bench of the PAUSE law
expected 23 quanta for its frame in progress, which `R` of 256 makes 22.

## A bound that leaves the command out

With the start bound's hold set to the 1 cycle of a read (`stall_most` 1,
the assumption of the previous text), `egress_start` fails in both
variants on seed 28:

```
FAIL egress_start STD (verilator seed 28): 1185.5 us simulated in 18.2 s (65.0 us/s)
    txq_ready low for 5 core cycles while a frame start waited, above the 1 that the start bound allows
FAIL egress_start XPN (verilator seed 28): 1299.9 us simulated in 20.1 s (64.7 us/s)
    txq_ready low for 5 core cycles while a frame start waited, above the 1 that the start bound allows
```

With the start bounds of 1.88 and 2.01 us at the pins the case passes in
both variants, because no start reaches the sum of the largest pieces:
the worst start with a host access is 1.779 us (STD) and 1.906 us (XPN) on
seed 28. The pins alone do not show the command, so the case carries the
probe.

## Runs

On f2aca1a unless the row says otherwise, at up to three
jobs.

| Run | Result |
|---|---|
| `make unit-sa` (fbcd1c5) | 59 passed, 0 failed, three planted faults caught |
| `make unit-pause` | 86 passed, 0 failed; 85 passed, 1 failed with `R` 255 and the old 23 quanta (df281dd) |
| `make budget` | 235 passed, 0 failed, 4 known misses |
| `python3 -m pytest -q -m "not top" tests` | 446 passed, 0 failed |
| `make lint` | 2 passed, 0 failed |
| `scripts/faults.py check F017 F018 F019 --jobs 3` | 2 passed, 0 failed, 1 listed as equivalent |
| `tb/top/tb_top.sv` with Icarus (`iverilog -g2012`, STD) | compiles; no Icarus case was run |
| `--suite short --case egress_start --variant both` | 2 passed against 1.918 and 2.045 us, 1,186 us (STD) and 1,300 us (XPN) simulated in 9.6 and 10.6 s, from 912 and 1,020 us in 11.9 and 10.7 s on 09463fe (both on a shared machine) |
| `--suite short --variant both --jobs 3` | 72 passed, 0 failed, 5 min 55 s; `pause` sends 22 to 46 quanta; also 72 passed on df281dd |
| `kd_pause_ctrl` out of context, seeds 1, 2, 3 (`syn/ooc/pause_ctrl.ys`, `nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 125 --placer static`) | 130.1, 128.5, 126.4 MHz; 777 LUT4, 372 CCU2C, 1,103 FF, 7 MULT18X18D |
| the same with `RESUME` 252 (scratch copy, same machine) | 129.6, 139.6, 131.7 MHz; 772 LUT4, 374 CCU2C, 1,103 FF, 7 MULT18X18D |
| scratch piece monitor, `egress_start` seed 28, both variants | figures above |
| `egress_start`, seeds 29 to 31, both variants (scratch script) | 6 passed, figures above |
| `egress_start` with `stall_most` 1 (scratch script) | fails in both variants, above |
| `egress_start` with the bounds of 1.88 and 2.01 us (scratch script) | passes in both variants |
| `egress_start` in an earlier form, three bits at one SCK period and the S-tagged frames one bit earlier | XPN seed 28 failed: "no frame start waited through a whole 5-cycle txq_ready stall" (a 5-cycle span met for 2 cycles only) |

The new constant lets Yosys fold the compare with `R` differently (5 LUT4
more, 2 CCU2C fewer). Out of context the controller still meets 125 MHz on
every seed, but seeds 2 and 3 lost 11.1 and 5.3 MHz. The critical path of
seed 3 runs from the registered `sci` through a multiplier block into
`past_bytes`, away from `R`, so we read the loss as placement.

Not run: the long suite, the four-state and netlist runs, coverage, and
place and route at full size. The SA table is unchanged, so its
out-of-context timing was not run again.

Weaknesses left:

- The committed probe shows the hold and the wait at `txq_ready`. The
  160 ns piece itself was traced once by a scratch monitor, on one frame of
  XPN, and is not checked in CI.
- No start at the pins reaches either bound, so the check of the starts
  cannot tell 1.88 from 1.918 us. The probe carries the host's share.
- The rounds are aimed by SPI bit. A change of the publish, the request
  path or the host crossing can move the hits off the frames, and the case
  then fails with "missed the SA requests" until it is aimed again.
- One access per start rests on the SPI clock of 25 MHz at most, which is
  still an assumed figure.
- The bullets below the PAUSE simulation table did not match that table
  before this change (99.0% against 99.5% for 64 / SCI / SCI / 1,518, for
  example) and were left as they were.
