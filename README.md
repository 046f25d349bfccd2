# Chehalis-GZC

Chehalis-GZC is the gate-zoom controller of a long-range automotive lidar
receiver. It builds per-pixel TDC histograms for a 128-macropixel SPAD line
sensor, narrows the gates over up to two zoom passes per frame, and sends one
range result per pixel on an AXI4-Stream port. It is closed flat on IHP
SG13G2 at 136 MHz with ten `RM_IHPSG13_1P_256x32_c2_bm_bist` SRAMs, which
replace the five withdrawn 256x64 macros of the original plan.

![Routed layout of run release2](runs/release2_routed.png)

The picture is the routed GDS of run `release2` (Metal2 red, Metal3 green,
Metal4 blue, Metal5 orange, the grid's top metals grey): four histogram bank
pairs on the west, the two descriptor store macros on the north and south
edges, and the keep-out at the north-east corner.

## Status

The design is not signed off. Run `release2` (`make signoff` on a clean
clone of commit `292e471`) meets setup at every corner, the slew,
capacitance, fanout and clock slew limits, DRC, LVS, IR and every function
check. Hold misses by 0.021 ns on four scan data inputs at the fast corner,
and the `rtl` check reports 40 register bits and 64 SRAM inputs that it
cannot match to the RTL. Both stand in `signoff/pending`, with their causes
in `runs/release2.rst`. The ECO stage on that layout (run `eco2`,
`make flow-eco`) met hold at every corner (+0.029 ns at the fast corner) with
setup unchanged, and passed the timing, electrical, antenna, routing and
equivalence checks. Its DRC, LVS and IR were not run, and `make signoff`
does not include it yet.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Hit rate (`FIGURE hits_per_kcycle`) | at least 2,000 | 2,000 | sign-off bench, run `release2` |
| First pixel's descriptors (`turnaround_first_cycles`) | at most 20 | 18 | sign-off bench, run `release2` |
| Last pixel's descriptors (`turnaround_last_cycles`) | at most 300 | 266 | sign-off bench, run `release2` |
| Core clock, slow corner with OCV | 136 MHz | WNS +0.039 ns, no failing endpoint | sign-off, run `release2` |
| Hold, every corner | met | -0.021 ns at the fast corner, 4 endpoints; +0.029 ns slow, +0.005 ns typical | sign-off, run `release2` |
| Slew, capacitance, fanout, clock slew | within limits | none over; clock slew 129 ps (150 allowed) | sign-off, run `release2` |
| Static IR drop per rail | at most 3% | 0.13% (1.59 mV) on VDD | sign-off, run `release2` |
| DRC and LVS | clean | clean (the kit's main and extra rules; density not checked) | sign-off, run `release2` |
| Grid current against the kit's DC limits | within | 30.2% of the limit at worst (Metal1) | `make current-check`, run `release2` |
| Withdrawn 256x64 shape in any RTL, netlist, DEF or flow file | none | none found | `make macro-check`, run `release2` |
| Cells, nearest 32,000 with `CANDIDATES` in 2 to 4 | about 32,000 | 58,565 synthesized at C = 2, 62,778 routed (2,204 tie cells) | run `release2` |
| Utilization of the free area | 52% at the start | 53.6% at placement, 67.4% routed | runs `atd` and `release2` |
| Outline | die at most 2,789,300 um2, aspect 1.2 to 1.3 | 2,789,226 um2, 1.245 | sign-off goals, run `release2` |

Power at the workload is 65.8 mW at the typical corner (run `release2`), an
estimate, since it rests on the SRAM's Liberty model and zero-delay
activity.

What is closed:

- The interface, the plan, the review table and the integration notes in
  `doc/`.
- The RTL at full size with `CANDIDATES` = 2.
- The testbench (nine runs), with coverage above 90% of lines and branches
  and the mutant bars met, all run by the sign-off command and by CI. The
  three surviving mutants are proved to change no output (`make formal`).
- Floorplan, power grid, scan (eight chains), timing-driven placement, clock
  trees with SRAM clock taps, routing on Metal2 to Metal5 with no overflow,
  antenna repair, fill and GDS, all as scripts in `flow/`, with wire values
  correlated to the sign-off extraction (`make correlate`).
- The project's own checks: scan shift through every chain, four-state
  reset check, floorplan check, withdrawn-shape check, grid current
  density, view read-back, each shown to fail on a bad input.

What is open is listed in `signoff/pending`. Release 1.0 is not declared:
the release bars (`signoff run --release`) allow nothing open, and the
hold and `rtl` items are still open.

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

A run takes about 35 minutes on 8 cores (32 minutes in CI's run at `fab8985`). `build/` may be a link to a
folder elsewhere. Every result is rebuilt from the committed files.

## Sign-off and hand-off

```
make signoff
```

This clones the committed state into `build/release`, builds it to GDS
(about 2 hours 10 minutes on 8 cores), and runs there `signoff run` in both
modes (2 hours 40 minutes), the
grid current density check (and its bad input), the scan shift simulation
on the routed netlist (and its bad input), the four-state reset check, the
floorplan check and the withdrawn-shape check, writes the hand-off views and
reads each back (`make views-readback`, and `views-readback-bad` on bad
copies).
`make views` writes the views of a routed run to `build/views`: GDS, LEF,
Liberty and SPEF for the slow, fast and typical corners, the netlist with
and without supply pins, and the SDC of the func and shift modes.
`make correlate` times a routed database as the sign-off command does and
compares the two, and `make cell-area` counts cells and the utilization of
the free rows at each stage.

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
