# Chehalis-GZC

Chehalis-GZC is the gate-zoom controller of a long-range automotive lidar
receiver. It builds per-pixel TDC histograms for a 128-macropixel SPAD line
sensor, narrows the gates over up to two zoom passes per frame, and sends one
range result per pixel on an AXI4-Stream port. It is closed flat on IHP
SG13G2 at 136 MHz with ten `RM_IHPSG13_1P_256x32_c2_bm_bist` SRAMs, which
replace the five withdrawn 256x64 macros of the original plan.

![Routed layout of run release](runs/release_routed.png)

The picture is the routed GDS of run `release` (Metal2 red, Metal3 green,
Metal4 blue, Metal5 orange, the grid's top metals grey): four histogram bank
pairs on the west, the two descriptor store macros on the north and south
edges, and the keep-out at the north-east corner. `runs/release_units.png`
shows the same layout coloured by unit.

## Status

The design is not signed off. It has been taken from RTL to GDS by
`make signoff` on a clean checkout (run `release`), and the sign-off command
passes its function, structure, equivalence, crossing, power, IR, routing,
DRC and LVS checks there. Setup at the slow corner misses by 1.14 ns, a few SRAM
inputs miss hold by up to 0.12 ns, and some pins break slew, capacitance and
fanout limits. A timing ECO on that layout (run `eco`) met hold at every
corner and took setup to -1.01 ns over 307 endpoints. Every miss is listed
in `signoff/pending`.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Hit rate (`FIGURE hits_per_kcycle`) | at least 2,000 | 2,000 | sign-off bench, run `release` |
| First pixel's descriptors (`turnaround_first_cycles`) | at most 20 | 18 | sign-off bench, run `release` |
| Last pixel's descriptors (`turnaround_last_cycles`) | at most 300 | 266 | sign-off bench, run `release` |
| Core clock, slow corner with OCV | 136 MHz | WNS -1.14 ns, 871 endpoints, TNS -302 ns (`release`); -1.01 ns, 307 endpoints, TNS -64 ns (`eco`) | sign-off, runs `release` and `eco` |
| Hold, every corner | met | -0.12 ns slow, -0.05 ns fast on SRAM data inputs (`release`); +0.044 ns (`eco`) | sign-off, runs `release` and `eco` |
| Static IR drop per rail | at most 3% | 0.13% (1.5 mV) on VDD | sign-off, run `release` |
| DRC and LVS | clean | clean (the kit's main and extra rules; density not checked) | sign-off, run `release` |
| Grid current against the kit's DC limits | within | 30.4% of the limit at worst (Metal1) | `make current-check`, run `release` |
| Withdrawn 256x64 shape in any RTL, netlist, DEF or flow file | none | none found | CI run of `make test` at `f5d3b76` |
| Cells, nearest 32,000 with `CANDIDATES` in 2 to 4 | about 32,000 | 54,468 synthesized at C = 2, 64,022 routed | run `release` |
| Utilization of the free area | 52% at the start | 52.2% before placement repair | placement, run `base` |

Run `release` was made at commit `e3f2943` and run `eco` with the scripts of
`5a824b0` (see `runs/release.rst` and `runs/eco.rst`).

What is closed:

- The interface, the plan and the review table in `doc/`.
- The RTL at full size with `CANDIDATES` = 2. RTL is frozen (see below).
- The testbench (nine runs), with coverage above 90% of lines and branches
  and the mutant bars met, all run by the sign-off command and by CI.
- Floorplan, power grid, scan (eight chains), placement, clock trees with
  SRAM clock taps, routing on Metal2 to Metal5 with no overflow, antenna
  repair, fill and GDS, all as scripts in `flow/`.
- The project's own checks: scan shift through every chain, four-state
  reset check, floorplan check, withdrawn-shape check, grid current
  density, each shown to fail on a bad input.

What is open is listed in `signoff/pending`, with the cause and the next step
for each row in `runs/release.rst`.

## RTL freeze

RTL is frozen at commit `9cd30fd`. It changed once since, at `18714ad`, for
two results of run `release`: the `rtl` check could not read the register
arrays, and single registers fanned out across a lane on the worst setup
paths. The arrays are now per-entry registers and those registers have a
copy per consumer, with the function and outline unchanged
(`runs/rtl_rework.rst`).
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

This is the command that CI runs (`.ci/run`). It runs, in order:

- the reference model's self-test and the check of the committed vectors
  against their generator (`model/`, `tests/cases/`),
- the withdrawn-shape check on a bad netlist, which must fail,
- `signoff run signoff/chehalis_gzc.toml --only
  lock,design,bench,coverage,mutants`,
- the proofs that the three surviving mutants change no output
  (`make formal`, `tests/formal/README.rst`), and each proof once with a
  weakened property, which must fail,
- the flow through placement with its checks (`make flow`), and the
  floorplan check on the placed design and on a bad copy with a macro in
  the keep-out,
- `signoff run --early` on the placed database,
- the scan shift through every chain of the placed design, and once on a
  copy with a broken chain, which must fail,
- the four-state reset check in Icarus on the synthesized netlist, and once
  with the resets left unknown, which must fail,
- the withdrawn-shape check over the sources and the whole build.

A run takes about 40 minutes on 8 cores. `build/` may be a link to a
folder elsewhere. Every result is rebuilt from the committed files.

## Sign-off and hand-off

```
make signoff
```

This clones the committed state into `build/release`, builds it to GDS
(about 2 hours on 8 cores), and runs there `signoff run` in both modes, the
grid current density check (and its bad input), the scan shift simulation
on the routed netlist (and its bad input), the four-state reset check, the
floorplan check and the withdrawn-shape check, and writes the hand-off views.
`make views` writes the views of a routed run to `build/views`: GDS, LEF,
Liberty and SPEF for the slow, fast and typical corners, the netlist with
and without supply pins, and the SDC of the func mode.

`make flow-eco ECO_FROM=base` repairs the routed design's setup and hold by
sizing and pin swaps and reroutes the changed nets, as a run of its own
(`build/flow/eco`). Its sign-off is `signoff run signoff/chehalis_gzc.toml
-D variant=eco`.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | interface, plan, design review |
| `rtl/` | the design, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | reference model and vector generator |
| `tests/` | vectors, benches and bad inputs for the project's own checks |
| `flow/` | constraints by mode, ORFS settings, Tcl hooks, ECO and hand-off scripts |
| `scripts/` | withdrawn-shape, floorplan, scan shift, current density and four-state checks |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `runs/` | run table, run records and layout pictures |
