# Long suite with one bar per mix and a budgeted-client twin per PAUSE mix

We ran the long suite of the top-level testbench on both variants with
`python3 -m tests.top.run --suite long --variant both --jobs 3` at a907a1e,
with Verilator 5.046 and Python 3.11.7. The RTL is that of 806ec12, which is
the RTL of release 1.1 (4e8bff1). Of the 64 runs 37 passed and 27 failed,
and every failure is a WAN-rate bar that the present PAUSE law misses.

## Bars of the twins

The `_react` cases repeat a case with clients that react as the
specification budgets (3.004 us). Two of them took their bars from the
specification's table of stops at a release, column "Rate at top / mean
stop" of the budgeted client, less 3 points: 75.5% for `mix64_2000_react`
(78.5% at the mean stop) and 75.9% for `mix64_2000_nosci_react` (78.9%).
The mean stop is an estimate of what the law reaches, not a limit of the
mix. The same mixes with a client that stops at once had 97% and 96.8%
from the table of limits.

A bar now comes from one place. `RATE_LIMITS` in `tests/top/cases.py` names
the mix of each case as the specification's table of limits (PAUSE, Long
ingress beside short egress) does, with its rate limit, and `wan_bar()`
turns the limit into the bar: 97% at line rate, the limit less 3 points
below it. A twin is its namesake's scenario with the client added, and
`line_rate()` looks the bar up under the namesake's name, so the two cannot
drift apart. The checker compares each case's mix and limit with the table
in the specification on every run.

| Case | Bar before | Bar now | Rate limit of the mix |
|---|---|---|---|
| `mix64_2000_react` | 75.5 | 97.0 | 100.0% (64 / SCI / SCI / 2,000) |
| `mix64_2000_nosci_react` | 75.9 | 96.8 | 99.8% (64 / no SCI / no SCI / 2,000) |
| the four other twins | 97.0 | 97.0 | 100.0% |

## PAUSE mixes and their twins

A PAUSE mix is a long case that loads egress and ingress at line rate
through clients that honour PAUSE and never pause the client TX. The twins
are made from the list of cases with a rate limit and `wan64`, and every
PAUSE mix but two now has one:

| PAUSE mix | Twin | State |
|---|---|---|
| `mix64_1518`, `mix64_2000`, `mix64_2000_nosci`, `pausemix`, `pausemix_nosci`, `burst1518` | `<mix>_react` | existed |
| `mix64_1518_nosci`, `mix64_500`, `pausemix_stag` | `<mix>_react` | new |
| `rate64`, `rate64_nosci`, `rate64_stag`, `mix64_300`, `wan64` | `<mix>_react` | new |
| `rate1518`, `rate2000` | none | tried and dropped |

The twins of `rate1518` and `rate2000` ran once, on STD at 0469407, and
failed only on the client check of the testbench:

```
C0: no client frame began within the reaction of 3.004 us after any of 1 PAUSE frames
```

Their clients send frames of 12 to 16 us and get one to four PAUSE frames in
600 us, so no frame began within any reaction and the twins could not
exercise the client they exist for. `client_pause` has no twin, because its
client pauses the client TX, and `ingress_pair` has no egress.

The twins keep the seeds of their namesakes, and the scenarios of all cases
that existed before are the same command for command as on main (compared
with a script outside the project), so only the notes of the checks differ.

## Bars at the pins

| Bar | Before | Now |
|---|---|---|
| WAN TX at least 97%, or the limit less 3 points | enforced, but the twins of 64 / 2,000 had bars from the mean stop, and a case missing from the table ran without a bar | bar derived from the limit, a case with egress and no limit fails when its scenario is made, mix and limit compared with the specification |
| no drop with every WAN frame of 65 bytes or more | only through the comparison with the model, which also compares InPktsOverrun; frames lost were reported, not checked | explicit at the pins: no frame lost in either direction and InPktsOverrun zero in every counter read, wherever every WAN frame has 65 bytes or more and no client holds its TX |
| 1,518-byte frames within 16 us both ways | bounded per case; `rate1518` held its egress to 16 us | `rate1518` egress held to the specification's 15.96 us; a PAUSE mix with 1,518-byte frames and no bound fails when its scenario is made; every case with 64-byte egress bounds those frames too |
| quanta within Qmin and Qmax | enforced on every PAUSE frame | also compared with the specification's table of bounds at the pins on every run |

The ingress miss behind a 2,000-byte frame stays in `ingress_pair`, which
reports it (17.27 us STD, 17.43 us XPN) and has no bound.

Each check that was added or changed was run once on a bad input, by
re-checking stored results of this run (`rate64` STD unless named) with a
script outside the project:

| Bad input | Failure reported |
|---|---|
| one W0 frame removed from the results | `ch0: 1 egress frames lost with every WAN frame of 65 bytes or more` |
| one C1 data frame removed | `ch1: 1 ingress frames lost with every WAN frame of 65 bytes or more` |
| InPktsOverrun of channel 2 read as 1 | `read 3161: ch2 InPktsOverrun is 1 with every WAN frame of 65 bytes or more` |
| channel counter reads removed | `no channel counters read, so InPktsOverrun is not checked` |
| rate limit of the mix typed as 99.0 | `rate limit 99.0% of mix 64 / SCI / SCI / 64, the specification gives 100.0%` |
| a mix that the table does not have | `rate limit 100.0% of mix 64 / SCI / SCI / 65, the specification gives none` |
| the checker's Qmin with SCI set to 20 | `checker bound Qmin, egress with SCI is 20, the specification gives 21` |
| a copy of the specification without the table of bounds | `table pause_pins not found` |
| 64-byte egress bound planted at 10 us | `egress latency of 64-byte frames reaches 12.98 us, above 10.0 us` |
| `rate1518` egress bound planted at 8 us | `egress latency of 1518-byte frames reaches 8.77 us, above 8.0 us` |
| a line-rate case with egress and no rate limit | `KeyError('mix64_600')` when the scenario is made |
| `pausemix` without its latency bound | `ValueError('pausemix: egress frames of 1,518 bytes without a latency bound')` |

The twin bars of 64 / 2,000 fail on the real run below. With the limit of
`mix64_2000` planted at 90% both `mix64_2000` and its twin got a bar of 87%.

## Results

WAN TX busy is the range over the four WAN ports while every input is
loaded, in percent. Egress latency is the largest of any frame. Frames lost
are summed over the four channels. The bars of `wan64` are for the channels
with and without SCI.

| Case | WAN TX busy, STD | WAN TX busy, XPN | Bar | Largest egress latency, STD / XPN (us) | Frames lost egress + ingress, STD / XPN | Quanta, STD / XPN | Result, STD / XPN |
|---|---|---|---|---|---|---|---|
| `rate64` | 99.9 to 100.0 | 99.8 to 100.0 | 97.0 | 12.98 / 13.17 | 0 + 0 / 0 + 0 | 21 to 22 / 21 to 22 | pass / pass |
| `rate1518` | 100.0 | 99.9 to 100.0 | 97.0 | 8.77 / 8.73 | 0 + 0 / 0 + 0 | 21 to 21 / 21 to 22 | pass / pass |
| `rate2000` | 100.0 | 100.0 | 97.0 | 7.27 / 7.25 | 0 + 0 / 0 + 0 | 21 to 22 / 21 to 22 | pass / pass |
| `pausemix` | 79.9 to 89.8 | 81.1 to 85.4 | 97.0 | 13.16 / 13.23 | 0 + 0 / 0 + 0 | 21 to 76 / 21 to 79 | fail / fail |
| `ingress_pair` | - | - | none | - / - | 0 + 0 / 0 + 0 | - / - | pass / pass |
| `pausemix_nosci` | 84.5 to 94.7 | 89.8 to 91.8 | 97.0 | 13.56 / 13.72 | 0 + 0 / 0 + 0 | 22 to 108 / 22 to 80 | fail / fail |
| `mix64_300` | 99.7 to 99.9 | 99.1 to 99.5 | 97.0 | 13.56 / 13.50 | 0 + 0 / 0 + 0 | 21 to 23 / 21 to 23 | pass / pass |
| `mix64_1518` | 90.2 to 90.5 | 89.9 to 91.3 | 97.0 | 12.96 / 13.16 | 0 + 0 / 0 + 0 | 21 to 29 / 21 to 29 | fail / fail |
| `mix64_2000` | 73.9 to 76.9 | 70.8 to 76.4 | 97.0 | 12.95 / 13.19 | 0 + 0 / 0 + 0 | 21 to 74 / 21 to 79 | fail / fail |
| `rate64_nosci` | 99.9 to 100.0 | 99.8 to 99.9 | 97.0 | 13.44 / 13.56 | 0 + 0 / 0 + 0 | 22 to 23 / 22 to 23 | pass / pass |
| `mix64_2000_nosci` | 91.8 to 92.0 | 91.7 to 92.0 | 96.8 | 13.44 / 13.57 | 0 + 0 / 0 + 0 | 22 to 29 / 22 to 29 | fail / fail |
| `burst1518` | 93.3 to 93.4 | 93.1 to 93.4 | 97.0 | 13.17 / 13.29 | 0 + 0 / 0 + 0 | 21 to 31 / 21 to 31 | fail / fail |
| `rate64_stag` | 99.9 to 100.0 | 99.8 to 100.0 | 97.0 | 13.08 / 13.14 | 0 + 0 / 0 + 0 | 21 to 23 / 21 to 22 | pass / pass |
| `pausemix_stag` | 78.7 to 89.8 | 84.3 to 86.3 | 97.0 | 13.56 / 13.16 | 0 + 0 / 0 + 0 | 21 to 91 / 21 to 78 | fail / fail |
| `mix64_500` | 98.9 to 99.1 | 98.5 to 99.0 | 97.0 | 13.61 / 13.42 | 0 + 0 / 0 + 0 | 21 to 23 / 21 to 23 | pass / pass |
| `mix64_1518_nosci` | 95.0 to 98.6 | 96.0 to 98.5 | 97.0 | 13.35 / 13.60 | 0 + 0 / 0 + 0 | 22 to 28 / 22 to 23 | fail / fail |
| `wan64` | 24.5 to 34.1 | 23.7 to 33.5 | 23.8 / 33.3 | 13.34 / 13.36 | 0 + 228 / 0 + 235 | 21 to 145 / 22 to 145 | pass / fail |
| `client_pause` | 42.4 to 42.5 | 42.1 to 42.4 | none | 13.10 / 13.23 | 0 + 20 / 0 + 20 | 21 to 145 / 21 to 145 | pass / pass |
| `rate64_react` | 100.0 | 100.0 | 97.0 | 14.17 / 14.43 | 0 + 0 / 0 + 0 | 21 to 22 / 21 to 23 | pass / pass |
| `mix64_300_react` | 100.0 | 100.0 | 97.0 | 14.57 / 14.50 | 0 + 0 / 0 + 0 | 21 to 23 / 21 to 23 | pass / pass |
| `mix64_500_react` | 100.0 | 100.0 | 97.0 | 14.78 / 14.54 | 0 + 0 / 0 + 0 | 21 to 23 / 21 to 24 | pass / pass |
| `mix64_1518_react` | 99.1 to 99.5 | 98.7 to 99.3 | 97.0 | 14.01 / 14.18 | 0 + 0 / 0 + 0 | 21 to 29 / 21 to 29 | pass / pass |
| `mix64_2000_react` | 83.0 to 90.1 | 85.4 to 88.2 | 97.0 | 14.64 / 14.24 | 0 + 0 / 0 + 0 | 21 to 74 / 21 to 79 | fail / fail |
| `rate64_nosci_react` | 100.0 | 100.0 | 97.0 | 14.24 / 14.41 | 0 + 0 / 0 + 0 | 22 to 23 / 22 to 23 | pass / pass |
| `mix64_1518_nosci_react` | 99.9 to 100.0 | 99.8 to 99.9 | 97.0 | 14.34 / 14.36 | 0 + 0 / 0 + 0 | 22 to 28 / 22 to 29 | pass / pass |
| `mix64_2000_nosci_react` | 99.1 to 99.5 | 98.5 to 98.9 | 96.8 | 14.14 / 14.31 | 0 + 0 / 0 + 0 | 22 to 29 / 22 to 29 | pass / pass |
| `pausemix_react` | 79.9 to 86.3 | 81.4 to 88.9 | 97.0 | 14.19 / 14.26 | 0 + 0 / 0 + 0 | 21 to 91 / 21 to 91 | fail / fail |
| `pausemix_nosci_react` | 95.1 to 97.3 | 90.1 to 95.3 | 97.0 | 14.43 / 14.28 | 0 + 0 / 0 + 0 | 22 to 96 / 22 to 90 | fail / fail |
| `burst1518_react` | 85.2 to 91.2 | 85.8 to 94.5 | 97.0 | 14.33 / 14.06 | 0 + 0 / 0 + 0 | 21 to 64 / 21 to 116 | fail / fail |
| `rate64_stag_react` | 100.0 | 100.0 | 97.0 | 14.28 / 14.26 | 0 + 0 / 0 + 0 | 21 to 22 / 21 to 22 | pass / pass |
| `pausemix_stag_react` | 85.5 to 91.4 | 85.0 to 86.2 | 97.0 | 14.17 / 14.28 | 0 + 0 / 0 + 0 | 21 to 87 / 21 to 88 | fail / fail |
| `wan64_react` | 29.4 to 38.1 | 28.7 to 37.4 | 23.8 / 33.3 | 14.16 / 14.16 | 0 + 222 / 0 + 231 | 21 to 145 / 21 to 145 | pass / pass |

The 1,518-byte frames stayed within their bounds in every case. Egress
frames after 64-byte bursts saw at most 12.87 us (STD) and 12.95 us (XPN)
with a client that stops at once, 13.90 and 13.68 us with the budgeted
client, and 8.77 us in `rate1518`. Ingress frames saw at most 14.45 us (STD)
and 14.80 us (XPN), both in `mix64_1518_nosci_react`. The quanta stayed
within 21 or 22 and 145, and no frame was lost where every WAN frame has 65
bytes or more. Every case that the README's long-suite table of release 1.1
lists gave the same figures here.

## Failures

Every failure is a WAN-rate bar, an expected failure of the present law:

- with a client that stops at once, as in release 1.1: `pausemix`,
  `pausemix_nosci`, `pausemix_stag`, `mix64_1518`, `mix64_1518_nosci`,
  `mix64_2000`, `mix64_2000_nosci` and `burst1518` in both variants, and
  `wan64` XPN on W1 (23.7% against 23.8%);
- with the budgeted client: `mix64_2000_react` (83.0 to 90.1% STD, 85.4 to
  88.2% XPN), which passed its old bar of 75.5%, the new
  `pausemix_stag_react` (85.0 to 91.4%), and `pausemix_react`,
  `pausemix_nosci_react` and `burst1518_react` as before.

With the budgeted client the new twins of `mix64_1518_nosci` and `mix64_500`
reach 99.8 to 100%, where their namesakes give 95.0 to 98.6% and 98.5 to
99.1%. The twin of `pausemix_stag` gains less, like the other burst mixes.
`mix64_2000_nosci_react` passes at 98.5 to 99.5%, so the lower bar of the
specification's limit (96.8%) decides nothing there.

## Other runs and what was not run

| Run | Result |
|---|---|
| `python3 -m pytest -q -m "not top" tests/test_top.py` at a907a1e | 100 passed |
| `python3 -m tests.top.run --suite short --variant both --jobs 3` at a907a1e | 56 passed, 0 failed |
| first long run at 0469407 | STD as above, with the twins of `rate1518` and `rate2000`; stopped after STD |

`make ci` was not run as a whole, nor the netlist, coverage or four-state
runs, because the change touches only the testbench's Python. The emulated
checks of `tests/test_top.py` still fed the checker the old way and did not
cover the new checks, which were seen to fail only by the re-checks above.
The bad-input tests below have since replaced those re-checks.

## Bad-input tests

Every check that the long suite applies now fails on a bad input in
`tests/test_top.py`, which `make test-model` runs. The inputs are made in
the test, mostly from one emulated line-rate run (`long_run()`): 40 us of
300-byte frames both ways at full WAN rate, a bar of 97%, the mix and
limit of `rate64`, two PAUSE frames on C0 at Qmin and Qmax, latency bounds
of 15.96 us egress and 16 us ingress for 300-byte frames, the bound for any
egress frame, and the counters read at the end. That run passes every
check (`test_long_input_accepted`, whose summary must show the busy shares,
the no-drop line, both PAUSE frames and both latencies), and each damage of
`LONG_DAMAGES` breaks one thing and must produce the failure named.
Damages in the wire format or the counters also upset the comparison with
the model, so a test asks for its own check's failure among the others,
not for it alone.

The checks with their own input have a good case beside the bad ones in
the same test: the client PAUSE of one quantum, the hold buffer at 3,002
words, a PAUSE frame in every hold, the checker's bounds and the rate
limits as they are, a case with its rate limit or latency bound, and the
unchanged framer.

In the table, `bad[...]` stands for `test_long_check_fails_on_bad_input[...]`.

| Check | Bad input | Failure expected | Test |
|---|---|---|---|
| simulation started | no `start` line | `simulation did not start` | `bad[no start]` |
| simulation reached the end | no `end` line | `simulation did not reach the end of the scenario` | `bad[no end]` |
| every results line parsed | a line `tx 4 zz` | `results line ... unparsed` | `bad[unparsed line]` |
| simulator reports and exit | `error simulator exit wall-clock limit` appended | `simulation reports: error simulator exit wall-clock limit` | `bad[simulator exit]` |
| every input frame sent | first W0 `rx` line removed | `frame ... on W0 was never sent` | `bad[input not sent]` |
| every barrier reached | last `barrier` line removed | `barrier ... not reached` | `bad[barrier not reached]` |
| SPI status of writes | status byte 07 on the first write | `SPI status byte 07` | `bad[SPI write status]` |
| core ready | `ready` line not ok | `core not ready after 4 polls` | `bad[core not ready]` |
| WAN frames equal the model's | one bit of a W1 frame flipped | `first difference at byte 40` | `bad[WAN byte]` |
| client frames equal the model's | one bit of a C2 frame flipped | `first difference at byte 40` | `bad[client byte]` |
| frame sent good where the model sends it good | W2 frame with a bad FCS | `leaves with flags 1, model sends it good` | `bad[frame flags]` |
| frame count per port | last C3 data frame removed | `frames out where the model sends` | `bad[frame lost]` |
| register words equal the model's | ch1 OutPktsEncrypted one higher | `ch1 OutPktsEncrypted low is` | `bad[counter word]` |
| every read present | last read removed | `missing from the results` | `bad[read missing]` |
| SPI status of reads | status byte 07 on the first read | `SPI status byte 07` | `bad[SPI read status]` |
| polls end in time | first poll timed out | `STATUS still 00003fff after` | `bad[poll timed out]` |
| every poll present | first poll removed | `missing from the results` | `bad[poll missing]` |
| pins equal the model's | irq sampled high | `phy_reset_n 11111111 irq 1` | `bad[pins]` |
| every pin sample present | pin sample removed | `pin sample ... missing` | `bad[pins missing]` |
| egress frame opens with the installed key | key book holds zero keys | `ICV does not verify with the installed key` | `test_egress_decrypted[wrong key]` |
| egress frame opens to the client frame | model and framer encrypt a frame with one bit flipped | `decrypts to a frame other than the client sent` | `test_egress_decrypted[other plaintext]` |
| egress frame has a SecTAG to open | model and framer send WAN frames without a SecTAG | `no SecTAG` | `test_egress_decrypted[no SecTAG]` |
| ingress frame equals the far end's plaintext | plaintext recorded for a W1 input changed | `released plaintext differs from the frame that the far end encrypted` | `bad[far-end plaintext]` |
| preamble | W0 frame flagged, 6 bytes of preamble | `preamble is 6 bytes of 0x55` | `bad[preamble]` |
| inter-frame gap | C1 frame flagged, gap of 11 | `inter-frame gap of 11 bytes, below 12` | `bad[gap]` |
| no unknown value on TXD or TX_CTL | W3 frame flagged | `unknown value on TXD or TX_CTL` | `bad[unknown value]` |
| frame fits the capture buffer | C0 frame flagged | `longer than the capture buffer` | `bad[too long]` |
| TX_ER only with a bad FCS | C3 frame with TX_ER and a good FCS | `TX_ER with a good FCS` | `bad[TX_ER with good FCS]` |
| 60-byte minimum | C1 frame cut to 59 bytes | `below the 60-byte minimum` | `bad[short frame]` |
| SecTAG on every WAN frame | EtherType 0x0800 in place of 0x88E5 on W0 | `WAN frame without a SecTAG` | `bad[no SecTAG]` |
| PAUSE honoured on every TX | client PAUSE of 100 quanta ahead of C0's frames (1 quantum passes) | `after a PAUSE of 100 quanta (frame ...) ended` | `test_client_pause_honoured` |
| egress frames classified as the port counts them | C0 RxFrames one higher | `ch0 classifies` | `bad[egress classified]` |
| released ingress frames sent or flushed | C1 TxFrames one higher | `ch1 released` | `bad[ingress released]` |
| encrypted frames reach the WAN MAC TX | W2 TxFrames one higher | `W2 sent` | `bad[egress reached]` |
| MDIO transactions | an MDIO read no command asked for | `MDIO bus 0: transactions` | `bad[MDIO]` |
| egress latency of the bounded size | bound 0.5 us | `egress latency of 300-byte frames reaches` | `bad[egress latency]` |
| ingress latency of the bounded size | bound 0.5 us | `ingress latency of 300-byte frames reaches` | `bad[ingress latency]` |
| a frame of the bounded size exists | bounded size 301 bytes | `no 301-byte egress frame to measure latency on` | `bad[no frame of the size]` |
| largest egress latency of any frame | bound 0.5 us | `above 0.5 us for any egress frame` | `bad[any egress frame]` |
| an egress frame exists for that bound | model comparison off, so no frame is matched | `no egress frame to measure latency on` | `bad[no egress frame]` |
| PAUSE destination | DA zero | `PAUSE to 000000000000` | `bad[PAUSE address]` |
| PAUSE opcode | opcode 0002 | `MAC control opcode 0002, not PAUSE` | `bad[PAUSE opcode]` |
| PAUSE length and padding | last padding byte 01 | `PAUSE frame of 60 bytes or non-zero padding` | `bad[PAUSE padding]` |
| PAUSE sent good | PAUSE frame with a bad FCS | `PAUSE frame with flags 1` | `bad[PAUSE FCS]` |
| PAUSE source is the channel address | SA zero | `PAUSE source 000000000000` | `bad[PAUSE source]` |
| quanta at least Qmin | 21 quanta with SCI | `PAUSE of 21 quanta, outside [22, 145]` | `bad[quanta below Qmin]`, `test_pause_quanta_out_of_range` |
| quanta at most Qmax | 146 quanta | `PAUSE of 146 quanta, outside [22, 145]` | `bad[quanta above Qmax]`, `test_pause_quanta_out_of_range` |
| checker's bounds equal the specification's | each of Qmin without and with SCI, Qmax and the two 1,518-byte latencies typed one lower | `checker bound ... is ..., the specification gives ...` | `test_checker_bound_differs_from_specification` (5 cases) |
| table of bounds present | a copy of the specification without it | `table pause_pins not found` | `test_checker_bounds_need_their_table` |
| PAUSE frames while the client holds its TX | no PAUSE frame in any hold of `client_pause`, or none in C3's (one in every hold passes) | `no PAUSE frame left while its client held it` | `test_pause_while_held`, `test_pause_sent_while_held[3]` |
| no client frame inside its pause | emulated clients send through the pause | `inside the pause` | `test_client_reaction_checked` |
| a client frame begins in the reaction | the only PAUSE frame after the client's last frame | `no client frame began within the reaction of 3.004 us after any of 1 PAUSE frames` | `test_client_starts_no_frame_in_its_reaction` |
| at most one ingress frame lost per PAUSE frame | no PAUSE frame before the loss | `1 ingress frames lost against 0 PAUSE frames` | `test_overrun_bound_at_the_limit`, `test_overrun_bound` |
| first loss only at the hold buffer limit | the 11th frame lost, 190 words waiting | `first ingress frame lost with 190 words waiting` | `test_overrun_bound_at_the_limit`, `test_overrun_bound` |
| the case reaches the limit | no frame lost | `no ingress frame lost, so the hold buffer never reached its limit` | `test_overrun_bound_at_the_limit`, `test_overrun_bound` |
| no egress frame lost | last W0 frame removed | `ch0: 1 egress frames lost with every WAN frame of 65 bytes or more` | `bad[egress frame dropped]` |
| no ingress frame lost | last C1 data frame removed | `ch1: 1 ingress frames lost with every WAN frame of 65 bytes or more` | `bad[ingress frame dropped]` |
| InPktsOverrun zero | ch2 InPktsOverrun read as 1 | `ch2 InPktsOverrun is 1 with every WAN frame of 65 bytes or more` | `bad[overrun counted]` |
| channel counters read | the four channel counter reads removed | `no channel counters read, so InPktsOverrun is not checked` | `bad[counters not read]` |
| rate limit of the mix equals the specification's | limit typed as 99.0 | `rate limit 99.0% of mix 64 / SCI / SCI / 64, the specification gives 100.0%` | `bad[rate limit]` |
| mix is in the specification's table | mix 64 / SCI / SCI / 65 | `the specification gives none` | `bad[mix]` |
| table of limits present | a copy of the specification without it | `table pause_limits not found` | `test_rate_limits_need_their_table` |
| WAN TX busy at least the bar | bar of 100.5% at 100% busy, and 80% busy against 85% | `below the bar of 100.5%` | `bad[WAN rate]`, `test_wan_rate_under_the_bar` |
| bar per channel (`wan64`) | bar of 100.5% on W3 only | `W3: WAN TX busy 100.0%, below the bar of 100.5%` | `bad[WAN rate of one channel]` |
| a loaded window to measure on | every W1 frame removed | `W1: no loaded window of 20 us to measure the WAN rate on` | `bad[no loaded window]` |
| a case with egress has a rate limit | case `mix64_600` | `KeyError('mix64_600')` | `test_line_rate_case_needs_a_rate_limit` |
| a PAUSE mix with 1,518-byte frames bounds them | `pausemix` without a latency bound | `pausemix: egress frames of 1,518 bytes without a latency bound` | `test_long_frames_need_a_latency_bound` |

`test_rate_limits_match_specification` also holds every entry of
`RATE_LIMITS` to the specification's table and its bar to the rule of
`wan_bar()`.

The checker has checks that no long case applies, because no long case sets
their notes or has the events behind them: case-file expectations, the
clock-loss times, core ready after a soft reset, a PAUSE frame required per
port, the egress start bound, a tx reset at an END, the end of a reset,
SA commands placed by the design, the cap on readings per segment, and the
comparisons across a reset or a tx reset. They are not in the table, and
this change adds no test for them.

The 77 new tests add about 6 s to `make test-model`, which gave 293 passed,
0 failed (216 before).
