# Chehalis-GZC

Chehalis-GZC is the gate-zoom controller of a long-range automotive lidar
receiver. It builds per-pixel TDC histograms for a 128-macropixel SPAD line
sensor, narrows the gates over up to two zoom passes per frame, and sends one
range result per pixel on an AXI4-Stream port. It is closed flat on IHP
SG13G2 at 136 MHz with ten `RM_IHPSG13_1P_256x32_c2_bm_bist` SRAMs, which
replace the five withdrawn 256x64 macros of the original plan.

![Placed layout of run base2](runs/base2_place.png)

The picture is placement run `base2`: four histogram bank pairs on the west,
the two descriptor store macros on the north and south edges, lanes 0 and 1
in the north channel, lanes 2 and 3 in the south channel, and the keep-out
hatched at the north-east corner. `runs/base.rst` gives the colour key
(lane 0 blue, lane 1 green, lane 2 orange, lane 3 purple, formatter red).

## Status

The design is not signed off. It passes its testbench and the sign-off
command's function checks, and it has been taken through placement, where
setup at the slow corner is within the placement target of -0.37 ns. No
clock tree, hold repair, routing or layout sign-off run exists yet.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Hit rate (`FIGURE hits_per_kcycle`) | at least 2,000 | 2,000 | bench `test=workload` |
| First pixel's descriptors (`turnaround_first_cycles`) | at most 20 | 18 | bench `test=workload` |
| Last pixel's descriptors (`turnaround_last_cycles`) | at most 300 | 266 | bench `test=workload` |
| Withdrawn 256x64 shape in any RTL, netlist, DEF or flow file | none | none found | `make macro-check` over `build/` in CI's run `ci` |
| Cells, nearest 32,000 with `CANDIDATES` in 2 to 4 | about 32,000 | 54,495 at C = 2 (43,403 without buffers and ties) | synthesis `c2` |
| Core clock, slow corner with OCV | 136 MHz | placed WNS -0.32 ns, TNS -28 ns, ideal clocks (target for placement -0.37 ns) | placement `base2` |
| Utilization of the free area | 52% at the start | 52.2% before repair (run `base`), 55.5% after repair | placement `base2` |
| Hold, fast corner | met | not run | |
| Static IR drop per rail | at most 3% | not run | |
| DRC and LVS | clean | not run | |

Bench figures are from `make bench` at commit `bf80ac9` (the same since
`5c57055`, whose finder adds one cycle to each pixel's result). The cell counts and the
placement runs are listed in `runs/README.rst` with their commits.

What is closed:

- The interface, the plan and the review table in `doc/`. Every testbench
  run that the review table names exists and passes.
- The RTL at full size, `CANDIDATES` = 2, chosen from the first synthesis
  (54,495 cells at C = 2, 102,903 at C = 3, 113,404 at C = 4).
- The testbench (nine runs, about 10 s of simulation in all), with coverage
  above 90% of lines and branches and 26 of 30 mutants caught.
- The floorplan, power grid, scan (eight chains, seven on `clk` and one on
  `ring_clk`) and placement scripts, and the checks that CI runs on them.
- `signoff run --early` on the placed database: lock, sdc, constrained and
  exceptions pass.

What is open:

- Timing after the clock tree. Placed setup has 0.05 ns of margin against
  the placement target, with the bank controller's event decode into its
  update as the worst path, and the SRAM data inputs miss hold by about
  0.43 ns until the clock tree and hold repair exist (`runs/ci.rst`).
- The cell count is 70% above the specification's estimate at the smallest
  legal `CANDIDATES`, so the outline (core 1,843.2 x 1,474.2 um, derived in
  `doc/plan.rst`) is larger than the plan's first estimate.
- Clock trees, hold repair, routing, GDS, the full sign-off run, the scan
  shift simulation and the hand-off views. RTL is not frozen.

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
- the flow through placement with its checks (`make flow`), which stops on
  an unconstrained endpoint, a constraint that matches nothing, an illegal
  macro or an unconnected supply, and the floorplan check on the placed
  design and on a bad copy with a macro in the keep-out,
- `signoff run --early` on the placed database,
- the four-state reset check in Icarus on the synthesized netlist, and once
  with the resets left unknown, which must fail,
- the withdrawn-shape check over the sources and the whole build.

A run takes about 25 minutes on 8 cores. `build/` may be a link to a
folder elsewhere; every result is rebuilt from the committed files.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | interface, plan, design review |
| `rtl/` | the design, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | reference model and vector generator |
| `tests/` | vectors, bad inputs for the project's checks, the four-state check |
| `flow/` | constraints by mode, ORFS settings and Tcl hooks |
| `scripts/` | withdrawn-shape, floorplan and four-state checks |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table, run records and the layout picture |
