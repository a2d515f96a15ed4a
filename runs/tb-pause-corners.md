# Top-level runs of the PAUSE corners and of a tx reset at an ingress END

These runs drove `kd_top` at its pins with the testbench of `tb/top` and
the cases added after the release: `txreset_end` and the 14-frame
`rxreset` in the short suite, and `mix64_500`, `mix64_1518_nosci`, `wan64`
and `client_pause` in the long suite. We used Verilator 5.046 and Python
3.11. Two RTL trees were run, each with this testbench merged in but not
committed:

| Name | RTL |
|---|---|
| release | that of 7a97289, unchanged on main up to 895e3ef |
| known-wait law | main at 75ec311, the release RTL with the known-wait PAUSE law |

A third tree adds the realigner's fix for the tx reset at an END (cbd5ceb)
where a section says so.

## Hold buffer behind a client PAUSE

The model now keeps released frames in the hold buffer while a client holds
its client TX, as their words and the END, and counts a frame that starts
with 3,024 words or more as InPktsOverrun (specification, Lane and Ingress
classification). In `rxreset` C3 sends quanta 0xFFFF and W3 then sends 14
frames of 600 bytes, 301 words each. Ten frames make 3,010 words, so the
eleventh starts and the last three count as InPktsOverrun. The case passed
in both variants with exactly those three, and with the 8 frames that the
release ran before.

`client_pause` holds all four client TX ports the same way in the middle of
line-rate traffic, with 64-byte egress throughout and 16 held frames of 600
bytes per channel. Each channel dropped the five predicted frames and
nothing else, and no data frame left a held client TX. The framer went on
sending its own PAUSE frames while held, 14 per port in holds of 630 to
705 us on the release RTL and 14 or 15 in holds of 354 to 360 us with the
known-wait law, which the case requires.

```
PASS client_pause STD (verilator): 2247.2 us simulated in 28.5 s (78.9 us/s)
    PAUSE frames: C0 53 (11 to 86 quanta), C1 52 (11 to 86 quanta), C2 53 (11 to 86 quanta), C3 52 (11 to 86 quanta)
    C0 held for 666.9 us, 14 PAUSE frames sent meanwhile
    TX busy while every input is loaded: C0 28.8%, C1 28.7%, C2 28.8%, C3 28.8%, W0 64.8%, W1 61.6%, W2 65.4%, W3 65.5%
    frames dropped per channel: egress 0 0 0 0, ingress 5 5 5 5
```

On the release RTL the released words wait while the client holds its
TX, so the debt falls at the slow rate only and the egress runs at 60 to
69%. The known-wait law keeps it at 90%. The law assumes a client that
never pauses the client TX, so the case has no rate bar. A
first form of the case with 1,518-byte egress needed PAUSE frames on only
some ports during the hold, so it could not show that a held port sends
them.

The RTL starts a frame while the buffer holds at most 3,016 words
(`HOLD_ROOM_WORDS` of 1,080 in `kd_former_ingress.v`), where the
specification gave 3,024 (hold room 1,072). No case starts a frame between
the two, so the difference is not tested. The specification and the model
now take the RTL's figures (hold room 1,080, limit 3,016).

## 64-byte WAN ingress beside paused egress

`wan64` sends 64-byte WAN frames from a far end without SCI at line rate
into every channel for 20 ms, beside 64-byte egress, with the SCI on C0 and
C1 and without it on C2 and C3. Such frames leave no free client TX time, so
every PAUSE frame holds one ingress frame back. The checker takes every
ingress frame that did not leave as an overrun, requires the counters to
agree, allows at most one lost frame per PAUSE frame sent before it,
requires the first loss to come with the hold buffer near its limit, and
fails a channel that lost nothing, because it never reached the corner. A
first form of 12 ms reached it on the release RTL but lost no frame under
the known-wait law, which sends fewer PAUSE frames here.

```
PASS wan64 STD (verilator): 20835.5 us simulated in 297.6 s (70.0 us/s)
    W0 to C0: 194 ingress frames lost, 351 PAUSE frames up to the last loss, 193 of them after the first, which came at 9306.7 us with 3040 words waiting
    W2 to C2: 194 ingress frames lost, 350 PAUSE frames up to the last loss, 193 of them after the first, which came at 9268.3 us with 3040 words waiting
    TX busy while every input is loaded: C0 100.0%, C1 100.0%, C2 100.0%, C3 100.0%, W0 34.3%, W1 34.2%, W2 56.4%, W3 56.2%
```

On the release RTL every channel sent one PAUSE frame per 56.9 us, the
spacing `D`.
The first loss came after about 158 PAUSE frames, at 9.2 to 9.4 ms, with 160
or 161 frames of 19 words waiting. From then on each PAUSE frame cost one
ingress frame: each channel lost one to three frames more than it sent PAUSE
frames after its first loss. One is the loss of the PAUSE frame that filled
the buffer, and the rest is not traced. With the known-wait law the
channels sent one PAUSE frame per 90 us (SCI) and 100 us (no SCI), so the
first loss came at 14.3 and 16.0 ms, and again each later PAUSE frame cost
one frame, with one to three more.

```
PASS wan64 STD (verilator): 20835.9 us simulated in 306.2 s (68.0 us/s)
    W0 to C0: 68 ingress frames lost, 224 PAUSE frames up to the last loss, 67 of them after the first, which came at 14414.6 us with 3040 words waiting
    W2 to C2: 44 ingress frames lost, 200 PAUSE frames up to the last loss, 43 of them after the first, which came at 16041.4 us with 3040 words waiting
    TX busy while every input is loaded: C0 100.0%, C1 100.0%, C2 100.0%, C3 100.0%, W0 24.6%, W1 24.5%, W2 34.1%, W3 34.0%
```

The specification's text on this corner takes 32 words per held frame and
so expects the limit after about 94 PAUSE frames, but a 36-byte released
frame holds 19 words, and the limit takes about 160. No lost frame counted
as anything but InPktsOverrun, and no egress frame was lost. The bars are
the law simulation's rates less 3 points, 23.8% with our SCI and 33.3%
without. The release RTL passes them by 10 and 23 points. The known-wait
law passes them by 0.7 points in STD and misses the first by 0.1 point on
W1 in XPN (23.7%), where the law simulation gives 26.8%.

## tx reset at an ingress END

`txreset_end` forces the tx reset 40 times, 3 ns apart, across the END of
one 136-byte frame on W0, and sends the same WAN frame again after each
reset. The testbench logs every END that the lane offers to a client TX FIFO
while `tx_ok` is low.

| RTL | Variant | Attempts that hit | Result |
|---|---|---|---|
| release | STD | 4 of 40, END offered 1 or 2 core cycles after `tx_ok` fell | fail: each hit counts InPktsOK with no TxFrames or TxFlushed, and the same frame sent again counts as InPktsLate, so the cut frame advanced the replay state |
| release | XPN | 8 of 40 | fail, the same way |
| known-wait law | STD | 4 of 40 | fail, the same way |
| known-wait law | XPN | 3 of 40 | fail, the same way |
| release and the fix | STD | 4 of 40 | pass |
| release and the fix | XPN | 8 of 40 | pass |
| known-wait law and the fix | STD | 4 of 40 | pass |
| known-wait law and the fix | XPN | 3 of 40 | pass |

The whole short suite, `python3 -m tests.top.run --suite short --variant
both`, gave 50 passed and 2 failed on the release RTL (`txreset_end` in
both variants), and 52 passed and 0 failed with the fix, on either RTL.

The first failing read on the release RTL was that of the eighth attempt,
the first hit:

```
read 202: ch0 released 16 ingress frames, C0 sent 15 and flushed 0
input frame 192 was cut at its END by the tx reset and never reached the hold buffer, but the same frame sent again (input frame 199) was not released, so the cut frame advanced the replay state
```

## Long cases

`python3 -m tests.top.run --suite long --case wan64 --case mix64_500 --case
mix64_1518_nosci --case client_pause` for each variant and RTL. The bars are
the committed ones: 97% where the specification's rate limit of the mix is
line rate, and for `wan64` the law simulation's rate less 3 points. WAN and
client TX busy are the range over the four ports while every input of the
channel is loaded. Latency is the worst egress frame of the size named,
first byte after the SFD in to the same byte out.

| Case | RTL | Variant | WAN TX busy | Bar | Client TX busy | Ingress lost (predicted) | PAUSE frames (quanta) | Latency | Result |
|---|---|---|---|---|---|---|---|---|---|
| mix64_500 | release | STD | 96.5 to 96.7% | 97% | 97.3% | 0 (0) | 108 (11 to 14) | 64-byte egress 7.87 us | fail (rate) |
| mix64_500 | release | XPN | 96.2 to 97.0% | 97% | 97.3% | 0 (0) | 107 (11 to 15) | 64-byte egress 8.13 us | fail (rate, W0 to W2) |
| mix64_500 | known-wait law | STD | 98.9 to 99.1% | 97% | 95.9% | 0 (0) | 56 (21 to 23) | 64-byte egress 13.61 us | pass |
| mix64_500 | known-wait law | XPN | 98.5 to 99.0% | 97% | 95.9% | 0 (0) | 56 (21 to 23) | 64-byte egress 13.42 us | pass |
| mix64_1518_nosci | release | STD | 79.0 to 80.3% | 97% | 99.9 to 100.0% | 0 (0) | 58 (15 to 65) | 64-byte egress 11.21 us, 1,518-byte ingress 14.37 us | fail (rate) |
| mix64_1518_nosci | release | XPN | 79.2 to 85.0% | 97% | 99.9 to 100.0% | 0 (0) | 57 (15 to 62) | 64-byte egress 12.78 us, 1,518-byte ingress 14.50 us | fail (rate) |
| mix64_1518_nosci | known-wait law | STD | 95.0 to 98.6% | 97% | 99.7 to 99.9% | 0 (0) | 41 (22 to 28) | 64-byte egress 13.35 us, 1,518-byte ingress 14.24 us | fail (rate, W3) |
| mix64_1518_nosci | known-wait law | XPN | 96.0 to 98.5% | 97% | 99.8 to 99.9% | 0 (0) | 43 (22 to 23) | 64-byte egress 13.60 us, 1,518-byte ingress 14.48 us | fail (rate, W0) |
| wan64 | release | STD | 34.2 to 34.3% with SCI, 56.2 to 56.4% without | 23.8%, 33.3% | 100.0% | 194 to 196 per channel, first at 9.2 to 9.4 ms | 1,402 (11 to 86) | 64-byte egress 9.34 us | pass |
| wan64 | release | XPN | 34.3 to 34.4% with SCI, 56.0 to 56.5% without | 23.8%, 33.3% | 100.0% | 194 to 196 per channel, first at 9.4 ms | 1,404 (11 to 87) | 64-byte egress 9.51 us | pass |
| wan64 | known-wait law | STD | 24.5 to 24.6% with SCI, 34.0 to 34.1% without | 23.8%, 33.3% | 100.0% | 68 and 70 with SCI, 44 and 46 without | 852 (21 to 145) | 64-byte egress 13.34 us | pass |
| wan64 | known-wait law | XPN | 23.7 to 23.8% with SCI, 33.4 to 33.5% without | 23.8%, 33.3% | 100.0% | 70 and 71 with SCI, 46 and 48 without | 857 (22 to 145) | 64-byte egress 13.36 us | fail (rate, W1 23.7%) |
| client_pause | release | STD | 61.6 to 65.5% | none | 28.7 to 28.8% | 5 per channel (5) | 210 (11 to 86), 14 per port while held | 64-byte egress 9.26 us | pass |
| client_pause | release | XPN | 60.3 to 68.6% | none | 28.6 to 28.8% | 5 per channel (5) | 205 (11 to 86), 14 per port while held | 64-byte egress 9.35 us | pass |
| client_pause | known-wait law | STD | 90.2 to 90.7% | none | 39.7% | 5 per channel (5) | 136 (21 to 24), 14 per port while held | 64-byte egress 13.07 us | pass |
| client_pause | known-wait law | XPN | 90.1 to 90.3% | none | 39.8% | 5 per channel (5) | 140 (21 to 24), 15 per port while held | 64-byte egress 13.15 us | pass |

Every PAUSE frame had quanta within the specification's bounds of its RTL
(Qmin 11 or 14 for the release, 21 or 22 for the known-wait law, Qmax 146),
and every egress frame stayed below the latency bound (15.92 or 15.99 us
for the release, 15.88 or 15.96 us for the known-wait law). No case lost an
egress frame, and no ingress frame was lost beyond the predicted overruns.
The law simulation of the known-wait law gives 95.8% for 64-byte egress
without SCI beside 1,518-byte ingress, so the law itself falls short of the
97% bar there, and the RTL is within 1 point of it on its worst port. It
gives 26.8% and 36.3% for the two `wan64` mixes (30 ms), against 23.7 to
24.6% and 33.4 to 34.1% at the pins in 20 ms.

The whole long suite on the release tree, run with an earlier form of these
cases, gave the release figures for the twelve older cases (`pausemix` and
`mix64_1518` fail on their rate bars as listed).

Main then moved to 9b1cb47, which adds the realigner's fix, the region
repair step and the new RGMII receive and SPI input cells to the known-wait
law. With this testbench merged in, the short suite gave 52 passed and 0
failed (`txreset_end` hit 4 and 3 times), and the long suite 9 passed and 7
failed in STD and 8 passed and 8 failed in XPN. Every failure is a WAN rate
bar: `mix64_1518`, `mix64_2000`, `mix64_2000_nosci`, `pausemix`,
`pausemix_nosci`, `burst1518` and `mix64_1518_nosci` in both variants, and
`wan64` in XPN. The four new cases gave exactly the figures of the
known-wait law rows above.

## Not checked

- The `rxreset` W3 PHY reset still finds no complete frame in the W3 RX
  FIFO, because the lane takes every frame to the hold buffer or drops it as
  an overrun at its start. RxFlushed is therefore compared at the pins only
  at zero.
- The hold buffer prediction counts released frames only. A frame that
  fails its verdict behind a held one stays in the buffer, and no case has
  one.
- `wan64` checks the number of losses only against the PAUSE frames sent
  before the last of them, which is far looser than one per PAUSE frame
  once the buffer is full. The one to three losses per channel beyond one
  per PAUSE frame after the first loss are not traced.
- The hold limit of 3,016 words (3,024 in the specification and the model
  of these runs) is not tested at its edge, because no case starts a frame
  between the two figures.
- The latency bound is checked on 64-byte egress frames in these cases,
  and `wan64` applies the bound with SCI to its channels without SCI too,
  which is looser there by 0.08 us.

## Lone ingress beside egress without SCI

The law simulation once let a 64-byte egress frame reach 16.45 us beside
lone 1,518-byte ingress frames from a peer with SCI and egress without SCI,
and no case at the pins ran that mix (README, Known issues). The long case `lone1518_nosci` and
its twin `lone1518_nosci_react` run it on every channel, with our SCI off
and the peer's on. They take the spacing of the law simulation's lone mix
(`64/SCI/SCI/1518@5000/100` in `scripts/budget.py`): each round starts from
idle with 100 us of 64-byte egress at line rate, and 1,518-byte frames
begin one per 5,000 byte times (40 us) from a phase of their own. Sixteen
rounds and four channels give 64 phases, so the first frames end at every
point of the first request.

The 16 us bound applies to these frames. A frame begins to arrive about
1,800 byte times after the one before has left the client TX, so only
PAUSE frames can be ahead of it, far below the 2,000 byte times of work with
which the specification's Latency section still gives 16 us. The egress
frames are held to the bound for any egress frame without SCI (15.88 us),
nothing may be lost, and the case fails without a refresh of the guard,
which marks a lone frame released behind a PAUSE frame past its allowance.
The mix has no rate limit in the specification, so no WAN rate bar applies.

Runs on 7729dcd (RTL of 09463fe, seed 41), `python3 -m tests.top.run --suite
long --variant STD --case lone1518_nosci --case lone1518_nosci_react --jobs
2` and the same for XPN, Verilator 5.046:

| Case, variant | Egress, largest (bound 15.88 us) | 1,518-byte ingress, largest (bound 16 us) | PAUSE frames, quanta | Refreshes of the guard | Frames with a request before their release | Lost | Result |
|---|---|---|---|---|---|---|---|
| `lone1518_nosci` STD | 13.45 us | 14.38 us | 141, 22 to 30 | 12 | 70 of 192, 11 behind a refresh | 0 | pass |
| `lone1518_nosci` XPN | 13.57 us | 14.51 us | 144, 22 to 30 | 13 | 69 of 192, 13 behind a refresh | 0 | pass |
| `lone1518_nosci_react` STD | 14.54 us | 14.36 us | 169, 22 to 31 | 6 | 76 of 192, 6 behind a refresh | 0 | pass |
| `lone1518_nosci_react` XPN | 14.54 us | 14.47 us | 174, 22 to 32 | 6 | 71 of 192, 6 behind a refresh | 0 | pass |

```
PASS lone1518_nosci XPN (verilator): 3317.4 us simulated in 82.1 s (40.4 us/s)
    ingress latency of 1518-byte frames: 192 frames, max 14.51 us, mean 13.91 us
    1518-byte ingress frames: 192, 69 with a request before their release (-154 to 1526 WAN bytes left), 0 held to the sample, 13 behind a refresh of the guard
    refreshes of the guard: C0 3 (0 with more frames held, at most 0), C1 4 (0 with more frames held, at most 0), C2 4 (0 with more frames held, at most 0), C3 2 (0 with more frames held, at most 0)
```

A first form of the case ran the lone frames at the same spacing through
800 us of egress without rounds. The requests of the budgeted client came
every 40 us, in step with the ingress, and three of its four runs had no
refresh of the guard, so they failed as checking nothing. The rounds from
idle give each frame its phase, as the law simulation does.

The testbench has no client that sizes its frame to the pause, the client
of the 16.45 us figure, so that corner is neither reproduced nor excluded
at the pins. The runs take 80 to 93 s each on the shared machine.

## Releases during a refresh of the guard

The known issue of a second release during a guard hold was never run at
the pins. The PAUSE law record (Second release during a guard refresh)
gives the reasoning: a frame can be released behind the one that the guard
holds only while an earlier request is still pending, which needs a long
frame in progress and a long frame held. The short case `guard_release`
and its twin `guard_release_react` build that state. Each of six rounds
starts from idle with 70 us of 64-byte egress without SCI, and a peer
without SCI sends a 2,000-byte frame, three 64-byte frames, a 1,400-byte
frame, three 64-byte frames, 500, 300, 64 and 64 bytes, and after a gap of
2,000 byte times a 1,518-byte frame. The burst starts 3.80 to 4.72 us after
the egress, a step of 40 ns per channel and round, the band in which the
first request comes at the second or third 64-byte frame. Three earlier
forms with 64 to 500-byte frames behind the long one, one through 600 us
and two from idle, had up to 19 refreshes of the guard per run and none
with a frame released behind the held one, so they failed as checking
nothing. Only a long frame can be held (PAUSE law record).

A probe in the testbench logs every refresh that the guard forces with the
frames published while it held the first (`guardrefresh` lines), and the
case fails unless one refresh had at least one. The checks are the bound
for any egress frame (15.88 us), 16 us for every 1,518-byte ingress frame
and no drop. The 1,518-byte frame of each round follows a gap that lets
the client TX work off the burst, so far less than 2,000 byte times of
work are ahead of it. The 2,000 and 1,400-byte frames and the frames
behind them are not bounded, since the work ahead of them exceeds 2,000
byte times (18.59 us at most). For each refresh with frames held behind,
the frames that begin before its client RX sample are measured against
64 Q - 85 and reported.

Runs on 7729dcd (RTL of 09463fe, seed 42), `python3 -m tests.top.run --suite
short --variant STD --case guard_release --case guard_release_react --jobs
2` and the same for XPN:

| Case, variant | Egress, largest (bound 15.88 us) | 1,518-byte ingress, largest (bound 16 us) | Refreshes with frames held behind, of 24 rounds and channels | Worst frame end before the sample | Lost | Wall time | Result |
|---|---|---|---|---|---|---|---|
| `guard_release` STD | 12.69 us | 13.62 us | 20, up to 2 frames behind | 107 byte times inside 64 Q - 85 (28 quanta) | 0 | 42 s | pass |
| `guard_release` XPN | 12.97 us | 13.76 us | 19, up to 2 frames behind | 107 byte times inside (28 quanta) | 0 | 43 s | pass |
| `guard_release_react` STD | 13.65 us | 14.27 us | 19, up to 2 frames behind | 107 byte times inside (28 quanta) | 0 | 39 s | pass |
| `guard_release_react` XPN | 13.79 us | 13.74 us | 20, up to 2 frames behind | 107 byte times inside (28 quanta) | 0 | 45 s | pass |

```
PASS guard_release STD (verilator): 1410.9 us simulated in 38.8 s (36.4 us/s)
    PAUSE frames: C0 11 (22 to 30 quanta), C1 10 (22 to 30 quanta), C2 12 (22 to 30 quanta), C3 11 (22 to 29 quanta)
    refreshes of the guard: C0 5 (5 with more frames held, at most 2), C1 4 (4 with more frames held, at most 2), C2 6 (6 with more frames held, at most 2), C3 5 (5 with more frames held, at most 2)
    frames ahead of the next refresh at a refresh with frames held behind: the last ends 107 byte times inside 64 Q - 85 at worst (C2 PAUSE frame 3 of 28 quanta, 1600 byte times after it), 0 of 20 past it
```

The band falls a little earlier for XPN, whose longer lane shifts the
releases: STD reached the state in 1, 3, 4, 4, 4 and 4 channels of its six
rounds and XPN in 4, 4, 4, 3, 4 and 0. The wall times are those of four
runs side by side on the shared machine, under the 60 s that a short case
may take, so the pair runs in CI. In the whole short suite on the same
commit, `python3 -m tests.top.run --suite short --variant both --jobs 4`,
they took 14 to 20 s each, and the suite gave 76 passed and 0 failed in
7.0 minutes.

## Bad inputs of the new checks

The results of the runs above were checked again with one setting changed
each time (a scratch script that loads the case's scenario, edits its notes
or results and runs the checker, not committed). Every change failed with
the message of its check, on both variants:

| Case | Change | Message |
|---|---|---|
| `lone1518_nosci` | bound for any egress frame 13.0 us | egress latency of a 64-byte frame reaches 13.45 us (STD) / 13.57 us (XPN), above 13.0 us for any egress frame |
| `lone1518_nosci` | ingress bound 14.0 us | ingress latency of 1518-byte frames reaches 14.38 us / 14.51 us, above 14.0 us |
| `lone1518_nosci` | `guardrefresh` lines removed | no refresh of the guard, so the case checks nothing of that state |
| `lone1518_nosci` | a frame held behind required | no refresh of the guard with 1 or more frames published behind the held one, so the case checks nothing of that state |
| `guard_release` | bound for any egress frame 12.0 us | egress latency of a 64-byte frame reaches 12.69 us / 12.97 us, above 12.0 us for any egress frame |
| `guard_release` | ingress bound 13.6 us | ingress latency of 1518-byte frames reaches 13.62 us / 13.76 us, above 13.6 us |
| `guard_release` | `guardrefresh` lines removed | no refresh of the guard with 1 or more frames published behind the held one, so the case checks nothing of that state |
| `guard_release` | three frames held behind required | no refresh of the guard with 3 or more frames published behind the held one, so the case checks nothing of that state |

`tests/test_top.py` has three unit tests of the note: a refresh with
frames held behind, one whose frame ends past 64 Q - 85 (reported, not a
failure), and one without frames held behind, which fails as checking
nothing.

## Not run

- A client that begins a long frame in its reaction to the refresh, so
  that the refresh's pause is lost too. Only then would a held frame that
  ends past 64 Q + r matter, and it needs 1,518-byte egress frames placed
  in that reaction.
- A peer with SCI beside the burst of `guard_release`. With our SCI on,
  two scratch runs of STD at offsets of 0 to 7.3 us reached no refresh of
  the guard (PAUSE law record).
- The rest of the long suite on this testbench. Its cases parse the
  probe's lines and check them only where a case asks.
- The four-state run passed with the probe (`--suite smoke --sim icarus
  --variant STD`, 1 passed); the netlist run leaves the probe out.
