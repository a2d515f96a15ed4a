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
checks of `tests/test_top.py` still feed the checker the old way and do not
cover the new checks, which were seen to fail only by the re-checks above.
