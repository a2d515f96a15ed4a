# Full-size place and route

Every run below used the whole design with the real pins and the LPF of
`constraints/kd_top.lpf`: `synth_ecp5` through `syn/synth.tcl`, then
`nextpnr-ecp5 --85k --package CABGA554 --speed 7 --placer static
--detailed-timing-report --pre-place syn/floorplan.py`, with no allow-fail or
allow-unconstrained option. nextpnr stops with an error when a clock misses
its FREQUENCY, so a failing run writes no bitstream.

The first four runs were made from the working tree while the units were
being integrated, before the state they routed was committed. They are kept
because each one decided the next fix. The release runs at the end name
their commit.

## Runs during integration

| Run | Variant | clk_core (93.75) | clk_tx (125) | rxc worst (125) | sck (25) | LUT4 | EBR |
|---|---|---|---|---|---|---|---|
| A | STD | 68.8 FAIL | 107.9 FAIL | 158.8 | 113.1 | 50,742 | 126 |
| B | STD | 73.2 FAIL | 124.6 FAIL | 157.8 | 105.3 | | 126 |
| C | STD | 75.9 FAIL | 128.1 | 149.2 | 104.6 | 49,710 | 126 |
| D | XPN | 73.7 FAIL | 130.1 | 157.5 | 88.0 | 52,799 | 158 |

Run A. The worst core path was the statistics read-modify-write: the scan
address, a 64-bit add and the RAM address mux in one cycle (14.5 ns):

```
clk-to-q 0.46  stats.scan_TRELLIS_FF_Q_2
...      10.63 stats.add_valid_..._CCU2C_CIN   (64-bit carry chain)
routing  1.32 14.35 stats.raddr_LUT4_Z -> stats.counters.0.0
```

The worst tx path was the tx reset, one flop fanning out across the die to
every MAC TX (6.68 ns of routing). The statistics adder was registered ahead
of the RAM address, and each port got its own tx reset synchronizer.

Run B. clk_tx came within 0.4% of its target. The core path moved to the
egress PAUSE controller: the PAUSE-buffer fill (`rx_words`, a pointer
subtraction) feeds the backlog sum through three carry chains in one cycle
(13.7 ns).

Runs C and D. clk_tx now meets 125 MHz in both variants. The core path is
still the PAUSE controller backlog sum (13.2 ns in C):

```
clk-to-q 0.46  client[0].port.rx_fifo.read_ptr_TRELLIS_FF_Q_2
logic    4.41  client[0].port.rx_words_CCU2C_S1_3   (fill subtraction)
logic   10.48  client[0].pause.frames_CCU2C_...      (backlog sum)
setup   13.18  client[0].pause.overhead_bytes_TRELLIS_FF_Q_8
```

The backlog only has to be right to within a few cycles, so the fix is to
register the fill and the frame count at the port and to split the sum over
two cycles. That fix is not in the routed state yet (see the known issues in
the README). The next paths behind it are not known, because nextpnr reports
only the worst path per clock. The out-of-context figures suggest the ingress
lane (115.9 MHz STD, 108.7 MHz XPN alone) is next.

Hold was not reported separately. nextpnr 0.11 reports setup paths per clock
and clock pair only.

## Release runs

RELEASE_PLACEHOLDER
