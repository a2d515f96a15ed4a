# Hold and shell checks of the release runs

We ran the extended `scripts/check_pnr.py` and the new `scripts/check_shell.py`
on the eight release runs of a720596 described in `runs/pnr-full.md`. Both
read the runs' own outputs (`pnr.log`, `report.json`, `routed.json`). No
place and route was repeated for this record.

## Hold

nextpnr 0.11.1 analyses hold in its final timing pass, after routing. It
prints `N Hold/min time violations` and the failing paths only when a path
has zero or negative hold slack, and it prints them inside the critical path
section. A clean log therefore contains no hold line at all, so the check
also has to prove that the analysis ran. `check_pnr.py --log` fails when:

- any line mentions `Hold/min`;
- the log has no `Routing complete.` line, no critical path report after it,
  or no `Program finished normally.` after it;
- a clock of `--clocks` has no Max frequency line after routing, or more than
  one, or one that differs from the report by more than the rounding to two
  decimals (log and report of different runs), or one logged as a warning,
  which only an allow-fail option does;
- a line is neither `Info:` nor a known message.

| Run | Hold | Critical path reports after routing | check_pnr |
|---|---|---|---|
| STD seeds 1 to 4 | no violations reported | 52 each | 1,196 passed, 0 failed |
| XPN seeds 1 to 4 | no violations reported | 52 each | 1,195 passed, 1 failed (clk_core) |

```
log: routing complete at line 3341, 52 critical path reports after it, finished at line 4334
hold: no violations reported (no Hold/min line, 52 critical path reports after routing)
```

We saw the check fail twice on copies of the STD seed 1 log. With two
violation paths in nextpnr's format inserted before the post-route Max
frequency lines it reported `hold: FAILED, 2 violations reported (line 4256)`.
Cut just before `Routing complete.` it failed 13 checks, every clock and the
hold analysis among them. `tests/test_check_pnr.py` repeats both cases, and a
log whose figures differ from the report, on a short log typed for the test
(`tests/fixtures/pnr-log-clean.txt`).

What the analysis covers, from the nextpnr source (`common/kernel/timing.cc`):

- Register-to-register paths within one clock, with clock skew. Paths
  between two clocks are checked only when nextpnr finds one common driver
  for both. Our 11 clocks come from pins or from separate PLL outputs, and no
  log has a `Clock to clock delay` line, so no crossing is hold-checked. The
  crossing check bounds them instead.
- Paths launched from pins are skipped, so the RGMII and SPI input capture is
  not covered here. It belongs to the I/O budget.
- One delay corner, the minimum delays of the speed grade's database.

## Shell regions

`check_shell.py` compares the STD and XPN runs of one seed. It takes the
region rectangles and the owner rule from the pre-place script, without
running it, and applies the script's follower rule to the routed netlist (a
flip-flop takes the region of the cell driving its DI). On seed 1 this
reproduces the floorplan's printed demand exactly in both images, for example
top 610 LUT4 and 642 flip-flops in STD, 606 and 642 in XPN, 102 followers,
1,872 and 1,880 unconstrained LUT4s.

| Seed | Shell cells compared | Fabric (unconstrained in both) | I/O sites | Clock sites | Region differences | Outside region | Result |
|---|---|---|---|---|---|---|---|
| 1 | 29,369 | 29,155 (51) | 202 | 12 | 2 | 4 | FAIL |
| 2 | 29,369 | 29,155 (51) | 202 | 12 | 2 | 1 | FAIL |
| 3 | 29,369 | 29,155 (51) | 202 | 12 | 2 | 1 | FAIL |
| 4 | 29,369 | 29,155 (51) | 202 | 12 | 2 | 1 | FAIL |

The I/O sites are 114 pads and 88 IOLOGIC cells, the clock sites 11 DCCA and
the PLL. All of them are on the same site in both images on every seed.

The same two region differences appear on every seed:

```
DIFFERENT region: wan[2].port.pause_crossing.hold_TRELLIS_FF_Q_9 in wan (STD), unconstrained (XPN)
DIFFERENT region: wan[2].port.rx_fifo.rd_down_TRELLIS_FF_Q in unconstrained (STD), wan (XPN)
```

Both flip-flops have a constant D. The packer ties the constant to DI in one
image and to M in the other, and the follower rule then treats
`$PACKER_GND` as a unit without a region, so the flip-flop loses its own. The
fix is to skip `$PACKER_GND` and `$PACKER_VCC` in the follower rule. It is not
made, because it changes the placement input and needs new release runs.

The other failures are shell cells placed one or two columns outside their
rectangle, for example `client[3].port.tx_ok_LUT4_Z at X27/Y71/SLICED.K0,
outside region client` (the client strip ends at column 26) and
`wan[3].port.tx_fifo.ram_wr_addr_TRELLIS_FF_Q_2` at column 98 (the WAN strip
starts at 100). The two we looked at on seed 1 are alone in their slice, so we take them
to be left there by the strict legaliser of the static placer. The cause is
not confirmed.

kd_host returns `VARIANT` in its ID register, so 192 host cells of STD and 188
of XPN have no namesake in the other image. The check lists them as a count
and requires each to be in the top region, which all are.

## Not compared

- 1,863 (STD) and 1,871 (XPN) fabric cells at the top level. Of these, 1,808
  and 1,816 are carry cells that nextpnr renamed without their instance path
  (`$nextpnr_CCU2C_276$CCU2_COMB1`), and 55 are glue of kd_top (the host read
  multiplexer, channel flags, the constant drivers). The floorplan leaves them
  unconstrained as well, so a carry chain of any unit, the shell's included,
  can be placed anywhere and differently in the two images.
- The reconstruction of the follower rule is checked against the floorplan's
  printout by hand, for seed 1 only. A change of the rule in the pre-place
  script must be repeated in `check_shell.py`.

We saw the check fail on a copy of XPN seed 1 with one pad moved, the PLL
removed and one client LUT renamed into the egress lane. It listed all three
beside the real differences, for example `DIFFERENT site: TRELLIS_IO
rgmii_txd[3]$tr_io at X0/Y35/PIOB (STD), X0/Y20/PIOA (XPN)`. A folder without
`routed.json` fails with "cannot read the inputs". `tests/test_check_shell.py`
repeats a moved pad, a missing cell, a flip-flop pulled into a lane region
and a missing design on small designs typed for the test. One seed pair takes
about 8 s.

`make release` runs `release-shell-s1` to `s4`, each once both images of its
seed are routed. On the runs of a720596 every seed would fail.

## Fixes after the first comparison

Three changes follow from the comparison above. They change the placement
input, so they take effect in the next release runs.

- The follower rule of `syn/floorplan.py` skips the constant drivers
  (`$PACKER_GND`, `$PACKER_VCC`), so a flip-flop with a constant D keeps its
  own region in both images.
- The carry cells that the packer adds at the ends of every chain take the
  region of the chain cell on their carry input or output. Packing the
  synthesized designs of f988761 with the new rule (`nextpnr-ecp5 --run
  syn/pack_floorplan.py`) constrained 1,804 such cells in STD and 1,812 in XPN
  and left 68 LUT4s of kd_top's glue unconstrained, against 1,872 and 1,880
  before.
- The pre-place script writes every placeable cell's region to `regions.tsv`
  beside the run's reports, and `check_shell.py` reads that file instead of
  repeating the script's rules. A missing or unparsed file fails the check.

## Cells outside their region

The release runs of 7a97289 still failed the shell check on every seed, on
3, 1, 5 and 7 shell cells for seeds 1 to 4 (STD and XPN together). With
`regions.tsv` beside each `routed.json`, the same count over every region
gives 8, 2, 10 and 10 cells in STD and 8, 12, 18 and 11 in XPN, the shell's
included. Every one of them is a single LUT, or a flip-flop fed on its M
input, bound weakly, with no carry, wide multiplexer, LUT RAM or DI link to
its slice. Most sit one or two columns past the edge, and two client PAUSE
LUTs sit 12 and 32 columns past it (STD seeds 3 and 4, X38 and X58). Each
has a neighbour across the edge that pulls it there:

- `client[n].port.tx_drop_LUT4_C` decodes `tx_commit` and `tx_drop`, which
  come from flip-flops of the ingress realigner at X27.
- `client[0].pause.nonempty_in_*` reads the PAUSE controller's input
  registers of the WAN side, placed at X104.
- `ingress_lane.splitter.former[n].ingress.unit.in_ready_LUT4_Z` sits at X104
  or X105, inside the WAN strip, beside the ports it reads.

### Cause

We read the placer in the nextpnr sources (the stored copy, which need not
be 0.11.1 line for line):

- `common/place/placer_static.cc`, `StaticPlacer::legalise_placement_strict`
  tests every target site with `testRegion`, for single cells and for every
  member of a cluster, so the static placer's own legaliser keeps each cell
  inside its region.
- `StaticPlacer::place` then calls `placer1_refine`, the annealer of
  `common/place/placer1.cc` (the log's "Running simulated annealing placer
  for refinement").
- `SAPlacer::random_bel_for_cell` draws the new site inside the region of the
  cell that moves. `SAPlacer::try_swap_position` then binds the cell it finds
  on that site to the mover's old site and checks that site's legality, but
  not that cell's region. `SAPlacer::try_swap_chain` does check the region of
  every cell it moves.

A lane cell, whose region reaches four columns into a strip, or a free cell
(glue of `kd_top`, the register slices, the resets) can therefore carry a
strip cell out to its own old site, and the annealer accepts the swap
whenever it shortens the wires. That is the case for a cell already pulled to
the edge by its neighbour. Overlapping regions are the floorplan's design
(Floorplan note), and free cells exist in every image, so the floorplan alone
cannot close this.

Placement is deterministic. STD and XPN seed 4, run below on the release
netlists, reached the same annealing figures as the release runs (timing
cost 2,801 and 3,254 at iteration 10), and the repair step found exactly the
10 and 11 cells that the release runs had left outside, as it found the 8 of
STD seed 1. So the cells are outside before routing, and the router does not
move them.

### Fix

`syn/region_repair.py` runs before routing (`--pre-route`, in `make pnr-std`,
`make pnr-xpn` and the release runs). It takes the regions from the
pre-place script, finds every constrained cell outside its region and moves
it to the nearest free site of its type inside the region for which nextpnr
reports both slices legal (`isBelLocationValid`). A cell tied to its slice is
left in place and listed, so the shell check would still fail on it. The
release runs keep the list in `region_repair.txt`. `tests/test_region_repair.py`
places a small design with a client unit and a lane unit, moves three client
cells past the strip edge before routing, and requires the step to move all
three back and the design to route. With the step replaced by a stub that
only writes its report, the test fails on a client flip-flop left at X42.
Without the pre-place script the step stops the run.

### Results

The runs used the release netlists of 7a97289 and the release command with
`--pre-route syn/region_repair.py` added (nextpnr 0.11.1, output in the
build folder, `build/repair/`).

| Run | Outside before routing | Moved | clk_core | clk_tx | worst rxc | spi_sck | check_pnr | check_shell |
|---|---|---|---|---|---|---|---|---|
| STD seed 1, release | 8 (3 shell) | none | 120.7 | 131.1 | 157.1 | 106.8 | 1204 passed, 0 failed | 96,556 passed, 3 failed with XPN seed 1 |
| STD seed 1, repaired | 8 (3 shell) | 8 | 120.3 | 135.0 | 159.4 | 107.3 | 1204 passed, 0 failed | 96,559 passed, 0 failed with the release XPN seed 1 |
| STD seed 4, release | 10 (5 shell) | none | 106.7 | 131.7 | 159.2 | 104.9 | 1204 passed, 0 failed | 96,552 passed, 7 failed with XPN seed 4 |
| STD seed 4, repaired | 10 (5 shell) | 10 | 105.1 | 130.2 | 159.4 | 107.8 | 1204 passed, 0 failed | 96,559 passed, 0 failed with the repaired XPN seed 4 |
| XPN seed 4, release | 11 (2 shell) | none | 101.3 | 126.8 | 147.2 | 108.3 | 1204 passed, 0 failed | |
| XPN seed 4, repaired | 11 (2 shell) | 11 | 103.7 | 128.9 | 147.2 | 108.2 | 1204 passed, 0 failed | |

```
region repair: moved client[0].pause.nonempty_in_LUT4_B_D_LUT4_Z_1_D_LUT4_Z from X58/Y21/SLICED.K0 to X26/Y21/SLICEC.K0
region repair: moved client[0].port.tx_held_next_CCU2C_S1_1_A0_LUT4_Z from X27/Y53/SLICEC.K0 to X20/Y53/SLICEB.K0
region repair: 10 cells outside their region after placement, 10 moved, 0 left
```

Most cells move one to four tiles (columns plus rows). The client PAUSE LUT
comes back 32 columns, and three cells move seven or eight tiles because the
nearer sites were taken or not legal for them. All three bitstreams pack.

On the netlist with the ingress verdict change of `kd_realign.v`
on top of 7a97289, synthesized by `make pnr-std SEED=1`), STD was placed and
routed three times. Seed 1 misses clk_tx with and without the repair, on the
same placement, so the miss comes from the placement of the new netlist and
not from the moved cells. Its worst path runs from
`client[1].port.mac_tx.hold_zero` at row 5 to the TX FIFO's read side at row
50 to 64, a MAC TX to TX FIFO path of one client port like the release's XPN
seed 2 miss, and no moved cell is on it.

| Run | Outside before routing | Moved | clk_core | clk_tx | worst rxc | spi_sck | check_pnr |
|---|---|---|---|---|---|---|---|
| `make pnr-std SEED=1` | 10 (3 shell) | 10 | 113.1 | 119.4 FAIL | 165.8 | 105.7 | 1203 passed, 1 failed (clk_tx) |
| seed 1, same netlist, no repair | 10 (3 shell) | none | 111.8 | 121.0 FAIL | 169.8 | 105.7 | 1203 passed, 1 failed (clk_tx) |
| seed 2, with the repair | 8 (3 shell) | 8 | 104.4 | 131.4 | 151.5 | 107.4 | 1204 passed, 0 failed |

After routing, every repaired run that wrote its routed netlist (all but
`make pnr-std`, which writes none) has no cell outside its region in any
region, against 10 in the unrepaired seed 1 run.

### What the moved cells touch

No moved cell of these runs, and none of the 79 outliers of the eight
release runs, connects to an I/O cell, an IOLOGIC or the PLL, and none is in an RX clock domain or on the
RGMII or SPI capture paths. All are clk_core logic: the hold-buffer verdict
decode and PAUSE input logic above, the TX FIFO write address register, the
held-frame counter of `kd_port`, and one second-stage flip-flop of the TX
FIFO's read-pointer synchronizer, which moves from column 27 to 25 (its
first stage is at column 18). The I/O budget is not affected either way.

### Not run

- Of the release netlists only seeds 1 (STD) and 4 (both variants) were run
  again. The shell check of seed 1 pairs the repaired STD image with the
  release XPN image, whose 8 outliers lie in lane and centre regions only.
- The shell check was not run on the netlist with that change, which has no
  XPN image routed.
- The tied cells (carry, wide multiplexer, LUT RAM, DI pairs) have not yet
  been seen outside a region, so moving a whole cluster is not written.

## Release runs of 4e8bff1

With the pre-route repair in the release rule, `check_shell.py` passes on all
four seeds of release 1.1 for the first time:

```
shell: 33528 cells compared, 33313 fabric (51 unconstrained in both), 203 I/O sites, 12 clock sites
check_shell: 101034 passed, 0 failed
```

The repair moved 5 to 9 cells per STD run and 8 to 27 per XPN run. On STD
seed 4 it left three SA table flip-flops outside the centre region ("no legal
site among the 400 nearest"); they are not shell cells, and no check covers
lane or centre regions. `check_pnr.py` reports no hold violation on any run
and fails STD seed 4 and XPN seed 3 on clk_tx only (1,203 passed, 1 failed).

## Release runs of d0d17f4

The shell check passes on all four seeds of release 1.2. The EBR output
register of the FIFO RAMs replaces a fabric register behind each EBR, so the
shell has fewer cells than at release 1.1 (33,528):

```
shell: 32132 cells compared, 31917 fabric (51 unconstrained in both), 203 I/O sites, 12 clock sites
check_shell: 96846 passed, 0 failed
```

The repair moved 4 to 8 cells per STD run and 5 to 16 per XPN run. On STD
seed 2 it left three SA table flip-flops outside the centre region ("no
legal site among the 400 nearest"); they are not shell cells, and no check
covers lane or centre regions. `check_pnr.py` passes every run (1,204
checks) and reports no hold violation. The first release run, of 6a12b2e,
also passed the shell check on all four seeds (96,618 checks each) and
failed `check_pnr.py` on clk_tx of XPN seeds 1 and 2 and STD seed 4.

## Worst reset path

`scripts/check_pnr.py` now prints the worst path of each clock that starts at
a reset copy (`path_rst`, `core_rst_copy`), the core reset register or a
reset synchronizer (`core_sync`, `tx_sync`, each port's `rx_reset`), and ends
at a register input of the same clock. Paths into another clock are left to
the crossing table. nextpnr's report lists only the worst path of each clock,
so `scripts/reset_paths.py` reloads the routed design in nextpnr
(`--run`), takes each arc's routing delay from the router's result and
follows every start point through the logic. Cell delays are those of the
same kind of arc in the run's critical paths. An arc that none of them
crosses takes the largest logic delay, and a path that uses such an arc is
printed as estimated. On XPN seed 1 of 29a7282 the worst core reset path
ends at the write enable of a LUT RAM, whose setup takes the largest setup
of the run (0.356 ns) in this way. No other worst path used such an arc.

The check fails when the trace is missing or unreadable, when a clock with
start points has no traced path, when a traced path is longer than the
clock's critical path, or when the clock's critical path starts at a reset
register and the trace gives another delay. We ran the trace on seed 1 of
the release runs of de1792f as a probe, where the XPN critical path starts
at a reset copy:

```
reset path clk_core: 9.359 ns of 10.666 ns, 8.483 ns routing, 2 logic levels, ok
  from resets.path_copy[3].register.rst_TRELLIS_FF_Q (reset copy) at [104, 60]
  to   client[3].port.pause_crossing.request_TRELLIS_FF_Q.CE at [17, 83]
  the clock's critical path starts here
```

This is nextpnr's own critical path of that run to the picosecond. The STD
run of de1792f gives 9.122 ns from the copy of client port 0 at (97, 48).
Two bad inputs on the XPN run failed as they should: the trace cut after
5,000 bytes (`reset paths: MISSING, ... unreadable`, 1 failed) and the
clk_core path lengthened by 0.5 ns (`LONGER than the clock's critical path
(9.359 ns)`, 1 failed). `tests/test_check_pnr.py` covers a clean trace, a
missing trace, a clock without a path and a path beyond the critical path.
With the failure count removed from the missing clock case, that test
failed, and it passed again once the count was restored.

The trace reloads the whole routed design, 40 to 75 s for each run. The
release rule runs it after `ecppack`, so a run that fails to pack is not
traced.
