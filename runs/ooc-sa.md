# Out-of-context runs of the SA table and statistics

Each unit was synthesized alone and placed and routed out of context on the
LFE5U-85F, speed grade 7, CABGA554, with a 125 MHz target. The SA table was
run in both variants. Four placer seeds were run on each final netlist, and
the figures below are nextpnr's.

```
yosys -p "read_verilog -I rtl rtl/kd_sa_table.v rtl/kd_sa_tx.v rtl/kd_sa_rx.v rtl/kd_sa_ram.v rtl/kd_stats.v;
          chparam -set VARIANT 1 kd_sa_table; synth_ecp5 -top kd_sa_table -json sa_xpn.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --json sa_xpn.json --freq 125 \
  --placer static --seed 1 --report sa_xpn_seed1.report.json
```

## Result

| Unit | TRELLIS_COMB | FF | LUT RAM | EBR | Fmax, seeds 1 to 4 |
|---|---|---|---|---|---|
| kd_sa_table STD | 2,703 | 2,778 | 15 | 4 | 139.4, 142.8, 139.4, 138.0 MHz |
| kd_sa_table XPN | 3,401 | 3,709 | 22 | 4 | 131.9, 131.5, 130.4, 134.8 MHz |
| kd_stats | 1,525 | 773 | 0 | 2 | 143.7, 139.4, 136.1, 147.5 MHz |

```
Info: Max frequency for clock 'clk': 130.40 MHz (PASS at 125.00 MHz)
Info: 	        TRELLIS_COMB:  3401/ 83640     4%
Info: 	              DP16KD:     4/   208     1%
```

Every seed meets 125 MHz. The EBR count of the three units together is 6,
as budgeted. Their logic is not within the budget of about 3,200 LUT4: it is
4,228 (STD) and 4,926 (XPN) TRELLIS_COMB. That miss is a known issue.

## Cause and fix

The first runs came out at 76 to 89 MHz and well above the LUT figure. Five
causes accounted for most of it.

- Yosys wrapped every SA-table EBR in read-during-write logic (90 LUT4 and 153
  FF each), because the RTL read the old word. The RAMs now carry
  `no_rw_check`. An engine read that meets a write of the same word at one
  edge takes the written word from a bypass register instead.
- The issue decision (register access, open request, verdict, install write,
  command) drove the EBR address combinationally. It is now registered in a
  stage I ahead of the read. Rxq and txq are taken into request registers
  first, the AN lookup runs in the next cycle, and parse reads take
  precedence over verdicts, so the verdict stall stays off the parse path.
  The model was rerun with this order.
- The EBR has a clock-to-out of 4.85 ns without its output register, so
  nothing but the bypass mux follows it.
- The 65-bit PN arithmetic ran in series. PN + 1 is now formed a stage early,
  the compare is PN ≥ next PN, "not below 1" is a 32-bit compare beside the
  subtraction, and XPN recovery compares the verdict's upper half with both
  candidates in C2.
- In the statistics block the scan address divided by 9 on the RAM address
  path, and the pending-count select ran through a 136-way mux in one cycle.
  The address is now a counter. The select runs a cycle ahead on the counts'
  D inputs, and the scan pauses for any read strobe.

Register writes are decoded into one-hot strobes one cycle and applied the
next. The refusal checks of a command are registered a cycle before it
applies.

| Step | SA STD | SA XPN | Statistics |
|---|---|---|---|
| first run | 3,308 COMB, 88.8 MHz | 3,947 COMB, 76.8 MHz | 1,536 COMB, 76.4 MHz |
| RAM wrappers removed, bus registered | 2,281 LUT4, 96.6 MHz | 2,717 LUT4, 101.1 MHz | 1,139 LUT4, 81.4 MHz |
| stage I, bypass, split arithmetic | 2,703 COMB, 131.3 MHz | 3,367 COMB, 127.8 MHz | 1,607 COMB, 148.8 MHz |
| final, seeds 1 to 4 | 2,703 COMB, 138.0 to 142.8 MHz | 3,401 COMB, 130.4 to 134.8 MHz | 1,525 COMB, 136.1 to 147.5 MHz |

The third row passed on the default seed only. On seeds 1 to 4, STD reached
120.6 to 127.2 MHz and XPN 123.9 to 130.6 MHz. The last changes (parse reads
ahead of verdicts, mismatch without a carry chain, decoded register writes)
moved every seed above 125 MHz.

## What the logic is spent on

In the XPN netlist the RX engine takes about 1,270 LUT4 and 150 CCU2C, the TX
engine about 810 LUT4 and 70 CCU2C, and the register block about 740 LUT4. In
the statistics block, the 136 pending counts and their select take roughly
two thirds. Meeting the budget would take a different structure rather than
local trimming, for example:

- one engine and one arithmetic path shared by both directions;
- MAC and replay window read back from the spare RAM words;
- free-running event counts compared with a last-seen copy in LUT RAM,
  instead of counts that the scan clears.

None of these was tried.

## Not checked

- Timing was checked out of context only. The paths into and out of the units
  will be timed in the full design.
- The unit testbench ran on the RTL only, not on the synthesized netlist.
