# Chehalis-GZC

Chehalis-GZC is the gate-zoom controller of a long-range automotive lidar
receiver. It builds per-pixel TDC histograms for a 128-macropixel SPAD line
sensor, narrows the gates over up to two zoom passes per frame, and sends one
range result per pixel on an AXI4-Stream port. It is to be closed flat on
IHP SG13G2 at 136 MHz with ten `RM_IHPSG13_1P_256x32_c2_bm_bist` SRAMs.

No layout exists yet, so this page has no layout picture.

## Status

The design is not signed off, and it is not yet complete at RTL.

| Target | Specification | Measured |
| --- | --- | --- |
| Core clock, slow corner with OCV | 136 MHz | not run |
| Hold, fast corner | met | not run |
| Hit rate (`FIGURE hits_per_kcycle`) | at least 2,000 | not run |
| First pixel's descriptors (`turnaround_first_cycles`) | at most 20 | not run |
| Last pixel's descriptors (`turnaround_last_cycles`) | at most 300 | not run |
| Static IR drop per rail | at most 3% | not run |
| Withdrawn 256x64 shape in any netlist or DEF | none | not run |

What exists:

- `doc/interface.rst`: the ports, formats, ring fields, handshake, resets
  and the outcome wherever requests meet on one resource.
- `doc/plan.rst` and `doc/design_review.rst`: the implementation plan with
  its budgets, and the review table. The tests that the table names are
  planned testbench runs, and none of them has run yet.
- `model/`: the reference model and the vector generator, with a
  self-test of 21 hand-worked cases that passes.
- `tests/cases/`: vectors for five cases at each candidate count, generated
  by `model/gen_cases.py` (see `tests/cases/README.rst`).
- `rtl/`: the shared constants, the SRAM, clock-gate and synchronizer
  wrappers, and first versions of `gzc_bank_ctrl`, `gzc_hist_bank`,
  `gzc_desc_gen`, `gzc_desc_store`, `gzc_result_fmt`,
  `gzc_frame_seq`, `gzc_ring`, `gzc_finder`, `gzc_lane` and the top
  `chehalis_gzc`. None of these has been simulated as part of the top.
- `tb/`: a first version of the self-checking top-level testbench. It
  has never been compiled against the design.
- `flow/`: first OpenROAD-flow-scripts settings and constraints. They
  have never been run.

The whole top, with `gzc_finder`, passes Verilator lint without errors, and
`design.json` lists its files. What is missing: the sign-off configuration
`signoff/chehalis_gzc.toml`, the floorplan, power grid and scan scripts,
the macro-shape and floorplan checks, and every run. No testbench run,
synthesis or sign-off run has been made.

## Tools

The project needs OpenROAD-flow-scripts, Yosys, Verilator, Icarus Verilog,
KLayout, the IHP SG13G2 PDK in `$PDK_ROOT`, Python 3, and the machine's
`signoff` command, which is the project's sign-off. Only its `SIGNOFF PASS`
counts as signed off.

## Test

```
make test
```

This runs the reference model's self-test and checks that the committed
vectors match their generator. It is the test that CI runs (`.ci/run`).
The sign-off test command, `signoff run signoff/chehalis_gzc.toml --only
lock,design,bench`, cannot run until the RTL is complete.
