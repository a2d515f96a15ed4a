# Out-of-context runs of the reset block and the channel state stage

The reset block now inverts `ready_next` inside each copy of `path_rst`, and
the WAN clock present flags pass a register stage (`kd_stage`, 4 bits) before
they become the channel state. Both units were synthesized alone on 29a7282
and placed and routed out of context on the LFE5U-85F, speed grade 7,
CABGA554, a third above their clocks: 125 MHz for `clk_core` and 166 MHz for
`clk_tx` (`syn/ooc/reset_clocks.py`).

```
yosys -s syn/ooc/reset.ys              # and stage.ys
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
  --json build/reset/ooc/reset.json --freq 125 --placer static --seed 1 \
  --pre-pack syn/ooc/reset_clocks.py --report build/reset/ooc/reset_s1.json
```

| Unit | TRELLIS_COMB | FF | clk_core, seeds 1 and 2 | clk_tx, seeds 1 and 2 |
|---|---|---|---|---|
| kd_reset | 32 | 48 | 310.1, 331.9 MHz | 1,109.9, 1,109.9 MHz |
| kd_stage, 4 bits | 1 | 4 | no interior path | |

```
Info: Max frequency for clock 'clk_core': 310.08 MHz (PASS at 125.00 MHz)
Info: No Fmax available; no interior timing paths found in design.
```

Each of the eleven path copies is one LUT4 and one flip-flop. `kd_stage`
has only paths from its inputs and to its outputs, so nextpnr gives it no
Fmax out of context, and its timing is that of the full-size runs (the
full-size run record). Only seeds 1 and 2 were run.
