# Out-of-context timing of the AES pipeline

We placed and routed `kd_aes_pipe` for both variants and one `kd_aes_round` on
their own, with no constraints other than the 125 MHz clock. The target is the
125 MHz set for core logic, a third above the 93.75 MHz core clock. Both
variants and the round unit meet it on every seed we ran.

## Commands

Run from the repository root, after `mkdir -p build/aes/ooc`:

```
yosys -q syn/ooc/aes_pipe_std.ys
yosys -q syn/ooc/aes_pipe_xpn.ys
yosys -q syn/ooc/aes_round.ys
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
    --json build/aes/ooc/pipe_std.json --freq 125 --placer static --seed 1 \
    --report build/aes/ooc/pipe_std_s1_report.json
```

The same nextpnr line was run for `pipe_xpn` and `round`, and all three were
run with seeds 1, 2 and 3. `aes_keyx.ys` synthesizes the XPN key engine alone
for its LUT count. The scripts set `abc9.D` to 8000 ps, the clock period. Without a delay
target, abc9 maps the deepest cone of a small design for minimum depth, and the
round unit alone then costs 647 logic LUT4 instead of 392.

## Results

| Design | Logic LUT4 | RAM LUT4 | RAMW LUT4 | Total LUT4 | FF | EBR | DSP | Fmax seeds 1, 2, 3 (MHz) |
|---|---|---|---|---|---|---|---|---|
| pipe STD | 2,675 | 768 | 384 | 3,833 | 2,319 | 40 | 0 | 174.2, 172.4, 172.7 |
| pipe XPN | 3,585 | 1,024 | 512 | 5,127 | 3,019 | 56 | 0 | 163.5, 174.4, 156.5 |
| round unit | 392 | 128 | 64 | 584 | 286 | 8 | 0 | 259.8, 257.3, 264.2 |

"Total LUT4" is nextpnr's count before packing, which includes the
distributed RAM (4 LUT4 per 16x4 block) and its write slices (2 per block).
DSP counts both MULT18X18D and ALU54B. Without the delay target the totals are
3,970 (STD), 5,321 (XPN) and 839 (round unit), at 185.4, 157.5 and 261.0 MHz
on seed 1.

From the XPN log, seed 1:

```
Info:     Total LUT4s:      5127/83640     6%
Info:         logic LUTs:   3585/83640     4%
Info:           RAM LUTs:   1024/10455     9%
Info:          RAMW LUTs:    512/20910     2%
Info: 	              DP16KD:      56/    208    26%
Info: 	          MULT18X18D:       0/    156     0%
Info: Max frequency for clock 'clk': 163.45 MHz (PASS at 125.00 MHz)
```

The worst seed (XPN, seed 3) is limited by one round unit whose block RAMs the
placer spread over about 40 columns:

```
Info:   clk-to-q  0.84  0.84 Source unit[1].rounds.rom[6].sbox.table_ram.DOB4
Info:    routing  4.48  5.32 Net unit[1].rounds.dbl[13][4] (51,46) -> (90,48)
...
Info:      setup  0.00  6.39 Source unit[1].rounds.state_TRELLIS_FF_Q_52.DI
```

On seed 1 of both variants the longest path is the decode of the key round
into the write enable of a unit's key RAM (5.7 ns on STD, 6.1 ns on XPN).

## Netlist check

The unit testbench also runs on the Yosys netlist of each variant, with the
Yosys cell models and a read-only DP16KD model from the testbench folder:

```
python3 tb/unit/aes/aes_test.py --netlist --blocks 1900 --rekeys 1
```

Both variants pass (1,896 and 1,891 checks, about two minutes each). With the
INITVAL rows of the S-box RAM deliberately shifted by one word, the RTL run
still passed and the netlist run failed 1,886 of 1,896 checks, so this run is
the one that covers the RAM contents.

## How we got there

The first build used a two-cycle round loop: block RAM, a fabric register for
S and 2S, MixColumns and the lookup multiplexer back into the RAM address, with
two blocks interleaved per unit. Three things failed in turn.

- The key engine's table S-box had only an input register. Yosys turned the
  table into a ROM, moved that register behind it and put the byte
  multiplexer in series with the table. We added an output register.
- The round loop then failed on XPN at 123.9 MHz. The RAM output register is
  not inferred by Yosys, so the fabric register after the array carried the
  4.8 ns clock-to-output plus a route of 2 to 2.5 ns, and the loop back to
  the address had three LUT levels with 6 ns of routing. We instantiated
  DP16KD with its output register on (a behavioural model stands in for
  simulation) and checked that its INITVAL strings are identical to the ones
  Yosys produces for the inferred table.
- XPN still swung between 101.6 and 127.8 MHz with the placement, because the
  eight RAMs of a unit can land 58 columns apart. We moved to a three-cycle
  loop with a state register between MixColumns and the lookup multiplexer.
  Blocks now enter on one clock phase only, so a unit's first lookups and
  second lookups fall on opposite cycles. A block offered on the other phase
  waits one cycle at the input and gets it back at the output, which keeps
  the latency fixed. The latency became 34 (STD) and 46 (XPN) cycles.

Then we cut the key engine from 835 to 677 logic LUT4. The S-box is computed
in the tower field, in three register stages because the single-stage version
had 12 LUT levels and closed at 95 to 102 MHz. The SubBytes register keeps
shifting so that MixColumns always takes the top column, and the key words load
through the generation XOR.

| Step | STD Fmax | XPN Fmax | XPN total LUT4 |
|---|---|---|---|
| Two-cycle loop, fabric RAM register | 109.5 (fail) | 124.2 (fail) | not recorded |
| Key S-box output register | 135.2 | 123.9 (fail) | not recorded |
| DP16KD output register | 139.9 | 127.8 | not recorded |
| Three-cycle loop | 155.3 | 148.3 | 5,355 |
| Tower S-box, three stages, engine trims | 174.2 | 163.5 | 5,127 |

## Open points

- XPN is 127 LUT4 over the 5,000 LUT4 budget of the specification for one
  direction, counting RAM write slices. The whitening key RAM uses 8 of its 16
  words, and packing it as 64 bits by 16 would save 96 LUT4 at the cost of
  one cycle of latency. We have not done this.
- Hold time is not reported out of context and must be checked in the full
  design.
- The figures assume the `abc9.D` delay target. The full-design synthesis
  script does not set one, and in that flow the units may map closer to the
  figures without it.
