# GHASH engine, out-of-context run

`kd_ghash` computes one 128x128 carry-less multiply per 2-cycle slot for the
four channels of a lane. Two-level Karatsuba splits the multiply into nine
32x32 products, and these are spread over the slot's two cycles (passes) as
follows:

| Unit | Pass 0 | Pass 1 |
|---|---|---|
| 0 (32x32) | L0 | H0 |
| 1 (32x32) | L1 | H1 |
| 2 (32x32) | L0+L1 | L0+H0 |
| 3 (32x32) | H0+H1 | L1+H1 |
| 4 (32x16) | mm, low half of b | mm, high half of b |

L and H are the 64-bit halves of an operand, 0 and 1 their 32-bit halves, and
mm is the middle term of the middle term. Units 2 and 3 keep one slice in both
passes, so every operand bit is a single LUT4. The ninth product is split in
two 32x16 halves, which keeps all five units busy in both passes.

## Pipeline

A block with `in_valid` in cycle 0 is handled as below. Inside the engine the
blocks are bit-reversed so that bit i is the coefficient of x^i.

| Written at end of cycle | Content |
|---|---|
| 0 | block, H, channel and last flag held for both passes; a first block clears its accumulator |
| 1 | pass 0 operands (accumulator read and XOR with the block) |
| 2 | pass 1 operands, pass 0 products |
| 3 | pass 1 products |
| 4 | 255-bit product after Karatsuba recombination |
| 5 | reduced sum into the accumulator and `out_s` |

`out_valid` is therefore seen in cycle 6, which is `KD_GHASH_LAT`. The
accumulator is written at the end of cycle 5, so the channel's next block may
arrive as early as cycle 5. The slot schedule sends it in cycle 8, which
leaves 3 cycles of margin and needs no forwarding. Blocks of any channels must
be at least 2 cycles apart, because the held block is read in both passes.

## Size

A schoolbook product whose output bit n has k AND terms needs at least
ceil((2k-1)/3) LUT4 for that bit. That is 683 LUT4 for 32x32 and 347 for
32x16, so the five units cannot go below 3,079. A fifth full 32x32 unit in
place of the split one would add about 370 LUT4 and idle every other cycle.

We attribute the mapped LUT4s by the net each one drives:

| Part | LUT4 |
|---|---|
| Units 0 to 3 (32x32) | 2,918 |
| Unit 4 (32x16) | 349 |
| Accumulator read and a-side operands | 416 |
| b-side operands | 160 |
| Karatsuba recombination | 346 |
| Reduction | 250 |
| Control | 9 |
| Total | 4,448 |

The 2,045 flip-flops are the 512 accumulator bits, 256 held block and H bits,
304 operand bits, 598 product bits, the 255-bit wide product, `out_s` and the
control pipeline.

## What changed

The first netlist read the accumulator as `acc[128*ch +: 128]` and XORed the
block in. That is a 7-input function per bit, and abc9 maps it for depth as a
LUT7 of eight LUT4s. The unit-4 b operand (one of two 4-input sums) had the
same fault. We now build both from two 4-input LUTs and a PFUMX per bit. The
PFUMX is placed through `kd_ghash_pfumx`, which holds a plain multiplexer for
simulation. Yosys defines `SYNTHESIS` for `read_verilog`, and a front end
that does not would get the plain multiplexer and about 250 LUT4 more.

| Netlist | LUT4 (yosys) | TRELLIS_COMB | TRELLIS_FF | Fmax after routing |
|---|---|---|---|---|
| Indexed accumulator read | 4,698 | 4,699 | 2,045 | 179.08 MHz |
| PFUMX accumulator read | 4,448 | 4,449 | 2,045 | 171.59 MHz |

The budget is about 4,700 LUT4 per engine, and the target is 125 MHz against
the 93.75 MHz core clock. The critical path now runs from an operand register
through the XOR tree of unit 3 into the product register, four LUT levels:

```
Info: 	          TRELLIS_FF:    2045/  83640     2%
Info: 	        TRELLIS_COMB:    4449/  83640     5%
Info:   clk-to-q  0.46  0.46 Source op_b3_TRELLIS_FF_Q_13.Q
Info:      setup  0.00  5.83 Source product_TRELLIS_FF_Q_229.M
Info: 1.31 ns logic, 4.52 ns routing
Info: Max frequency for clock 'clk': 171.59 MHz (PASS at 125.00 MHz)
```

Placer seeds 2 and 3 on the same netlist reach 174.67 and 174.46 MHz.

## Commands

```
yosys -q -l build/ghash/synth.log syn/ooc/ghash.ys
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
  --json build/ghash/kd_ghash.json --freq 125 --placer static \
  --report build/ghash/report.json
python3 tb/unit/ghash/run_ghash.py
python3 tb/unit/ghash/run_ghash.py --netlist --scheduled 6000 --free 2000
python3 tb/unit/ghash/run_ghash.py --plant engine
python3 tb/unit/ghash/run_ghash.py --plant reference
```

## Testbench

The reference follows the multiplication of NIST SP 800-38D, section 6.3. It
is checked against test case 2 of the GCM definition and against 24 AES-GCM
tags from the `cryptography` package (128 and 256-bit keys, A from 0 to 90
bytes, C from 0 to 1,500 bytes), through T = GHASH(H, A, C) xor E(K, J0).

The traffic then runs in three parts. Slot traffic on all four channels is at
full rate for 12,000 cycles and with idle slots for 12,000 more. A reset in
mid-traffic follows, with a block in its first cycle after. The last 8,000
cycles use free spacing, with blocks 2 cycles apart and a channel's blocks 5
cycles apart. Frames have 1 to 130 blocks, a new random H each and an
occasional abandoned frame. Every `out_s` is compared with its cycle, channel
and value.

| Run | Result |
|---|---|
| RTL, seed 1 | 822 passed, 0 failed |
| RTL, seeds 2 and 3 | 802 and 743 passed, 0 failed |
| Synthesized netlist, 8,020 cycles | 244 passed, 0 failed |
| Wrong reduction tap in the engine | 35 passed, 787 failed |
| Wrong reduction constant in the reference | 10 passed, 812 failed |

## Not checked

- Timing inside the lane and the full floorplan. The engine was only placed
  out of context, so routing congestion from its neighbours is not in the
  figures above.
- Hold time. The out-of-context run reports setup only.
- The lane's use of `in_first` after an aborted frame. The engine clears the
  accumulator on `in_first` alone and keeps no state of a frame in flight.
