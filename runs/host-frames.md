# Host frame path: size, timing and the ingress head delay

The host frame path adds, per channel, a WAN RX tap with a 16-word head
buffer and a host RX buffer (`kd_host_rx`, under the channel's `wan`
instance), a host TX buffer and reader beside the WAN MAC TX (`kd_host_tx`
in the WAN `kd_port`), and the term of `B` with the count of egress frames
ahead in `kd_pause_ctrl`. One register slave serves the four channels
(`kd_host_frames`, instance `host_frames`), placed in the WAN strip since
5fca7d5 (see Full-size trials below). `kd_top` now registers the OR of the slaves' read answers once before
`kd_host`.

## Size

We packed both variants with `make ci-synth` at 5d35656 and at main
439e01f, the main that 5d35656 merges. Region fill from the floorplan after
packing (LUT4 sites, flip-flops, EBR):

| Region | STD before | STD after | XPN before | XPN after |
|---|---|---|---|---|
| client | 12,900 / 7,828 / 32 | 13,592 / 8,012 / 32 | 12,900 / 7,828 / 32 | 13,592 / 8,012 / 32 |
| wan | 7,080 / 5,128 / 8 (61%) | 8,596 / 6,138 / 16 (74%) | 7,080 / 5,128 / 8 (61%) | 8,596 / 6,156 / 16 (74%) |
| top | 660 / 643 / 0 (22%) | 1,716 / 1,202 / 0 (57%) | 667 / 643 / 0 (22%) | 1,716 / 1,202 / 0 (57%) |
| whole design, LUT4 + CCU2C / FF / EBR | 39,887 + 3,381 / 37,952 / 124 | 41,615 + 3,762 / 39,756 / 132 | 42,277 + 3,494 / 42,269 / 156 | 44,059 + 3,875 / 44,073 / 164 |

So the shell grows by 3,264 LUT4 sites (692 client, 1,516 WAN, 1,056 top),
1,753 flip-flops and 8 EBR in STD, and by 3,257 LUT4 sites, 1,771 flip-flops
and 8 EBR in XPN.
The client growth is the PAUSE controllers. Per module, from `stat` after
`synth_ecp5` of the whole design (STD, XPN the same but for `kd_host`):

| Module | LUT4 before | after | CCU2C before | after | FF before | after | other after |
|---|---|---|---|---|---|---|---|
| `kd_host_frames` (one) | -- | 614 | -- | 77 | -- | 551 | 32 DPR16X4 |
| `kd_host_rx` (each of four) | -- | 106 | -- | 23 | -- | 124 | 5 DPR16X4, 1 EBR |
| WAN `kd_port` (each) | 1,195 | 1,323 | 187 | 201 | 1,221 | 1,354 | 3 EBR (2 before) |
| `kd_pause_ctrl` (each) | 382 | 442 | 276 | 315 | 598 | 644 | |
| `kd_host` | 362 | 374 | 19 | 19 | 452 | 460 | |
| `kd_top` glue | 240 | 240 | 0 | 0 | 311 | 344 | |

The first version kept the registers, counters and bus slave in each
channel's instance, and packed the WAN strip to 11,432 LUT4 sites (99%).
Counters in distributed RAM and the decodes taken to flops brought it to
10,581 (92%).
We ran STD seed 1 at full size on that netlist (`make release-std-s1`), and
routing slowed to 137 s per 1,000 iterations with 168,954 of 267,580 arcs
left after 1,258 s, so we stopped it. Moving the registers to one slave in
the top strip gave the figures above, and the full-size trials below moved
that slave to the WAN strip.

## Full size, slave in the top strip

`make release-std-s1`, `make release-xpn-s1` and `make release-std-s2` on the
netlists of 5d35656, with its floorplan (slave in the top strip, WAN strip
from column 108), each left to finish (seed 2 on a synthesis of 9beec27,
which changes comments only):

| Variant, seed | clk_core (93.75) | clk_tx (125) | worst rxc (125) | spi_sck (25) | hold | check_pnr | routing |
|---|---|---|---|---|---|---|---|
| STD 1 | 95.1 | 138.9 | 137.9 | 101.7 | no violations reported | 1268 passed, 0 failed, worst crossing 6.09 ns | 3,709 s |
| STD 2 | 105.9 | 141.7 | 147.1 | 99.3 | no violations reported | 1268 passed, 0 failed, worst crossing 5.12 ns | 1,782 s |
| XPN 1 | 105.1 | 150.4 | 140.9 | 93.2 | no violations reported | 1268 passed, 0 failed, worst crossing 5.99 ns | 4,131 s |

Every clock is met and every one of the 1,244 crossing endpoints is
classified and within its bound. STD seed 1 has the least margin, on a path
inside the egress splitter that crosses the die twice:

```
  clk-to-q  0.46  0.46 Source egress_lane.splitter.load_ch_TRELLIS_FF_Q_1.Q
   routing  3.63  4.09 Net egress_lane.splitter.load_ch[1] (35,45) -> (104,45)
   routing  3.41  7.86 Net egress_lane.splitter.loading_LUT4_C_D[2] (104,45) -> (37,44)
     setup  0.36 10.52 Source egress_lane.splitter.local_drop_TRELLIS_FF_Q_2.LSR
1.79 ns logic, 8.72 ns routing
```

Routing took two to four times as long as the release runs (other place and
route jobs shared the machine). A run of main 439e01f on the same machine,
stopped during routing, had 52,498 arcs left after 369 s, where STD seed 1
here still had 171,240 after 730 s. A run with `--router router2` and its
congestion map, outside the flow and stopped at its seventh iteration, lists
lane nets (GHASH, AES, realigner) as the most overused, none of the host
frame path.

The shell check of seed 1 (`scripts/check_shell.py build/release/std-s1
build/release/xpn-s1 --floorplan syn/floorplan.py`) fails: 111,078 passed and
1,160 failed. Every region holds the same number of shell cells in both images
(client 20,144, wan 13,924, top 2,830), but cells of the PAUSE controllers
carry other names in the two netlists, for example
`client[0].pause.flushed_in_LUT4_B_Z_CCU2C_B1_S0_LUT4_Z_C_CCU2C_COUT` only in
STD. The two netlists hold the same `kd_pause_ctrl` (one module, the same
parameter hash, 1,406 cells each) with 71 cells named otherwise. Synthesizing
`kd_pause_ctrl` alone, once by itself and once after reading `kd_host.v`,
gives 1,400 and 1,402 cells with 353 names apart, so the names depend on what
else Yosys has read. This is not fixed here.

## Out of context

`syn/ooc/host_frames.ys` (the slave), `syn/ooc/host_rx.ys` (tap and host
RX buffer) and `syn/ooc/port_wan.ys` (now with `kd_host_tx`), placed and
routed with

    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
      --json build/port/kd_host_frames.json --placer static --seed N \
      --pre-pack syn/ooc/host_clocks.py

`syn/ooc/host_clocks.py` asks 166 MHz of every clock. The WAN port ran with
`syn/ooc/port_clocks.py` (125 MHz for `clk_core`), as in the port record, and
gave the same figures as with `host_clocks.py` on the netlist before the last
reader change. `kd_pause_ctrl` ran with `--freq 125` as in the PAUSE law
record. MHz, seeds 1, 2 and 3:

| Unit, clock | before | after |
|---|---|---|
| `kd_host_frames`, clk | -- | 183.1, 186.3, 189.6 |
| `kd_host_rx`, clk | -- | 184.2, 179.9, 177.6 |
| WAN port, clk_tx | 177.4, 180.6, 174.4 | 175.5, 182.7, 181.6 |
| WAN port, rxc | 178.9, 190.6, 181.8 | 177.2, 181.7, 184.5 |
| WAN port, clk_core | 140.8, 144.7, 141.5 | 146.9, 142.0, 147.4 |
| `kd_pause_ctrl`, clk | 147.5, 141.3, 139.5 | 143.6, 143.2, 143.5 |

The WAN port figures before are those of the port record at 52b1dca, whose
port RTL main still carries, and those of `kd_pause_ctrl` are seed 1 at
439e01f and seeds 2 and 3 at baf780a, which has the same controller. Every run meets its target (166 MHz, 125 MHz for
the core clock of the port and the PAUSE controller). The worst WAN port
paths are the old ones: the TX FIFO's `read_ptr` into `available` on
`clk_tx` (seeds 1 and 2) and the RX FIFO's flush count on `clk_core`. The
reader's pop path was the worst `clk_tx` path before the reader took its
words on a registered turn flag (164.9, 165.1 and 166.5 MHz):

```
  clk-to-q  0.46  0.46 Source mac_tx.idle_open_TRELLIS_FF_Q.Q
     logic  0.21  1.69 Source mac_tx.word_due_LUT4_C.F
     logic  0.21  2.95 Source host_source.host_tx.host_pop_LUT4_Z.F
     setup  0.00  6.07 Source host_source.host_tx.out_valid_TRELLIS_FF_Q.M
1.66 ns logic, 4.40 ns routing
```

The slave first missed 166 MHz (120.6 to 131.3 MHz) on its 32-bit priority
pick of the next counter. A scan that stops at a due counter and a second
copy of the counter RAM for the bus took it to the figures above, and a
counter now lags its event by 64 cycles at most.

## Ingress head delay

The tap holds each frame's head until its EtherType is read. The ingress
lane reads faster than line rate, so behind a long frame the delay is gone
by its END, but a short frame that the RX FIFO hands over at full rate keeps
it. In `txreset_end` (136-byte WAN frames) the mean ingress latency of the
104-byte client frames rose from 2.56 us at baf780a to 2.66 us on the RTL of
6f414ea (STD), and the END moved by about 0.1 us (0.15 us on XPN), so the
case's sweep no longer met a tx reset between `tx_ok` falling and the END
(0 of 40 attempts on STD, 4 of 40 at baf780a). A sweep over 950 to 1,250 ns
(STD) and 1,100 to 1,400 ns (XPN) on the same RTL found such resets at 1,106
to 1,190 ns and 1,289 to 1,343 ns, and `END_CUT_NS` moved to
`range(1088, 1208, 3)` and `range(1268, 1388, 3)`. We did not measure
1,518-byte frames, because the long suite was not run. By the rates above
their head delay is gone long before the END, while the verdict of a short
frame follows its last byte by about 0.1 us more than before.

## Checks

- `make unit-hostpath`: 5,563 passed, 0 failed, the slave, one tap and one
  WAN port together. Planted fault F010 (the release condition of the tap
  inverted) fails it (`python3 scripts/faults.py check F010`: caught). The
  waiting bit rises within 4 cycles of the stored frame's END leaving the
  FIFO, and a host frame goes at most one FIFO frame after it is admitted.
- `make unit-pause`: 55 passed, with the entry of the term, the count of
  frames ahead and the backstop. The law model takes the term from the unit.
- `make unit-port` 1,556 passed, `make unit-host` and `make lint` passed.
- Short suite at 5d35656: STD 27 passed, 0 failed, XPN 31 passed, 0 failed
  (`python3 -m tests.top.run --suite short --variant STD --jobs 2`, then XPN).
- `make ci-synth` packed both variants with every region within capacity.

Not run: seeds 3 and 4 at full size, XPN seed 2, the long suite, the
netlist and four-state runs, and hold analysis out of context.
The top-level cases of the host frame path itself are written apart from
this record.

## Full-size trials

Seed 1 of both variants at full size (`make -k -j4 release-std-s1
release-xpn-s1 release-shell-s1`) on integration trees, with the SA table
change of the same day merged. LUT4 sites of the WAN strip from the
floorplan after packing.

| Trial | Host frame registers | WAN strip | STD seed 1 | XPN seed 1 |
|---|---|---|---|---|
| 6830dcd | four slaves, in the WAN strip | columns 108 to 124, 11,432 (99%) | placer stuck in strict legalisation for 25 min, stopped | same |
| f81b380 | four slaves, in the WAN strip | columns 104 to 124, lanes end at 103, 10,581 (74%) | routed in about 1,900 s; clk_core 94.97 MHz, clk_tx 154.2 | routed in about 3,000 s; clk_core 85.68 MHz FAIL, clk_tx 144.7 |
| 5d35656 | one slave, top strip rows 2 to 9 | columns 108 to 124, 8,596 (74%) | router stalled at about 165,000 arcs left after 1,950 s, stopped | router stalled at about 87,000 arcs left after 2,420 s, stopped |

The clk_core misses of the second trial were the read answer: the SA
table's read mux, the six-input OR of the slaves' answers in `kd_top`,
placed at (97,50) on XPN, and a 4.1 ns route into `host.read_hold` at
(56,8):

```
Source sa_table.read_high_TRELLIS_FF_Q.Q                          (XPN seed 1)
Net    sa_rdata[17] (73,50) -> (97,50)                 1.43
Net    host_bus_rdata[17] (97,50) -> (56,8)            4.09
Sink   host.read_hold_TRELLIS_FF_Q_17.DI              11.67 ns
```

5d35656 registers that OR once, and the release run of 5fca7d5 keeps the
single slave and the registered answer but places the slave in the WAN
strip, with the strip at columns 104 to 124 as in the second trial, the only
layout of the three that routed within the trials' time. Left to finish, the
routers of the third layout completed after 3,709 s (STD) and 4,131 s (XPN)
and met every clock (Full size, slave in the top strip, above). Why they
took so long there was not traced.
