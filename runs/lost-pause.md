# Lost pause at the pins

The specification (PAUSE, Checks at the pins) lists one corner in which the
egress bound fails with a client that keeps its reaction budget: the client
begins a 1,518-byte frame at the end of its reaction to a short pause, the
frame runs past the end of that pause, so the client never pauses, and the
next PAUSE frame waits behind a 2,000-byte ingress frame. Until now only the
long case `burst1518_react` had met it, once, on XPN at release 1.2
(16.21 us), and not again at release 1.3. The short case `lost_pause` makes
it on purpose.

## Case

Every channel carries our SCI and 2,000-byte ingress at line rate from a
peer with SCI. Each client sends 44 frames of 64 bytes, one of 1,518 bytes
and 60 more of 64 bytes, and reacts as budgeted (3.004 us, return 480 ns).
The first request of each channel comes from idle, and its PAUSE frame waits
for most of an ingress frame while the 64-byte frames grow the backlog, so
its pause is 22 quanta and ends with the backlog near `T`. The 1,518-byte
frame comes up in the reaction to that PAUSE frame.

The client of the testbench sent its queue in order, so a long frame began
in a reaction only where the queue happened to put it. `client_reaction`
now takes a fourth figure, the length from which a frame is begun late. Such
a frame, when it comes up in a reaction, lets the shorter frames behind it go
first while the reaction leaves room for them, and then starts within two
byte times of the end of the reaction (testbench README, Client reaction to
PAUSE). The default of 0 leaves every other case as it was. The checker
feeds the model the frames of that client in the order in which they began
at the pins, so the PNs still match.

The case checks the specification's bound for any egress frame (15.96 us
with SCI) on every egress frame and names the worst one, the same bound on
the 1,518-byte frames, no drop, and every client frame start against its
reaction. A client with the late option must begin at least one long frame
at the end of a reaction, or the case fails as not exercised. Every pause
that a frame begun in the reaction outlasted is reported with its PAUSE
frame and times.

The ingress of channel `n` starts 14.0, 14.5, 15.0 and 15.5 us after the
egress. That offset sets where the second PAUSE frame falls among the
ingress frames. Scratch copies of the case with other offsets (same seed,
STD, not committed) gave the largest egress latency of the channel as
follows:

| Ingress offset | Largest egress latency |
|---|---|
| 11.0 us | 15.16 us |
| 12.0 us | 15.35 us |
| 13.0 us | 15.63 us |
| 13.5 us | 15.93 us |
| 14.0 us | 16.12 to 16.19 us |
| 14.5 us | 16.38 us |
| 15.0 us | 16.40 to 16.44 us |
| 15.5 us | 16.63 to 16.67 us |
| 16.0 us | 16.91 us |
| 16.5 to 18.0 us | 13.40 to 13.47 us |

From 16.5 us on the first pause is still lost, but the client TX carries no
ingress frame yet when the refresh is requested, so its PAUSE frame leaves at
once (371.77 us on C0, during the long frame), the client pauses after the
long frame, and the latency stays below 13.5 us. The span that fails thus
begins between 13.5 and 14.0 us and ends between 16.0 and 16.5 us, and the
committed offsets lie inside it.

Before this we ran line-rate burst mixes with the late client (7 to 40
frames of 64 bytes per 1,518-byte frame, 250 to 800 us of traffic). They
lost one to eight pauses per channel, of 22 to 30 quanta, but the backlog at
those PAUSE frames was lower, and the largest egress latency stayed at 13.7
to 15.8 us, except once at 16.27 us, where the long frame had begun as the
PAUSE frame ended. A lost pause reaches the bound only when its pause ends
with the backlog near `T`.

## Run on main

`python3 -m tests.top.run --suite short --variant STD --case lost_pause` and
the same for XPN, on 1519302 with this testbench, Verilator 5.046. The case
gave the same figures again on main at 3c645bf, whose RTL adds the copies
of the data path reset:

```
FAIL lost_pause STD (verilator): 877.9 us simulated in 12.3 s (71.5 us/s)
    egress latency: 420 frames, max 16.67 us (64 byte frame), mean 7.57 us
    PAUSE frames: C0 3 (22 to 33 quanta), C1 3 (22 to 34 quanta), C2 3 (22 to 34 quanta), C3 3 (22 to 35 quanta)
    C3 pause lost: PAUSE frame 0 of 22 quanta (11.26 us) ended at 366.688 us, a 1518-byte client frame began 2.999 us later and ran until 381.888 us, past the end of the pause at 378.432 us
    frames dropped per channel: egress 0 0 0 0, ingress 0 0 0 0
    egress latency of a 64-byte frame reaches 16.67 us, above 15.96 us for any egress frame: input frame 445 of C3 at 390.120 us, W3 frame 60, 8 frames above the bound
FAIL lost_pause XPN (verilator): 983.0 us simulated in 10.6 s (92.6 us/s)
    egress latency: 420 frames, max 16.80 us (64 byte frame), mean 7.68 us
    C3 pause lost: PAUSE frame 0 of 22 quanta (11.26 us) ended at 471.640 us, a 1518-byte client frame began 2.995 us later and ran until 486.837 us, past the end of the pause at 483.384 us
    egress latency of a 64-byte frame reaches 16.80 us, above 15.96 us for any egress frame: input frame 437 of C3 at 495.068 us, W3 frame 60, 13 frames above the bound
```

Every channel lost its first pause of 22 quanta in both variants, and every
channel went above the bound:

| Channel | Largest egress latency, STD | XPN | Frames above 15.96 us, STD / XPN |
|---|---|---|---|
| 0 | 16.19 us | 16.29 us | 1 / 2 |
| 1 | 16.38 us | 16.49 us | 2 / 3 |
| 2 | 16.40 us | 16.77 us | 2 / 4 |
| 3 | 16.67 us | 16.80 us | 3 / 4 |

The 1,518-byte frames themselves left at 13.37 us (STD) and 13.48 us (XPN)
at most, because each began before the backlog peaked, and no frame was
lost. On C3 of STD the frames at the pins follow the trace of the
specification:

- the PAUSE frame of 22 quanta ended at 366.68 us, with the 64-byte frames
  at about 12.4 us of latency;
- the client sent two more 64-byte frames, then the 1,518-byte frame from
  369.75 us, 2.999 us after the PAUSE frame, until 381.89 us, while the
  pause ran out at 378.43 us;
- the next PAUSE frame (35 quanta) could leave only after the ingress frame
  in progress on C3 (370.84 to 386.83 us), and ended at 387.50 us;
- the client sent 64-byte frames from 382.06 us until its reaction to it
  ran out, and their latency rose by 0.26 us each, to 16.67 us for the one
  that began at 390.12 us.

## With the lost pause rule

On 0baf260, with the lost pause rule built, the case still failed. The first
pause of each channel grew to 25 to 28 quanta and was still lost, and the
egress latency reached 16.68 us (STD, 9 frames above the bound) and 16.54 us
(XPN, 6 frames). The guard held the ingress frame behind the lost PAUSE
frame, but the RTL counted that frame as ahead of the refresh, so the
refresh missed the client RX sample and waited behind it (PAUSE law record,
Lost pause with a frame held by the guard). With the fix of 39c0114 the
refresh leaves at the sample, ahead of the held frame, and the case passes:

```
PASS lost_pause STD (verilator): 879.0 us simulated in 7.9 s (111.9 us/s)
    egress latency: 420 frames, max 13.47 us (64 byte frame), mean 6.78 us
    PAUSE frames: C0 4 (28 to 36 quanta), C1 4 (27 to 36 quanta), C2 4 (26 to 36 quanta), C3 5 (25 to 34 quanta)
PASS lost_pause XPN (verilator): 986.5 us simulated in 9.4 s (104.9 us/s)
    egress latency: 420 frames, max 14.32 us (64 byte frame), mean 6.96 us
```

| Variant | 0baf260 | 39c0114 |
|---|---|---|
| STD | 16.68 us, fail | 13.47 us, pass |
| XPN | 16.54 us, fail | 14.32 us, pass |

Every channel still loses its first pause, as the case reports, so the case
still meets the corner that it was written for. The scratch table of
ingress offsets above was not run again.

## Release 1.2

We checked out release 1.2 (d0d17f4) beside this tree, applied the changes
of the testbench, its checker and the case to it, and ran the same two
commands there. The RTL and the law were those of the release. The case
fails there too, a little further above the bound:

```
FAIL lost_pause STD (verilator): 877.9 us simulated in 7.9 s (111.2 us/s)
    egress latency of a 64-byte frame reaches 16.90 us, above 15.96 us for any egress frame: input frame 445 of C3 at 390.144 us, W3 frame 60, 11 frames above the bound
FAIL lost_pause XPN (verilator): 983.0 us simulated in 12.3 s (79.8 us/s)
    egress latency of a 64-byte frame reaches 17.15 us, above 15.96 us for any egress frame: input frame 437 of C3 at 495.068 us, W3 frame 60, 15 frames above the bound
```

| Channel | Largest egress latency, STD | XPN |
|---|---|---|
| 0 | 16.19 us | 16.29 us |
| 1 | 16.55 us | 16.65 us |
| 2 | 16.65 us | 17.02 us |
| 3 | 16.90 us | 17.15 us |

Every channel lost its first pause there as well, of 22 quanta, or 23 on
C2 and C3 of XPN.

## Limits of the case

The case depends on the timing of the law. It needs the first pause of a
channel to be short and to end with the backlog near `T`, and the second
PAUSE frame to fall where the ingress offset puts it. A change of `T`, `R`,
the request rule or the egress start that has nothing to do with the lost
pause can move the span of offsets that fails, and the case may then pass
without the corner being closed. It fails as not exercised only when no long
frame begins at the end of a reaction. It does not fail when no pause is
lost, because a law that closes the corner may well keep the pause, so the
lost pauses are reported and must be read. The case has one seed and one set
of offsets.

## Guard hold of a lone ingress frame

The guard of the lost pause rule (specification, PAUSE, Law) keeps a frame
released behind our PAUSE frame from the MAC TX until the client RX sample,
476 byte times after that PAUSE frame, when its end on the client TX would
pass `64 Q + r`. By the arithmetic of the law, a lone 1,518-byte ingress
frame (1,550 WAN bytes with SCI) whose request fires with nothing released
and 10 to 110 of its WAN bytes still to come is released about 73 byte
times after the PAUSE frame, would end at 1,627 against a limit of 1,579,
and is held about 387 byte times. Its latency then comes to 16.05 to
16.85 us, above the specification's 16 us for a 1,518-byte frame. The long
case `guard_hold` makes this at the pins.

Every channel carries our SCI and 600 us of 64-byte egress at line rate,
and 18 lone 1,518-byte ingress frames from a peer with SCI, with WAN and
client TX otherwise idle. With the egress alone the requests came 27.5 us
after it began and then about every 40.6 us, so each channel aims its lone
frames to end at those requests, shifted by its own offset (0.27, 0.57,
0.97 and 1.37 us) and a step of 0, 80, 160 and 240 ns per frame. The
checker takes the request of the PAUSE frame just ahead of each frame on
the client TX as 82 byte times before its end, gives the WAN bytes of the
frame still to come at that request, and fails when none lies in 10 to 110
bytes. The guard itself is not visible at the pins, so a frame that starts
476 to 520 byte times after the PAUSE frame, from a request with fewer than
300 bytes left, is reported as held. Unheld, such a frame would start well
before the sample.

`python3 -m tests.top.run --suite long --variant both --case guard_hold`
on d4b2444 (the RTL of main, guard included), Verilator 5.046, took 17 s of
simulation per variant. Both variants fail on the ingress latency, which is
the expected outcome:

```
FAIL guard_hold STD (verilator): 1637.6 us simulated in 17.0 s (96.6 us/s)
    ingress latency of 1518-byte frames: 72 frames, max 17.41 us, mean 14.44 us
    1518-byte ingress frames: 72, 72 with a request before their release (-141 to 70 WAN bytes left), 2 in 10 to 110 (20, 70), 4 held to the sample
        C3 frame 3 from WAN input 3653 (ends 406.951 us): latency 17.41 us, bytes left at the request -44, wait behind the PAUSE frame 493 byte times
    ingress latency of 1518-byte frames reaches 17.41 us, above 16 us
FAIL guard_hold XPN (verilator): 1738.4 us simulated in 17.9 s (96.9 us/s)
    ingress latency of 1518-byte frames: 72 frames, max 17.43 us, mean 14.65 us
    1518-byte ingress frames: 72, 72 with a request before their release (-157 to 725 WAN bytes left), 3 in 10 to 110 (18, 54, 104), 19 held to the sample
        C1 frame 5 from WAN input 3649 (ends 551.128 us): latency 17.43 us, bytes left at the request -47, wait behind the PAUSE frame 493 byte times
    ingress latency of 1518-byte frames reaches 17.43 us, above 16 us
```

Every held frame started 493 byte times after its PAUSE frame, so the hold
ended at the sample. The held frames above 16 us were these:

| Variant | Channel | WAN bytes left at the request | Ingress latency |
|---|---|---|---|
| STD | C3 | -44 | 17.41 us |
| STD | C1 | -30 | 17.29 us |
| STD | C2 | 20 | 16.89 us |
| STD | C3 | 70 | 16.50 us |
| XPN | C1 | -47 | 17.43 us |
| XPN | C0 | -43 | 17.40 us |
| XPN | C1 | 3 | 17.03 us |
| XPN | C0 | 18 | 16.91 us |
| XPN | C1 | 54 | 16.63 us |
| XPN | C2 | 104 | 16.23 us |
| XPN | C2 | 128 | 16.03 us |

Inside the window the pins give 16.23 to 16.91 us, about 0.13 us above the
arithmetic. The latency falls by one byte time for every byte left, and the
held frames of XPN with 151 to 434 bytes left stayed at 13.7 to 15.9 us. The
span that fails is wider than the window at its other end: a request that
fires after the last WAN byte but before the verdict releases the frame (a
negative figure above, up to about 50 bytes) also lets the guard hold it,
and gave the worst frames, 17.41 us (STD) and 17.43 us (XPN). Where the
request instead fires at the release itself (-130 to -157 bytes, most frames
of STD), the frame goes straight behind the PAUSE frame, is not held, and
stays at 14.34 us.

The case is kept failing and is listed among the known issues. The rule
is not changed here.

Limits of the case. It depends on the timing of the law, like `lost_pause`.
The requests lock onto the release of the lone frame once its end comes
shortly before them, so most frames of STD land at the release and only the
first frame or two of a channel reach the window. The hold is inferred from
the start at the pins, the request is placed from the end of its PAUSE
frame on the assumption of an idle client TX, and the case has one seed and
one set of offsets.

## Guard refresh

The guard now requests a refresh as soon as it holds a frame, so the frame
waits for one PAUSE frame instead of the sample (`runs/pause-law.md`,
Guard refresh and the backlog term rounded down). The lone-ingress check
follows a PAUSE frame that starts before the client RX sample of the one
before it back to that one, because the refresh sits between the frame's
request and the frame. On 7c4e5b7 both variants pass:

```
PASS guard_hold STD (verilator): 1636.2 us simulated in 20.9 s (78.1 us/s)
    ingress latency of 1518-byte frames: 72 frames, max 14.36 us, mean 14.29 us
    1518-byte ingress frames: 72, 72 with a request before their release (-142 to 70 WAN bytes left), 2 in 10 to 110 (20, 70), 0 held to the sample, 3 behind a refresh of the guard
        C2 frame 2 from WAN input 3643 (ends 366.210 us): latency 14.36 us, bytes left at the request 20, wait behind the PAUSE frame 176 byte times
PASS guard_hold XPN (verilator): 1741.8 us simulated in 15.9 s (109.4 us/s)
    ingress latency of 1518-byte frames: 72 frames, max 14.48 us, mean 14.43 us
    1518-byte ingress frames: 72, 72 with a request before their release (-157 to 155 WAN bytes left), 3 in 10 to 110 (18, 54, 104), 0 held to the sample, 4 behind a refresh of the guard
        C2 frame 2 from WAN input 3635 (ends 471.165 us): latency 14.48 us, bytes left at the request 104, wait behind the PAUSE frame 275 byte times
```

`lost_pause` passes on 7c4e5b7 at 13.47 us (STD) and 13.33 us (XPN).

## Other runs

| Run | Result |
|---|---|
| `python3 -m tests.top.run --suite short --variant both --jobs 3` | 70 passed, 2 failed (`lost_pause` of both variants, as above) in 7 min 43 s on 1519302 and 7 min 57 s on 3c645bf |
| `python3 -m pytest -q -m "not top" tests` | 439 passed, two of them new: a late client that never begins a long frame at the end of a reaction fails as not exercised, and the frames of a late client reach the model in the order in which they began |
| `make lint` | 2 passed, 0 failed |
| `python3 -m tests.top.run --suite long --variant both --case guard_hold` on d4b2444 | 0 passed, 2 failed (ingress latency 17.41 us STD, 17.43 us XPN), 38 s for both |

## Not run

The long suite was not run with the late client. The case has been run
with the lost pause rule on 0baf260 and 39c0114 only, with its one seed and
set of offsets.
