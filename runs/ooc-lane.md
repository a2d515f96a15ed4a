# Lane, out-of-context runs

`kd_lane` was synthesized and placed alone, with the AES pipeline and the
GHASH engine of the tree inside it, for both variants and both directions.
Every run used the same commands:

    yosys: read all sources, chparam VARIANT/DIR, scratchpad -set abc9.D 8000,
           synth_ecp5 -top kd_lane -json
    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --json F
                 --freq 125 --placer static --report R.json

`tb/unit/lane/ooc/run_ooc.sh VARIANT DIR NAME` repeats one of them, and
`tb/unit/lane/ooc/lane_logic.ys` gives the size of the lane's own logic with
the AES and GHASH units as black boxes. The target is 125 MHz, a third above
the 93.75 MHz core clock. We kept the default seed and tried no other.

## Result

| Lane | Fmax (MHz) | TRELLIS_COMB | TRELLIS_FF | RAMW | DP16KD |
|---|---|---|---|---|---|
| STD egress | 135.6 | 13,684 | 9,812 | 307 | 40 |
| STD ingress | 115.9 | 12,852 | 9,365 | 307 | 40 |
| XPN egress | 125.6 | 14,975 | 11,478 | 371 | 56 |
| XPN ingress | 108.7 | 14,094 | 11,027 | 371 | 56 |

Both egress lanes meet 125 MHz. The ingress lanes do not: they reach 115.9
and 108.7 MHz, 24% and 16% above the core clock instead of a third. This is
a known issue. The XPN egress lane is limited by the AES key expansion
(`aes.expand.step` to `aes.expand.sbox_in`, 7 levels), not by lane logic,
and the STD egress lane by the output former's arrival path from the hash
wait stage (6 levels, 5.7 ns of 7.4 ns in routing):

    Info: Max frequency for clock 'clk': 135.63 MHz (PASS at 125.00 MHz)
    ERROR: Max frequency for clock 'clk': 115.89 MHz (FAIL at 125.00 MHz)
    Info: Max frequency for clock 'clk': 125.63 MHz (PASS at 125.00 MHz)
    ERROR: Max frequency for clock 'clk': 108.66 MHz (FAIL at 125.00 MHz)

The STD figures include the AES pipeline (40 EBR) and the GHASH engine
(about 4,450 LUT4), the XPN ones the longer AES chain (56 EBR).

## Size of the lane's own logic

LUT4 from `lane_logic.ys` (STD, hierarchy kept, so the figures are a little
above the flattened ones). Carry cells (CCU2C) are not counted in LUT4; there
are 176 in the egress lane and 188 in the ingress lane.

| Part | Egress | Ingress |
|---|---|---|
| Splitter: issue stage, SA requests, IV store | 566 | 871 |
| Four block formers | 1,604 | 1,848 |
| Realigner: frame reports, verdict store | 119 | 147 |
| Four output formers | 1,544 | 836 |
| Splitter and realigner | 3,833 | 3,702 |
| Lane core: masks, keystream XOR, tag path, H store | 850 | 424 |
| Distributed RAM (DPR16X4) | 115 | 115 |

The two splitter and realigner pairs take 7,535 LUT4 against the 6,400 of the
plan, 18% over. The largest items are the per-channel halfword write and
select logic (four formers and four output formers per lane) and the 4:1
issue multiplexer over 170 bits. The egress output former holds two blocks
because the tag, ICV and END make egress output exceed 8 halfwords per slot;
its 18-way halfword select is 160 LUT4 per channel. The ingress splitter
carries the 99-bit SA request multiplexer. We did not find a cheaper structure
that keeps one block per slot, and the overrun stays open.

## What decided the timing

The first run reached 73 MHz. Its critical path ran from a former's queue head
through the backlog model, the slot grant, the transfer into the queue and the
write enable to the close bookkeeping, 18 levels. Each later run took the
longest paths apart:

| Run | Change | STD eg. | STD in. | XPN eg. | XPN in. |
|---|---|---|---|---|---|
| 1 | first RTL | 73.3 | | | 84.4 |
| 2 | queue takes a block only when empty; backlog room kept in a register | 70.6 | | | 99.8 |
| 3 | output former works out an item's shape on arrival | 109.6 | 102.8 | 106.7 | 95.0 |
| 4 | output word assembled a cycle later; blocks close the cycle after their last write; slot readiness registered; SA request fields taken a cycle after the pick; parse drops cleaned up a cycle later | 110.2 | 112.6 | 120.5 | 109.0 |
| 5 | SecTAG SL, offset count and PN checks from registers | 115.4 | 115.1 | 118.7 | 109.5 |
| 6 | holdback fill kept as two flags; offset counted in byte pairs | 135.6 | 115.1 | 125.6 | 111.0 |
| 7 | one-hot former states | 135.6 | 113.3 | 125.6 | 113.8 |
| 8 | ingress header words accepted without looking at their content | 135.6 | 115.9 | 125.6 | 108.7 |

Runs 2 to 6 cost a few cycles of former throughput per frame (a cycle per
block close and per ICV word on ingress). The unit testbench still shows line
rate on every channel with minimum frames, and the lane alone at 48 to 64
cycles per frame where the line needs 63 to 68.

The ingress critical path stays inside one block former: the registered
state and fill flags decide whether the input word is taken, the parse
checks and the clear-offset close follow from that, and the result lands in
the holdback flags or the state register, 10 levels with 60 to 70% of the
delay in routing. Between runs 7 and 8 the XPN ingress figure moved from
113.8 to 108.7 MHz with a change that shortened the logic, so placement
spread is of the same order as the remaining gap. The next step is to
register the input word in a two-entry skid buffer, so that the parse and
close decisions start from registers rather than from the accept decision of
the same cycle. That has not been done.

## Not checked

Only the default placer seed was run. The runs are out of context, so the
lane's ports carry no I/O timing and the paths into the port FIFOs are not
seen. Hold time is reported by nextpnr but not examined here.
