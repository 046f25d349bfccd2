# Chehalis-GZC

Chehalis-GZC is the gate-zoom controller of a long-range automotive lidar
receiver. It builds per-pixel TDC histograms for a 128-macropixel SPAD line
sensor, narrows the gates over up to two zoom passes per frame, and sends one
range result per pixel on an AXI4-Stream port. It is closed flat on IHP
SG13G2 at 136 MHz with ten `RM_IHPSG13_1P_256x32_c2_bm_bist` SRAMs, which
replace the five withdrawn 256x64 macros of the original plan. Release 1.1
adds a per-lane flag in the status word that tells the host which lanes'
histograms clipped in the last frame, made as an ECO on release 1.0's
routed layout. The repair release mends two faults of release 1.1's
function in a new layout with release 1.1's pins (see Status).

![Routed layout of release 1.1](runs/sat2_routed.png)

The picture is the routed GDS of release 1.1, drawn from run `sat2` and
equal byte for byte to the one drawn from run `release7` (Metal2
red, Metal3 green, Metal4 blue, Metal5 orange, the grid's top metals grey):
the ten SRAMs in rows along the north and south edges and in the middle of
the west half, and the keep-out at the north-east corner, crossed only by
the grid. Release 1.0's layout (`runs/eco3_routed.png`) differs from it
only in the ECO's 141 cells and their wires. The units' picture of release
1.0 is `runs/eco3_units.png`.

## Status

The repair release is release 1.1 with two faults of its function mended.
A status snapshot taken while `rst_n` is held low now shows the reset
values from 1 us after the assertion on, where release 1.1 kept showing the
counts from before the reset, since the core side of the status handshake
is now reset by the ring reset alone, released on `clk` by a synchronizer
of its own. At `CANDIDATES` = 4 the descriptor generator writes its record
words in the order they became ready, so a turnaround that starts with
descriptors still owed keeps 8 cycles a pixel. Its RTL and testbench are
release 1.1's with `repair/rtl.patch` and `repair/tb.patch` on top (`make
repair-src`), and both tests fail on release 1.1's RTL (`make
repair-bench-before`). Both changes reach the netlist at `CANDIDATES` = 2,
so the repair is a new layout from synthesis with release 1.0's flow
settings and release 1.1's pins (`flow/repair.mk`, `make repair-finish
repair-eco`), signed off with `signoff/chehalis_gzc_repair.toml`, which
includes release 1.1's limits under its own name and holds the ports, pins,
pin order and outline to release 1.1's database. The run record is
`runs/repair.rst` and the change for an integrator is in
`doc/integration.rst`, section Repair release.

![Routed layout of the repair release](runs/rep1_routed.png)

Development run `rep1` (commit `a3f870b`'s sources, `make repair-finish
repair-eco FLOW_CORES=8`) gave `SIGNOFF PASS chehalis_gzc_repair: 31
passed`, with its figures recorded in `runs/signoff.csv`, and every own
check passed and failed on its bad input. No release run (`make signoff`
on a clean clone, then `--release`) has been made of it yet. Targets on
run `rep1`:

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Hit rate (`FIGURE hits_per_kcycle`) | at least 2,000 | 2,000 | sign-off bench (repaired), run `rep1` |
| First pixel's descriptors (`turnaround_first_cycles`) | at most 20 | 18 | sign-off bench (repaired), run `rep1` |
| Last pixel's descriptors (`turnaround_last_cycles`) | at most 300 | 266 | sign-off bench (repaired), run `rep1` |
| Turnaround with descriptors owed, `CANDIDATES` = 4 | at most 20 and 300 cycles, port open within 2.5 us | 20, 260 and 264 cycles at worst over 48 turnarounds | `make repair-bench-c4` |
| Status during a held core reset | reset values from 1 us after the assertion | `0x0004000000000000` in the snapshot loaded 5.25 us after `rst_n` fell (release 1.1: `0x0002000800080002`) | sign-off bench, run `core_reset` |
| Core clock, slow corner with OCV | 136 MHz | WNS +0.032 ns, no failing endpoint; +1.921 ns typical, +2.457 ns fast | sign-off, run `rep1` |
| Hold, every corner, both modes | met | +0.092 ns slow, +0.079 ns typical, +0.028 ns fast | sign-off, run `rep1` |
| Slew, capacitance, fanout, clock slew | within limits | none over; clock slew 131.1 ps (150 allowed) | sign-off, run `rep1` |
| Static IR drop per rail | at most 3% | 0.18% (2.12 mV) | sign-off, run `rep1` |
| DRC and LVS | clean | clean, with the kit's main and extra rules; density not checked | sign-off, run `rep1` |
| Grid current against the kit's DC limits | within | 60.7% of the limit at worst (a Metal1 segment off any wire, judged at the minimum width), 37.3% on a wire | `make repair-current-check`, run `rep1` |
| Ports, pins, pin order, outline | release 1.1's | 0 changes (frozen check) | sign-off, run `rep1` |
| Outline | die at most 2,789,300 um2, aspect 1.2 to 1.3 | 2,789,226 um2, 1.245 | sign-off goals, run `rep1` |
| Cells, nearest 32,000 with `CANDIDATES` in 2 to 4 | about 32,000 | 58,496 synthesized | sign-off, run `rep1` |

Power at the workload is 66.31 mW at the typical corner (clock network
25.66, SRAMs 23.28, flops 13.55, logic 3.81 mW), against release 1.1's
66.84 mW, with 1.2812 mm2 of cell area. The mean `clk` register arrival
is 2.861, 1.852 and 1.293 ns at the slow, typical and fast corners, 37 to
80 ps later than release 1.1's published figures, which no limit of release
1.1 bounds (`doc/integration.rst`, section Repair release).

Release 1.2 is in development. It is a new layout of release 1.1's
function that takes back power and area: each histogram bank enables only
the SRAM that holds a hit's bin, the frame sequencer clocks each
configuration copy through a gate of its own, and the clock tree is built
from smaller buffers without dummy loads. It keeps release 1.1's ports, pin
shapes and order, outline, macro places, grid, clock periods, testbench and
workload. Its RTL is release 1.1's with `lowpower/rtl.patch` on top (`make
lowpower-src`), its flow is the variant in `flow/lowpower.mk` with every
signal pin placed as in release 1.1 (`lowpower/pins.tcl`), and its sign-off
configuration is `signoff/chehalis_gzc_lowpower.toml`, whose frozen table
starts from release 1.1's signed-off database. It does not carry the repair
release's mends. The runs are in `runs/lowpower.rst`.

The mean `clk` arrival must stay within 50 ps of release 1.1's published
2.781, 1.799 and 1.256 ns at the slow, typical and fast corners. The
smaller tree grows 2.43 times from the fast to the slow corner, and every
cell of the kit 2.0 to 2.4 times, so a trunk of cells cannot do it (run
`release8`: 2.865, 1.778 and 1.181 ns). The trunk ECO (`make
lowpower-trunk-eco`) delays the trunk by wire instead: it keeps the flow's
last trunk cell on the tree's root net as built, sized to 16x, and drives it
from one 16x buffer about 500 um out from the port, routes four candidate
points side by side and keeps the nearest. The timing ECO then runs in two
rounds (`make lowpower-eco`).

Development run `lp5` (sources of commit `031b9fa`, flow and ECO stages of
`6b6e250` and later, `runs/lowpower.rst`) gave `SIGNOFF PASS
chehalis_gzc_lowpower: 31 passed`, with its figures recorded in
`runs/signoff.csv`, and every own check passed and failed on its bad
input, `make lowpower-clock-check` among them. No release run (`make
signoff` on a clean clone, then `--release`) has been made of it yet.

| Target | Goal | Measured, run `lp5` | Release 1.1 |
| --- | --- | --- | --- |
| Power at the workload, typical corner | at most 55 mW | 42.33 mW | 66.84 mW |
| Clock network power | at most 16 mW | 11.64 mW | 26.1 mW |
| Cell area | at most 1.2 mm2 | 1.1697 mm2 | 1.2814 mm2 |
| Mean `clk` arrival, slow / typical / fast | within 50 ps of 2.781 / 1.799 / 1.256 ns | 2.808 / 1.792 / 1.218 ns (+27, -7, -38 ps) | 2.781 / 1.799 / 1.256 ns |
| SRAM taps ahead of the mean, slow corner | 0.4 to 0.6 ns | 0.434 to 0.582 ns | |
| Setup slack, slow / typical / fast | met | +0.100 / +1.793 / +2.384 ns | +0.207 / +1.849 / +2.436 ns |
| Hold slack, slow / typical / fast | met | +0.152 / +0.107 / +0.040 ns | +0.054 / +0.072 / +0.031 ns |
| Slew, capacitance, fanout, clock slew | within limits | none over; clock slew 138.1 ps (150 allowed) | 102.6 ps |
| Static IR drop per rail | at most 3% | 0.078% | 0.19% |
| DRC and LVS | clean | clean, with the kit's main and extra rules; density not checked | clean |
| Ports, pins, pin order, outline | release 1.1's | 0 changes (frozen check) | |

The power split at the workload is 11.64 mW in the clock network, 13.39 mW
in the ten SRAMs, 13.42 mW in the flops and 3.88 mW in logic. The measured
figures are the sign-off command's, the arrivals and taps those of `make
lowpower-clock-check` on the sign-off's parasitics.

Open items of release 1.2:

- The placed design fills 57.0% of the free rows (runs `lp4` and `lp5`),
  over the floorplan check's window of 52 +- 5% (`make
  lowpower-floorplan-check` fails; CI leaves it out). The routed layout
  meets every other floorplan target.
- The clock network has 2,410 buffers (run `lp5`, 1,243 4x, 1,148 8x and
  19 16x, beside 212 clock gates), over the planned 2,200 cells though
  within the planned 0.07 mm2, since the tree builder splits gated trees
  down to four registers a leaf.
- The plan asks for a bound on the hold buffers from the causes in the
  first clock tree run's report. No bound has been set: the counts are
  recorded (run `lp1`: 1,683 after the tree, 1,216 of them on scan data
  inputs between neighbouring flops under different leaves; run `release8`:
  2,162 in the signed-off layout, against release 1.1's 3,001; run `lp5`:
  2,156 in its final layout).
- The `ring_clk` registers' mean arrival is 47 to 83 ps ahead of release
  1.1's published 0.994, 0.659 and 0.468 ns (run `lp5`: 0.911, 0.599 and
  0.421 ns). The plan sets no bar for the ring, and the trunk ECO leaves it
  as it is.

Release 1.1 is commit `2084053`. It adds the `saturated_lanes` status field
(bits 54:51, one flag per lane that is set when a histogram bin clipped at
65535 in the frame that `frames` counted last) as an ECO on release 1.0's
routed database, with release 1.0's RTL, testbench and flow scripts left as
released. The ECO adds 141 cells and moves or removes none, and the
configuration `signoff/chehalis_gzc_saturation.toml` holds the layout to
release 1.0's ports, pins, pin order, outline and placement through its
frozen table. The change for an integrator is in `doc/integration.rst`,
section Release 1.1.

Run `release7` is `make signoff FLOW_CORES=8` on a clean clone of
`2084053` (`runs/release7.rst`). In 3 h 38 min it rebuilt release 1.0, ran
its ECO stage and the saturation ECO on the result, and gave `SIGNOFF PASS`
for both `chehalis_gzc-eco` (release 1.0, 30 checks) and
`chehalis_gzc_saturation` (31 checks), DRC with the kit's extra rules
included, with every own check passing and every bad input failing. The
release bars, `signoff run signoff/chehalis_gzc_saturation.toml --release`,
then passed on that run's ECO database at the same commit (32 checks,
`lock` and `record` included). Release 1.0's half gave the figures of its
record, and the ECO layout equals the one of development run `sat2`
(`runs/saturation.rst`).

Targets on the release 1.1 ECO layout (run `release7`, commit `2084053`):

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Hit rate (`FIGURE hits_per_kcycle`) | at least 2,000 | 2,000 | sign-off bench (patched), run `release7` |
| First pixel's descriptors (`turnaround_first_cycles`) | at most 20 | 18 | sign-off bench (patched), run `release7` |
| Last pixel's descriptors (`turnaround_last_cycles`) | at most 300 | 266 | sign-off bench (patched), run `release7` |
| Core clock, slow corner with OCV | 136 MHz | WNS +0.207 ns, no failing endpoint; +1.849 ns typical, +2.436 ns fast | sign-off, run `release7` |
| Hold, every corner, both modes | met | +0.054 ns slow, +0.072 ns typical, +0.031 ns fast | sign-off, run `release7` |
| Slew, capacitance, fanout, clock slew | within limits | none over; clock slew 102.6 ps (150 allowed) | sign-off, run `release7` |
| Static IR drop per rail | at most 3% | 0.19% (2.32 mV) | sign-off, run `release7` |
| DRC and LVS | clean | clean, with the kit's main and extra rules; density not checked | sign-off, run `release7` |
| Grid current against the kit's DC limits | within | 45.4% of the limit at worst, as in release 1.0 | `make saturation-current-check`, run `release7` |
| Outline | die at most 2,789,300 um2, aspect 1.2 to 1.3 | 2,789,226 um2, 1.245 (unchanged) | sign-off goals, run `release7` |
| ECO: cells added, moved, nets rerouted | 141, 0, at most 1,000 (the ECO's own goals) | 139 counted by the frozen check (the ECO's 141 less 2 antenna diodes), 0, 907 | sign-off goals, run `release7` |
| Cells, nearest 32,000 with `CANDIDATES` in 2 to 4 | about 32,000 | 58,341 synthesized (patched RTL), 62,918 routed | run `release7` |

Power at the workload is 66.8 mW at the typical corner (run `release7`),
0.17 mW above release 1.0, an estimate as for release 1.0. The new
registers' clock arrivals at the slow corner are +0.04 to +0.24 ns from the
mean register arrival of 2.922 ns on `clk` and about +0.12 ns from 1.097 ns
on `ring_clk`, and none is on an SRAM clock tap (`runs/saturation.rst`).

Commits after the release change no RTL patch, flow script or limit. They
add two phases to release 1.1's testbench and two planted faults to its
sign-off configuration, proofs for the surviving mutants, the ECO's cells to
the area split by kind, and a bad input for the floorplan check on a routed
database.

## Release 1.0

Release 1.0 is commit `98eef1f`. Run `release4` is `make signoff
FLOW_CORES=8` on a clean clone of it, started with an empty build folder:

| Step | Time | Result |
| --- | --- | --- |
| Synthesis to routed GDS (`flow-finish`) | 1 h 01 min | 0 router markers |
| ECO stage (`flow-eco`) | 25 min | 3 buffers for clock slew and capacitance, 34 hold buffers, 69 nets rerouted, 0 markers, antennas clean |
| `signoff run -D variant=eco` | 50 min | `SIGNOFF PASS`, DRC with the kit's extra rules in 2,977 s |
| Own checks and views | 16 min | every check passed and every bad input failed |
| `signoff run -D variant=eco --release` at `98eef1f` | 765 s | `SIGNOFF PASS`, 31 checks, `lock` and `record` included |

The layout is the one that runs `release3` and `eco3` first built in two
parts (`runs/release3.rst`), and every sign-off figure is equal to the one
recorded from run `eco3`. The run record, with the own checks and the
view read-backs, is `runs/release4.rst`, and the hand-off views are built
by `make views` (below).

Commits after the release change the tests, the documents and one step of
the ECO script. Commit `284d4d4` makes the ECO insert its far clock sink
buffers after the global router starts tracking changes and reroute changed
clock nets too, which left two nets open on another layout (run record
"Runs xcts_base and xcts_try1 to xcts_try3", section Run xclone). Run
`release5`, `make signoff FLOW_CORES=8` on a clean clone of `284d4d4`,
rerouted 73 nets in place of 69 on release 1.0's base database and gave
`SIGNOFF PASS` (DRC with the extra rules included) with every own check
passing, and the release bars passed at that commit on the ECO layout that `make
flow-eco` builds there from the same base database. Its figures differ from release 1.0's in the fifth digit (setup
+0.20648 ns against +0.20654 ns), as `runs/release4.rst` records.


Targets on release 1.0's layout (run `release4`):

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Hit rate (`FIGURE hits_per_kcycle`) | at least 2,000 | 2,000 | sign-off bench, run `release4` |
| First pixel's descriptors (`turnaround_first_cycles`) | at most 20 | 18 | sign-off bench, run `release4` |
| Last pixel's descriptors (`turnaround_last_cycles`) | at most 300 | 266 | sign-off bench, run `release4` |
| Core clock, slow corner with OCV | 136 MHz | WNS +0.207 ns, no failing endpoint; +1.851 ns typical, +2.437 ns fast | sign-off, run `release4` |
| Hold, every corner | met | +0.032 ns slow, +0.069 ns typical, +0.031 ns fast | sign-off, run `release4` |
| Slew, capacitance, fanout, clock slew | within limits | none over; clock slew 102.6 ps (150 allowed) | sign-off, run `release4` |
| Static IR drop per rail | at most 3% | 0.19% (2.31 mV) | sign-off, run `release4` |
| DRC and LVS | clean | clean, with the kit's main and extra rules (the release bars leave the extra rules out above 10,000 cells); density not checked | sign-off, run `release4` |
| Grid current against the kit's DC limits | within | 45.4% of the limit at worst (Metal1, a segment off any wire judged at the minimum width) | `make current-check`, run `release4` |
| Withdrawn 256x64 shape in any RTL, netlist, DEF or flow file | none | none found | `make macro-check`, run `release4` |
| Cells, nearest 32,000 with `CANDIDATES` in 2 to 4 | about 32,000 | 58,326 synthesized at C = 2, 62,777 routed (2,158 tie cells) | run `release4` |
| Utilization of the free area | 52% at the start | 56.5% at placement, 67.6% routed (1.279 mm2 of cells in 1.890 mm2 of free rows) | `scripts/cell_area.py`, run `release4` |
| Outline | die at most 2,789,300 um2, aspect 1.2 to 1.3 | 2,789,226 um2, 1.245 | sign-off goals, run `release4` |

Power at the workload is 66.7 mW at the typical corner (run `release4`), an
estimate, since it rests on the SRAM's Liberty model and zero-delay
activity.

What is closed:

- The interface, the plan, the review table and the integration notes in
  `doc/`.
- The RTL at full size with `CANDIDATES` = 2, and the `rtl` check, which
  proves the routed netlist against it (165 of 34,078 points by random
  simulation).
- The testbench (nine runs), with coverage above 97% of lines and branches
  and the mutant bars met, all run by the sign-off command and by CI. The
  three surviving mutants are proved to change no output (`make formal`).
- Floorplan, power grid, scan (eight chains), timing-driven placement, clock
  trees with SRAM clock taps, routing on Metal2 to Metal5 with no overflow,
  antenna repair, the ECO stage, fill and GDS, all as scripts in `flow/`,
  with wire values correlated to the sign-off extraction (`make correlate`).
- The project's own checks: scan shift through every chain, four-state
  reset check, floorplan check, withdrawn-shape check, grid current
  density, view read-back, each shown to fail on a bad input.

Open items, none of which the sign-off command judges:

- The clock tree is long (mean register arrival 2.78 ns at the slow
  corner) because a few clock gates drive registers spread across the die.
  Cloning those gates shortened the tree by 0.5 ns, but once routed it
  gained only 0.04 ns of setup, for 4% more power, so it is not in the flow
  (run record "Runs xcts_base and xcts_try1 to xcts_try3", section Run
  xclone).
- The cell count is about twice the specification's estimate of 32,000 at
  every `CANDIDATES` setting (run record "Run c4").
- A region per lane made placement worse and was rejected (run record
  "Runs xreg_base, xreg_lane_names and xreg_lane").
- In releases 1.0 and 1.1 a core reset also resets the core side of the
  status handshake, so the ring's copy of the status is not refreshed
  while `rst_n` is held low, and a core reset in the middle of a refresh
  can tear one snapshot. The repair release mends both (see Status).

## RTL freeze

RTL is frozen at commit `9cd30fd`. It changed twice since, each time for a
sign-off result, with the function and outline unchanged
(`runs/rtl_rework.rst`). At `18714ad`, for run `release`, the register
arrays became per-entry registers that the `rtl` check can read, and
registers that fanned out across a lane on the worst setup paths got a copy
per consumer. At `fac7b25`, for run `release2`, register fields that load
a constant and have no reset are wired instead, since synthesis folds them
and the `rtl` check then compared their unwritten start values.
At freeze the synthesized netlist has 54,468 cells with `CANDIDATES` = 2, and
the outline that the 52% rule gives is a core of 1,843.2 x 1,474.2 um in a die
of 1,863.36 x 1,496.88 um (derived in `doc/plan.rst`). A later RTL change
needs a reason from a report, a review or a failing test, given in its commit.

## Tools

The project needs OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its
built-in SystemVerilog front end, Verilator, Icarus Verilog, KLayout, the
IHP SG13G2 PDK in `$PDK_ROOT`, Python 3, and the machine's `signoff`
command. The `signoff` command is the project's sign-off, and only its
`SIGNOFF PASS` counts as signed off.

## Test

```
make test
```

This is the command that CI runs (`.ci/run`). It runs:

- the reference model's self-test and the check of the committed vectors
  against their generator (`model/`, `tests/cases/`),
- the withdrawn-shape check on a bad netlist, which must fail,
- `signoff run signoff/chehalis_gzc.toml --only
  lock,design,bench,coverage,mutants` on the released RTL and bench,
- the same for release 1.1 (`make saturation-bench`): the patches applied to
  a copy, the patched model's self-test and its check of the committed
  vectors, then `signoff run signoff/chehalis_gzc_saturation.toml --only
  lock,design,bench,coverage,mutants`, and the mutants once more with
  `--seed 1`, since the default draw has no mutant in the new logic,
- for the repair release (`make repair-bench`): `signoff run
  signoff/chehalis_gzc_repair.toml --only
  lock,design,bench,coverage,mutants` on the repaired RTL and bench, the
  owed-turnaround test at four candidates on a copy of the sources with
  `CANDIDATES_DEFAULT` set to 4 (`make repair-bench-c4`), and both new
  tests on release 1.1's RTL with the repaired bench, each of which must
  fail (`make repair-bench-before`),
- the proofs behind every surviving mutant that no port-level test can
  catch: the three of release 1.0's draw, mutant 107 of release 1.1's
  default draw and mutants 1 and 7 of its seed-1 draw, and mutants 19, 27
  and 95 of release 1.2's default draw on release 1.2's sources (`make
  formal`, `tests/formal/README.rst`), and each proof once with a weakened
  property or a wrong mutant, which must fail. The seed-1 draw's mutants 9
  and 15 are caught by the bench,
- the proof that release 1.2's bank controller with its two macros gives
  the same bin values, readout words and handshakes as release 1.1's
  (`bank_halves`, k-induction), and its weakened runs, among them the three
  planted faults of release 1.2, each of which must fail,
- the flow through placement with its checks (`make flow`), and the
  floorplan check on the placed design and on a bad copy with a macro in
  the keep-out,
- `signoff run --early` on the placed database,
- the scan shift through every chain of the placed design, and once on a
  copy with a broken chain, which must fail,
- the four-state reset check in Icarus on the synthesized netlist, once
  with the resets left unknown and once with the reset of one control flop
  removed (`tests/cases/unreset_flop/`), both of which must fail,
- for release 1.2 (`make lowpower-test`): `signoff run
  signoff/chehalis_gzc_lowpower.toml --only
  lock,design,bench,coverage,mutants` on release 1.2's RTL with release
  1.1's bench, the half-word testbench of release 1.2 (`make
  lowpower-halves`, `tests/lowpower/README.rst`), and release 1.2's flow
  through placement with the nested clock gate check (and its bad input),
  the floorplan and scan shift checks, `signoff run --early` and the
  four-state reset check on its placed design and netlist,
- the withdrawn-shape check over the sources and the whole build.

The benches run on six cores beside the flow's checks on two, each group
pinned with `taskset`, and release 1.2's group on seven more (cores 8 to
14), so `make test` needs fifteen cores
(`runs/ci.rst`, section Run time of make test). A run of `.ci/run` with an
empty HOME on a fresh clone of `933cfb0` with this layout took 921 s, where
the same checks one after the other took 1,968 s, and on a fresh clone of
`4104a00`, with the added bench phases and proofs, 880 s, and on a fresh
clone of `ac8c95d`, with release 1.2's group, 998 s. `build/` may be a link to
a folder elsewhere. Every result is rebuilt from the committed files.

## Sign-off and hand-off

```
make signoff
```

This clones the committed state into `build/release`, builds it to GDS
(1 to 2 hours on 8 cores), repairs the routed database's last misses in
the ECO stage (25 to 60 minutes), and runs there `signoff run -D
variant=eco` on the ECO's result in both modes (50 minutes to 2 hours, most
of it DRC; 2 h 30 min in all in run `release4`), the grid current density
check (and its bad input), the scan shift simulation
on the routed netlist (and its bad input), the four-state reset check, the
floorplan check and the withdrawn-shape check, writes the hand-off views and
reads each back (`make views-readback`, and `views-readback-bad` on bad
copies). Beside those release 1.0 checks it builds release 1.1: it applies
the patches under `eco/` to a copy of the sources in `build/saturation/src`,
synthesizes the patched RTL, runs the saturation ECO on the ECO stage's
database (`make saturation-eco`, below), and runs `signoff run
signoff/chehalis_gzc_saturation.toml` on the result with the same own
checks (`make saturation-signoff-checks`: the new sinks' clock arrivals,
grid current, scan shift with the ECO's chain lengths, the four-state check
on the patched netlist, the floorplan check on the routed layout, the
withdrawn-shape check, and the views in `build/views_saturation` with their
read-backs). It also builds release 1.2 beside release 1.0, with its own
flow variant (`make lowpower-finish`), its trunk ECO (`make
lowpower-trunk-eco`, four candidate points for the `clk` trunk routed side
by side at 4 threads each, the best kept) and its timing ECO stage in two
rounds (`make lowpower-eco`), and runs `signoff run signoff/chehalis_gzc_lowpower.toml` on that ECO's
result with its own checks (`make lowpower-signoff-checks`: the mean clock
arrival at the slow, typical and fast corners against release 1.1's
published figures, grid current, scan shift, the four-state check, the
floorplan check on the routed layout, the nested clock gate check, the
withdrawn-shape check, the hold buffers by the pins they delay, and the
views in `build/views_lowpower` with their read-backs). It builds the
repair release as a third layout beside them (`make repair-finish`, the
repaired RTL through release 1.0's flow settings with release 1.1's pins,
then its timing ECO stage, `make repair-eco`), and runs `signoff run
signoff/chehalis_gzc_repair.toml` on that ECO's result with its own checks
(`make repair-signoff-checks`: grid current, scan shift, the four-state
check, the floorplan check on the placed and routed layouts, the
withdrawn-shape check and the views in `build/views_repair`). The frozen
checks of release 1.2 and the repair start from release 1.1's database, so
the four sign-off runs start once release 1.1's ECO is done, three at a
time.
`make views` writes the views of a routed run to `build/views`: GDS, LEF,
Liberty and SPEF for the slow, fast and typical corners, the netlist with
and without supply pins, and the SDC of the func and shift modes.
`make correlate` times a routed database as the sign-off command does and
compares the two, and `make cell-area` counts cells and the utilization of
the free rows at each stage.

The ECO stage (`make flow-eco ECO_FROM=base`, `flow/eco.tcl`) times the
routed design with the sign-off extraction, buffers register clock pins far
from their leaf driver and nets over their capacitance limit, repairs setup
by sizing and pin swaps and hold by buffers, splits buffers over the fanout
limit, reroutes the changed nets and repairs their antennas. It is a run of
its own (`build/flow/eco`), and the signed-off layout of release 1.0 is its
result.

The saturation ECO (`make saturation-eco`, scripts `flow/saturation_*.tcl`,
run `build/flow/saturation`) starts from that database and saves one per
step: `add` (new registers and their cones from the patched synthesis),
`place` (free sites only, released cells locked), `scan`, `clock` (twins of
nearby leaf buffers, never an SRAM tap), `repair` (changed nets only),
`route` (the new cells' nets), `extract` and `fix` (slew and hold on the
changed nets with the extraction, and the fix's nets routed), then the
report and the GDS. Each step reads the database of the one before, so
`make saturation-<step>` and the steps after it redo a changed step. The
plan is in `doc/plan.rst` (section Release 1.1) and the run record in
`runs/saturation.rst`.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | interface, plan, design review |
| `rtl/` | the design, one module per file |
| `tb/` | the self-checking top-level testbench |
| `eco/` | release 1.1: RTL, testbench and model patches, their design file, the cone extraction and the ECO's make targets |
| `lowpower/` | release 1.2: its RTL patch on release 1.1's sources, its design file and make targets |
| `repair/` | repair release: RTL and testbench patches on release 1.1's sources, its design file and make targets |
| `model/` | reference model and vector generator |
| `tests/` | vectors, benches and bad inputs for the project's own checks |
| `flow/` | constraints by mode, ORFS settings, Tcl hooks, ECO and hand-off scripts |
| `scripts/` | withdrawn-shape, floorplan, scan shift, current density, four-state, nested clock gate and clock arrival checks |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `runs/` | run table, run records and layout pictures |
