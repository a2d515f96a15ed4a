# Constant changes against the short suite

An earlier probe planted 16 faults in the tree of commit `0a20c2a`, and the
STD short suite missed five constant bumps (`runs/tb-top.md`, section
"Planted faults"). We looked up each of the five lines in today's RTL, found
what the bump changes, and then drew more constant bumps at random to measure
how often the suite catches one. Every row lives in `tests/probe.tsv` and is
planted and run by `scripts/faults.py`:

```
python3 scripts/faults.py draw --table tests/probe.tsv --scope rtl --operator bump_constant \
  --prefix P --count 8 --seed 1226 --check "python3 -m tests.top.run --suite short --variant STD --jobs 4"
python3 scripts/faults.py check --table tests/probe.tsv --keep
```

The check of a row is the STD short suite under Verilator 5.046 in a copy of
the tree with the fault planted. It counts as caught when any case fails. The
clean tree of `f988761` passed the same suite first (20 passed, 0 failed, 61 s),
and every row below was planted in that tree. No XPN run was made on any row.

## Draws

| Rows | Seed | Why |
|---|---|---|
| P001 to P005 | none | the five earlier survivors, anchored on today's lines |
| P006 to P013 | 1226 | eight new constant bumps |
| P014 to P018 | 1227 | one for each of P001 to P005, which are equivalent or unobservable |
| P019 to P023 | 1228 | one for each of P007, P008, P012, P016 and P018 |
| P024 | 1229 | one for P023 |

Rows P001 to P018 were committed in `6043fce` before the eight new draws ran.
The run of P001 started 11 s before that commit, on the same table. Rows P019
to P024 were drawn after the first runs had shown which rows were
equivalent, and they ran before being committed.

## The five earlier survivors

No short case can catch any of them, so no case was added.

- **P001** (`kd_rgmii_rx.v:35`) changes the initial value of the received
  byte. The MAC RX reads the byte only while `dv` is high, and `dv` starts low
  and is loaded on the same RXC edge that overwrites the byte. Equivalent.
- **P002** (`kd_pause_ctrl.v:271`) widens the select to `quanta[13:0]`, but
  `quanta_sent` is 13 bits wide, so bit 13 is dropped on assignment.
  Equivalent. The PAUSE controller is due to be rewritten, and whether this
  line survives the rewrite is unknown.
- **P003** (`kd_clk_monitor.v:22`) divides RXC by 4 instead of 8. The divided
  clock then has 16 ns levels, which the core clock (10.67 ns) still samples
  at least once each. Only the times from the last or first RXC edge to
  channel down and up move, by 24 ns at most. The phase of RXC/8 alone
  already spreads those times over 32 ns, the specification's figures
  (Monitors and slow paths) are given to 10 ns, and the testbench polls every
  3.5 us. Unobservable, although it departs from the crossing table, which
  says RXC is divided by 8.
- **P004** (`kd_mac_rx.v:105`) changes the reset value of the four-byte FCS
  delay. The delay is read only from the fifth byte after the SFD, when four
  bytes of the frame have replaced its contents. Equivalent.
- **P005** (`kd_rst_sync.v:18`) takes the reset from one stage earlier.
  Every reset is released one clock earlier, and the RX reset synchronizer is
  left with a single flop. At the pins this moves the end of a PLL-unlock
  reset by one clock and an RX port's release by one RXC cycle, which no
  figure of the specification resolves. The lost metastability margin is
  real, but a simulation cannot show it. Unobservable.

## Results

| Row | Line (today) | Original | Mutated | Outcome |
|---|---|---|---|---|
| P001 | `kd_rgmii_rx.v:35` | `data = 8'h00;` | `data = 8'h1;` | survived, equivalent |
| P002 | `kd_pause_ctrl.v:271` | `quanta_sent <= quanta[12:0];` | `quanta[13:0]` | survived, equivalent |
| P003 | `kd_clk_monitor.v:22` | `divider + 3'd1` | `divider + 3'd2` | survived, unobservable |
| P004 | `kd_mac_rx.v:105` | `delay <= 32'd0;` | `32'd1` | survived, equivalent |
| P005 | `kd_rst_sync.v:18` | `chain[STAGES-1]` | `chain[STAGES-2]` | survived, unobservable |
| P006 | `kd_aes_sbox_rom.v:70` | `.DOA12(out_a[12])` | `.DOA12(out_a[13])` | survived, synthesis only |
| P007 | `kd_splitter.v:204` | `rotate <= pick + 2'd1;` | `pick + 2'd2` | survived, unobservable |
| P008 | `kd_mac_rx.v:299` | `data_bytes <= 12'd0;` | `12'd1` | survived, equivalent |
| P009 | `kd_former_ingress.v:507` | `word_index == 3'd0` | `word_index == 3'd1` | caught by errors |
| P010 | `kd_sa_table.v:107` | `for (g = 0; ...` | `for (g = 1; ...` | caught by 15 cases |
| P011 | `kd_former_egress.v:333` | `len_a <= 7'd0;` | `7'd1` | caught by 13 cases |
| P012 | `kd_sa_ram.v:21` | `wdata[35:0]` | `wdata[36:0]` | survived, equivalent |
| P013 | `kd_sa_tx.v:361` | `current[cmd_ctx[2:1]]` | `current[cmd_ctx[3:1]]` | survived, differs only in synthesis |
| P014 | `kd_realign_channel.v:176` | `{residue, out_word[7:0]}` | `out_word[8:0]` | caught by 7 cases |
| P015 | `kd_sa_tx.v:349` | `frame_step <= 3'd0;` | `3'd1` | caught by 13 cases |
| P016 | `kd_handshake.v:39` | `kd_sync #(.W(1)) request_to_dst` | `.W(2)` | survived, equivalent |
| P017 | `kd_mac_tx.v:74` | `5'd10: pause_next = mac_addr[15:8];` | `5'd11` | caught by sa, clock, pause |
| P018 | `kd_mac_rx.v:118` | `word <= 16'd0;` | `16'd1` | survived, equivalent |
| P019 | `kd_clk_monitor.v:52` | `STABLE_CYCLES[SW-1:0]` | `STABLE_CYCLES[SW-2:0]` | caught by clock |
| P020 | `kd_aes_round.v:100` | `mixed[AT -: 8]` | `mixed[AT -: 9]` | caught by 19 cases |
| P021 | `kd_former_ingress.v:445` | `ctr <= 8'd2;` | `8'd3` | caught by 14 cases |
| P022 | `kd_aes_round.v:93` | `for (r = 0; ...` | `for (r = 1; ...` | caught by 19 cases |
| P023 | `kd_ghash_clmul.v:15` | `sum = {(WA+WB-1){1'b0}};` | `(WA+WB-2)` | survived, equivalent |
| P024 | `kd_sa_rx.v:107` | `sa_an[2*g+1:2*g]` | `sa_an[3*g+1:2*g]` | survived, differs only in synthesis |

Some first failures, as the checker printed them:

```
P009  read 95: ch1 InPktsLate low is 0x1, model 0x0
P011  W0 frame 0 (input frame 66, out at 340.016 us): 115 bytes, model 115; first difference at byte 99 (ICV)
P017  C0 frame 16 at 451.600 us: PAUSE source 02005e100c20, channel address 02005e102030
P019  channel up 16.08 us after its clock returned, before the clock can have been accepted
```

Of the eight rows drawn with seed 1226, the suite caught 3. Of all 19 drawn
rows it caught 10. Six of the 19 are equivalent or unobservable (P007, P008,
P012, P016, P018, P023), so the suite caught 10 of the 13 that can change
behaviour.

## Survivors among the new draws

- **P006** wires DOA12 of the S-box block RAM to `out_a[13]`, which leaves
  bit 4 of S(x) undriven and bit 5 with two drivers. Every AES result would
  be wrong in hardware. The line sits in the `SYNTHESIS` branch of
  `kd_aes_sbox_rom`, so neither the testbench nor lint compiles it. The Yosys
  `check` pass only warns (`multiple conflicting drivers for
  kd_aes_sbox_rom.\out_a [13]`), and the flow runs no check pass. A
  simulation of the synthesized netlist would catch it, and that is not in
  place.
- **P007** makes the SA request arbiter of the splitter start its next
  search two channels after the winner instead of one. The order of simultaneous requests
  changes. A channel could be passed over for long only if two others
  requested again right after each grant, but a former requests once per
  frame, at least 32 core cycles apart. Frame order within a channel is kept,
  and the extra wait of a few core cycles is far inside the latency limits.
  Unobservable.
- **P008** and **P018** change reset values in the MAC RX writer stage.
  `data_bytes` is cleared at every frame start before it is used, and `word`
  is written in the same cycle as the word event that enables the write.
  Equivalent.
- **P012**, **P016** and **P023** change only widths. The extra bit is
  dropped on assignment (P012), the second synchronizer bit carries a
  constant to an unconnected output bit (P016), and a zero is zero-extended
  (P023). Equivalent.
- **P013** selects bit 3 of the 3-bit `cmd_ctx`. Verilator reads it as zero,
  so the simulation is unchanged. Yosys sets it undefined, and a host
  changeover could then be skipped or a changeover event raised wrongly.
- **P024** gives each `an_bus` assignment a wider, overlapping range.
  Verilator lets the last assignment win, which restores the right bits of
  `sa_an`. Yosys reports conflicting drivers.

## Lint on the survivors

We ran the lint command of `make lint` (both variants) on every surviving
copy. It fails on P002, P012, P016 and P023 (WIDTHTRUNC or WIDTHEXPAND) and
on P013 and P024 (SELRANGE), so CI as a whole rejects those six. It passes on
P001, P003 to P008 and P018. The clean tree passes.

## Rows taken out

P015 left the table with 26026f2, whose egress SA engine has no frame step
register any more, so its line is gone. Its outcome above is that of the
earlier RTL.

## Not checked

- No XPN run was made on any row.
- Whether packing in CI rejects P006 or P024 was not run. Only the Yosys
  front end was run on the changed modules.
- The equivalence arguments come from reading the RTL. No formal
  equivalence check was run.
- Eight of the 24 rows are equivalent. Four change a reset or initial value
  that is overwritten before use (P001, P004, P008, P018), and four change a
  width that the assignment undoes (P002, P012, P016, P023). The operator
  spends much of its draw on such lines.
