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

# Faults in the host frame path and the egress SA engine

The CI fault table had one row (F010) in the host frame path and none in the
egress SA engine as rewritten in `26026f2`. We drew nine new faults from the
RTL lines that changed since `fcd2c91`, with every RTL operator, six from the
host frame path and three from the SA engine:

```
python3 scripts/faults.py draw --scope rtl --since fcd2c91 --count 6 --seed 1230 \
  --only rtl/kd_host_frames.v rtl/kd_host_rx.v rtl/kd_host_tap.v rtl/kd_host_tx.v rtl/kd_port.v \
  rtl/kd_mac_tx.v rtl/kd_pause_ctrl.v rtl/kd_top.v rtl/kd_host.v
python3 scripts/faults.py draw --scope rtl --since fcd2c91 --count 3 --seed 1231 \
  --only rtl/kd_sa_tx.v rtl/kd_splitter.v
python3 scripts/faults.py check --keep F011 F012 F013 F014 F015 F016 F017 F018 F019
```

The draw wrote F011 to F019 into `tests/faults.tsv` with the check that
`scripts/faults.py` picks for each file. `kd_mac_tx.v` has no line changed
since `fcd2c91`, so it could not be drawn. F015 and F016 lie on lines of
`kd_host.v` that were rewritten for IRQ bits 19:16, but both faults act on
bits 15:0. The draw picked no line of `kd_pause_ctrl.v`, `kd_top.v` or
`kd_splitter.v`, so no row needs a top-level check.

## Results

| Row | Line | Original | Mutated | Check | Outcome |
|---|---|---|---|---|---|
| F011 | `kd_host_frames.v:144` | `first_stag <= 4'd0;` | `4'd1` | unit-hostpath | survived, unobservable |
| F012 | `kd_port.v:313` | `if (CLIENT)` | `if (!(CLIENT))` | unit-port, then unit-hostpath | missed by unit-port, caught by unit-hostpath |
| F013 | `kd_host_tx.v:49` | `kd_sync #(.W(2)) core_to_tx` | `.W(3)` | unit-hostpath | survived, equivalent |
| F014 | `kd_host_tap.v:66` | `in_data == {...EAPOL}` | `!=` | unit-hostpath | caught |
| F015 | `kd_host.v:311` | `irq_status <= 20'd0;` | `20'd1` | unit-host | missed, caught after the test addition |
| F016 | `kd_host.v:347` | `own_wr && bus_addr[3:0] == 4'h3` | `\|\|` | unit-host | caught |
| F017 | `kd_sa_tx.v:242` | `a_ctx <= reg_addr[2:0];` | `reg_addr[3:0]` | unit-sa | survived, equivalent |
| F018 | `kd_sa_tx.v:174` | `if (install_write)` | `if (!(install_write))` | unit-sa | missed, caught after the test addition |
| F019 | `kd_sa_tx.v:202` | `for (i = 0; ...` | `for (i = 1; ...` | unit-sa | missed, caught after the test addition |

Some first failures, as the testbenches printed them:

```
F012  FAIL 14-byte frame sent (1) at 230540000
F014  FAIL timeout, 0 host frames and 0 FIFO frames seen
F015  FAIL IRQ_STATUS clear after reset: got 0000000000000001, expected 0000000000000000
F018  FAIL TX install and PN assignment: IV kept while another salt is staged
F019  FAIL install refused while frames in flight: slot 0 refused while its frame is in the lane
```

Of the nine rows, the unit checks caught three as drawn (F014, F016, and
F012 once it was given the host frame testbench). Three more (F015, F018 and
F019) are caught after the test additions below. F012 was drawn with `unit-port`, which the draw
picks for `kd_port.v`. The port testbench leaves `ev_tx_host` unconnected, so we
moved the row to the host frame testbench, which contains the WAN port and
reads HostTxFrames. F013 and F017 stay in the table as listed equivalent
rows, like F006. F011 is not in the table.

## Test additions

- The host register testbench reads IRQ_STATUS after the first reset and
  expects zero. Before, the first read of IRQ_STATUS followed an event, so a
  set reset value of bit 0 showed as a set event bit. It went from 42 to 43
  checks.
- The SA testbench now also refuses an install into slot 0 while a frame of
  slot 0 is in the lane, after a changeover to slot 1, and changes back. The
  existing case tried this only on slot 1. With F019, `inflight[0]` is never
  reset and stays unknown in Icarus, so the refusal is never taken. In
  silicon the count would instead keep whatever a core reset found in it.
  The step runs inside the case "install refused while frames in flight",
  so the case count stays at 56 in both variants.
- The SA testbench stages a different salt before the second frame of the
  case "TX install and PN assignment" and checks that the frame's IV still
  uses the installed salt. Every SA of the testbench is installed with the
  same salt, so F018 could not show before. With F018 the salt table is
  written in every cycle but the install, at the context of the last
  install, so staging the next SA's salt overwrites the installed one. The
  check fails in the XPN run. In the STD run the IV holds no salt and the
  check passes either way.

Both testbenches pass on the clean tree with the additions.

## Survivors

- **F011** sets channel 0's flag "bytes 12 and 13 are an S-tag" at a core
  reset. The flag is written with word 3 of the TX buffer. Only a commit
  that follows a core reset before word 3 has been written, on channel 0
  with S-tags allowed and a length of 14 to 17 bytes, can see it. That
  commit gets result 3 instead of 2, and both are refusals. The
  specification defines the result from the frame's bytes, and the bytes
  of a buffer not written since the reset are undefined. Unobservable in
  specified use. A test that commits an unwritten buffer after a reset and
  expects result 2 would catch it, but it would check behaviour that the
  specification leaves open.
- **F013** widens the two-bit synchronizer of the host TX reader to three
  bits. The input is padded with a zero bit and the output drops its top
  bit, so `core_rst_tx` and `admit_tx` are unchanged. Equivalent.
- **F017** selects `reg_addr[3:0]` for the 3-bit `a_ctx`, so bit 3 is
  dropped on assignment. Equivalent.

## Check time

We timed `python3 scripts/faults.py check --jobs 4` on this machine, which
ran other jobs at the same time.

| Table | Rows planted | Listed as equivalent | Time |
|---|---|---|---|
| before (F001 to F010) | 9 | 1 | 41 s |
| after (F001 to F019) | 15 | 3 | 3 min 36 s |

Every planted row was caught in the run after, and the three listed rows
were not planted. F012 and F014 end on the host frame testbench's timeout
of 20 ms of simulated time, which took 2 min 22 s for F012 alone. They run
side by side, so the table's time is bound by them. The CI run grows by
about 3 minutes.

## Not checked

- Lint (the commands of `make lint`, both variants) fails on the copies of
  F013 (WIDTHEXPAND) and F017 (WIDTHTRUNC), so CI as a whole rejects both,
  and passes on F011. The clean tree passes.
- The equivalence arguments come from reading the RTL. No formal
  equivalence check was run.

# F011 back, lint as a check, and a second host frame draw

F011 was left out of `tests/faults.tsv` when its draw was committed, although
it builds and its line is still in `kd_host_frames.v`. Under the table's rules
it stays listed, like F006, and another row is drawn for it. Rows F011 to F019
were also drawn and run before they were committed, and the table and the
outcomes went in together in `42a86cc`. The rows below were committed before
any of them ran.

## Changes to the table and the script

- F011 is back with the outcome `unobservable:` and its reason. The script
  lists such a row beside the equivalent ones and does not plant it.
- F013 and F017 name `lint` as their check, the target that runs
  `verilator --lint-only` on both variants. They remain equivalent in
  simulation, but CI rejects them, so they now count as caught.
- Every distinct check of the table first runs on a clean copy of the tree.
  A row counts as caught only where that run passed, so a check whose tool,
  target or file is missing shows as NOT CHECKED and fails the table instead
  of catching every fault on it.
- A planted RTL copy must elaborate under Icarus with `kd_top` as the top
  in both variants before its check runs (under 1 s each). A copy that does
  not shows as DOES NOT BUILD and fails the table, so a broken build is not
  taken for a caught fault, and the row is due to leave the table.
- A row finds its line by the anchor text with spacing ignored. A line that
  is gone or has fewer copies than the row needs is an error that gives the
  number found.
- The lines of `kd_port.v` that name a host frame signal map to
  `unit-hostpath`, because the port testbench leaves `ev_tx_host` open.
  `kd_skid.v`, which only `kd_top` uses and `unit-port` never compiles, maps
  to `tb-short-std`. F012 keeps the check it names.
- The client port ties `tx_frame_host`, `host_flushed` and `ev_tx_host` to
  zero. `kd_top` leaves the last two open, and only the WAN branch reads
  `tx_frame_host`, so a fault on a tie-off is equivalent. We inverted each
  tie-off in a scratch table, not committed, and `unit-port` missed all three
  as expected. The draw leaves these lines out, and the script still maps
  them to `unit-port`.
- `faults.py reach` puts a syntax error (`@@kd_fault_reach@@`) on each row's
  line and expects the row's check to fail, which shows that the check
  compiles the line. An undefined macro was tried first, but Icarus only
  warns about it.
- `draw --lines FILE:REGEX` draws only the matching lines of a file.
- `tests/test_faults.py` (in `make test-model`) checks that every row finds
  its line, that its operator applies, that every check is a make target and
  that a listed row gives a reason.

## Draws

We took "as many as before" to mean the six rows that the previous draw added
to CI, so we drew nine rows again, the size of that draw, and then one row for
F011 and one for each new equivalent row. `kd_host_tap.v` was left out,
because its lines are being rewritten at the same time, and F010 and F014
already sit there. Of `kd_port.v` we took the lines that name a host frame
signal, except the client port's tie-offs, and of `kd_host.v` the lines of
the interrupt registers, which carry the host frame bits 19:16.

```
python3 scripts/faults.py draw --scope rtl --count 9 --seed 1232 \
  --only rtl/kd_host_frames.v rtl/kd_host_rx.v rtl/kd_host_tx.v rtl/kd_port.v rtl/kd_host.v \
  --lines 'rtl/kd_port.v:^(?!\s*assign\b).*host' 'rtl/kd_host.v:irq_'
python3 scripts/faults.py draw --scope rtl --count 2 --seed 1233 \
  --only rtl/kd_host_frames.v rtl/kd_host_rx.v rtl/kd_host_tx.v rtl/kd_port.v rtl/kd_host.v \
  --lines 'rtl/kd_port.v:^(?!\s*assign\b).*host' 'rtl/kd_host.v:irq_'
```

| Rows | Seed | Why | Committed |
|---|---|---|---|
| F020 to F028 | 1232 | nine new rows | `0b66025` |
| F029, F030 | 1233 | one for F011, one for F023 | `d5b24cc` |

All eleven rows landed in `kd_host_frames.v`, `kd_host_rx.v` and
`kd_host_tx.v`, and the draw gave each of them `unit-hostpath`.

## Results

The RTL is that of `09463fe` throughout. The rows ran on the tree of
`d5b24cc`.

| Row | Line | Original | Mutated | Check | Outcome |
|---|---|---|---|---|---|
| F011 | `kd_host_frames.v:144` | `first_stag <= 4'd0;` | `4'd1` | listed | unobservable |
| F013 | `kd_host_tx.v:49` | `kd_sync #(.W(2)) core_to_tx` | `.W(3)` | lint | caught (WIDTHEXPAND) |
| F017 | `kd_sa_tx.v:242` | `a_ctx <= reg_addr[2:0];` | `reg_addr[3:0]` | lint | caught (WIDTHTRUNC) |
| F020 | `kd_host_frames.v:227` | `tx_wait[n][15:4] != 12'd0` | `==` | unit-hostpath | caught |
| F021 | `kd_host_tx.v:210` | `if (flight_2 && land[1])` | `if (!(...))` | unit-hostpath | caught |
| F022 | `kd_host_tx.v:165` | `left <= words_tx + 9'd1;` | `9'd2` | unit-hostpath | caught |
| F023 | `kd_host_frames.v:117` | `flushed_in <= rst ? 4'd0 : ...` | `4'd1` | listed | equivalent |
| F024 | `kd_host_frames.v:114` | `too_long_in <= rst ? 4'd0 : ...` | `4'd1` | unit-hostpath | missed, caught after the test addition |
| F025 | `kd_host_rx.v:47` | `kd_frame_fifo_ram #(.AW(10), ...)` | `.AW(11)` | lint | missed by unit-hostpath, caught by lint |
| F026 | `kd_host_frames.v:155` | `tx_ch == i[1:0]` | `!=` | unit-hostpath | caught |
| F027 | `kd_host_tx.v:76` | `mac_frame && mac_host` | `\|\|` | unit-hostpath | caught |
| F028 | `kd_host_frames.v:284` | `tx_busy[c] && flushed_in[c]` | `\|\|` | unit-hostpath | caught |
| F029 | `kd_host_frames.v:232` | `reg_ch == n[1:0]` | `!=` | unit-hostpath | caught |
| F030 | `kd_host_frames.v:252` | `offset == 4'h3` | `4'h4` | unit-hostpath | caught |

Of the eleven new rows, CI catches ten, eight as drawn and F024 and F025
after the changes below. F023 is equivalent. With F013 and F017, the host
frame path and the SA engine gain twelve caught rows against the six of
before. Some first failures, as the testbench and Verilator printed them:

```
F020  FAIL host frame goes at the next boundary once none is ahead at 374275000
F024  FAIL reset: all 28 counters zero at 6768000
F028  FAIL HostTxFlushed at 652071000
F030  FAIL release clears waiting at 27662000
F025  %Warning-WIDTHEXPAND: rtl/kd_host_rx.v:48:38: Input port connection 'wr_addr' expects 11 bits
      on the pin connection, but pin connection's VARREF 'store_addr' generates 10 bits.
```

## Survivors and test additions

- **F023** gives `flushed_in` a set bit in reset. Both readers of
  `flushed_in` also need `tx_busy`, which the reset clears. In the first
  cycle after the reset `flushed_in` still holds the reset value, but no
  commit can have set `tx_busy` yet, because the entry register takes no
  write while `rst` is high. Equivalent.
- **F024** gives `too_long_in` a set bit in reset, which marks channel 0's
  HostRxTooLong due in the first cycle after the reset, so it reads 1. The
  host frame testbench read only channel 2's counters and one counter of
  channel 1 after a reset. It now reads all 28 counters, each answered in
  2 cycles and zero, after the first reset and after the core reset.
- **F025** doubles the host RX buffer. The address is zero-extended, so the
  simulation is unchanged, and lint rejects the width. The row names `lint`.
- With the extra reads in place, the check of HostTxRefused failed on the
  unchanged RTL, because it read the counter about 30 cycles after the last refusal and a
  counter may lag its event by 64 cycles (Unit interfaces, Host frames). The
  testbench now waits 64 cycles before that read. The testbench went from
  5,563 to 6,013 checks, and it passes on the clean tree.

## The checks on bad input

Each new check was run once where it must fail:

```
R004 NOT CHECKED, unit-hostpaht fails on the clean tree
R003 ERROR R003: rtl/kd_host_frames.v has 0 lines with the anchor text, the row needs line 1 of them: first_stag <= 9'd0;
R001 line NOT compiled by unit-aes, log .../kd-fault-R001-.../fault.log
```

R001 to R004 came from a scratch table that was not committed. R001 is the
`DOA12` line of P006, in the `SYNTHESIS` branch of `kd_aes_sbox_rom`, and
R002 (`first_stag`, unit-hostpath) was reported as compiled by the same run.
Lint passed on the clean tree in every table run (`clean tree passed by
lint`) and failed on F013, F017 and F025. `tests/test_faults.py` failed on a
copy of the table with F010's anchor and check misspelt (2 failed, 29
passed). One of its tests plants a syntax error and expects the build gate
to report the copy as not built, and the clean tree passed the gate in the
table run (`clean tree passed by the build`). `faults.py reach` found every
Verilog line compiled by its check, over F001 to F019 (15 passed, 0 failed)
and over F020 to F030 (10 passed, 0 failed). F004 and F005 are not Verilog
and were not marked.

## Check time

`make faults` on this machine, which ran other jobs at the same time.

| Table | Rows planted | Listed | Time | Load average |
|---|---|---|---|---|
| before (F001 to F019 without F011, `09463fe`) | 15 | 3 | 40 s | 3 to 9 |
| after (F001 to F030, `d5b24cc`) | 27 | 3 | 3 min 49 s | 10 to 18 |
| after, with the build gate (`5fbe146`) | 27 | 3 | 3 min 36 s | 18 to 23 |
| after, with the build gate (`76ae5f9`) | 27 | 3 | 2 min 27 s | 18 to 20 |

The twelve new planted rows add little, because they run on `unit-hostpath`
(9 s on the clean tree) and `lint` (18 s). The growth comes from the
clean-tree runs, and mainly from `unit-lane`, which took 141 s alone and
about 2 to 3.5 min under this load. CI
runs four targets side by side, so the planted-fault target adds about
3 minutes to one of them. The whole CI was not timed.

## Not checked

- The equivalence of F023 and the unobservability of F011 come from reading
  the RTL. No formal equivalence check was run.
- The build gate uses Icarus only. A copy that Icarus elaborates but Yosys
  or Verilator refuses with an error still counts as caught by its check.
- `faults.py reach` shows that a check compiles a line, not that it builds
  the branch of a generate block or a parameter value that uses it.
- No XPN-only check was added. `unit-hostpath` builds the host frame path
  once, which has no variant.
