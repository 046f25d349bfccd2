Run release4: make signoff from a clean checkout
=================================================

Run ``release4`` is ``make signoff FLOW_CORES=8`` on a clean clone of
``98eef1f``, started with an empty build folder. It is the full path that
the README gives for a rebuild: synthesis to routed GDS, the ECO stage on
the routed base database, the sign-off command on the ECO's layout, and the
project's own checks and views. Nothing was copied in from an earlier run.

.. list-table::
   :header-rows: 1

   * - Step
     - Start (UTC)
     - Time
   * - Synthesis to GDS (``flow-finish``)
     - 23:47
     - 1 h 01 min
   * - ECO stage (``flow-eco``)
     - 00:48
     - 25 min
   * - ``signoff run -D variant=eco``
     - 01:13
     - 50 min (DRC 2,977 s, with the kit's extra rules)
   * - Own checks and views (``make -k signoff-checks``)
     - 02:04
     - 16 min

The machine was faster than in run ``release3`` (1 h 58 min to GDS, DRC
6,300 s), at the same thread count.

Verdict
-------

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 117 s
   PASS  slack        39 of 39 items passed, 121 s
   PASS  clocks       16 of 16 items passed, 261 s
   PASS  routing      6 of 6 items passed, 455 s
   PASS  ir           2 of 2 items passed, 504 s
   PASS  rtl          7 of 7 items passed, 543 s
   PASS  lvs          10 of 10 items passed, 732 s
   PASS  drc          3 of 3 items passed, 2977 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS chehalis_gzc-eco: 30 passed; not applicable: lock, frozen, rebuilt, levels

The ``lock`` check is not applicable in a clone, which has no copy of the
locked limits beside it. The DRC ran the kit's main and extra rules (590
rules in the main deck) and found nothing, and density was not checked.

The release bars were then run on the same database at the same commit,
from a checkout of ``98eef1f`` that has the locked limits beside it:

.. code-block:: text

   signoff run signoff/chehalis_gzc.toml -D variant=eco --release --out build/signoff/release4
   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 731 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS chehalis_gzc-eco: 31 passed; not applicable: frozen, rebuilt, levels
   real 12m44.986s

Under ``--release`` the sign-off command leaves the kit's extra DRC rules
out for a design of over 10,000 cells, so the extra rules on this layout
come from the plain run above.

Same layout as run eco3
-----------------------

The ECO stage made the same edits as run ``eco3``:

.. code-block:: text

   ECO: buffered the clock of u_lane1.u_bank_ctrl.capture_data\[23\]$_DFF_P_/CLK
   ECO: buffered the clock of u_lane1.u_bank_ctrl.capture_data\[22\]$_DFF_P_/CLK
   [INFO RSZ-0032] Inserted 34 hold buffers.
   ECO: buffered u_lane0.u_bank.u_sram_lo.u_macro/A_DOUT[12]
   ECO: 69 nets to route again
   [INFO GRT-0015] Inserted 16 diodes.

Every figure of the sign-off command equals the one recorded from run
``eco3`` in ``runs/signoff.csv`` to the digits it prints, and the picture
of the routed GDS (``flow/image_gds.py``) is byte for byte the same file as
``runs/eco3_routed.png``. The flow therefore rebuilt run ``eco3``'s layout
from the committed files.

.. list-table:: Sign-off figures, run ``release4``
   :header-rows: 1

   * - Figure
     - Slow
     - Typical
     - Fast
   * - Setup slack, func (ns)
     - +0.207
     - +1.851
     - +2.437
   * - Hold slack, func (ns)
     - +0.032
     - +0.069
     - +0.031
   * - Setup slack, shift (ns)
     - +5.914
     - +6.467
     - +6.764
   * - Hold slack, shift (ns)
     - +0.032
     - +0.069
     - +0.031

The worst setup path at the slow corner runs from
``u_lane3.u_bank_ctrl.read_data_q[10]`` to ``u_lane3.u_finder.stage_half[64]``.
Clock slew is 102.57 ps at the typical corner (150 allowed), IR drop 0.19%
on VDD (2.31 mV) and 0.14% on VSS, power 66.66 mW at the typical corner on
the workload run, wire 4.064 m, cell area 1.279 mm2.

Own checks
----------

The project's checks in ``make signoff`` ran on the ECO's layout with the
sign-off folder of the plain run, and all passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Grid current (``make current-check``)
     - pass, 45.4% of the Metal1 limit at worst (a segment off any wire,
       judged at the minimum width), 27.9% on a wire
   * - Grid current, overloaded copy
     - failed, as it must (11 failures)
   * - Scan shift
     - pass, 8 chains and 10,541 scan flops
   * - Scan shift, chain with a skipped stage
     - failed on chain 3 and the total length, as it must
   * - Four-state reset check (synthesized netlist)
     - pass
   * - Floorplan check (placed database)
     - pass, 10 macros, 8 chains, every flop on a chain
   * - Withdrawn-shape check
     - pass, 224 files under ``rtl``, ``flow``, ``design.json`` and
       ``build``
   * - Views (``make views``)
     - written; the LEF has no instance, wire or pin in the keep-out on
       Metal1 to Metal5
   * - GDS read-back
     - pass (top cell, outline equal to the LEF's size, 335 of 335 pin
       labels, 333 signal pins with antenna areas)
   * - LEF and Liberty read-back, slow, typical and fast
     - pass, model minus flat at most 0.0002 ns in setup and hold at every
       port (0.020 allowed)
   * - Netlist, SPEF and SDC read-back in OpenSTA, both modes, three
       corners
     - pass, within 0.0027 ns of the sign-off slack (0.147 allowed)
   * - Each read-back on its bad copy
     - failed, as it must (missing label, wrong SIZE, moved arc, halved
       capacitance)

Run release5: the ECO fix from a clean checkout
-----------------------------------------------

Commit ``284d4d4`` changes the ECO script after the release (run record
"Runs xcts_base and xcts_try1 to xcts_try3", section Run xclone). Run
``release5`` is ``make signoff FLOW_CORES=8`` on a clean clone of that
commit, started at 02:41 with an empty build folder, while other runs used
the remaining cores.

.. list-table::
   :header-rows: 1

   * - Step
     - Start (UTC)
     - Time
   * - Synthesis to GDS (``flow-finish``)
     - 02:41
     - 1 h 03 min
   * - ECO stage (``flow-eco``), 34 hold buffers, 73 nets rerouted
     - 03:44
     - 26 min
   * - ``signoff run -D variant=eco``
     - 04:10
     - 54 min (DRC 3,180 s, with the kit's extra rules)
   * - Own checks and views
     - 05:04
     - 20 min

.. code-block:: text

   ECO: 73 nets to route again
   PASS  routing      6 of 6 items passed, 423 s
   PASS  lvs          10 of 10 items passed, 671 s
   PASS  drc          3 of 3 items passed, 3180 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS chehalis_gzc-eco: 30 passed; not applicable: lock, frozen, rebuilt, levels

The base database is the one of run ``release4``, and the ECO made the same
edits. It also cleared and rerouted the two leaf clock nets that lost a far
sink and the two new nets, which the old script left to the router. The
figures moved in the fifth digit: setup +0.20648 ns at the slow corner
(+0.20654 ns in run ``release4``), hold +0.030901 ns at the fast corner
(+0.030889 ns), power 66.662 mW (66.661 mW). The release bars at
``284d4d4`` passed on the same ECO layout, built by ``make flow-eco`` at
that commit on run ``release4``'s base database (31 checks, 670 s).

The project's own checks in that run gave the same results as in run
``release4``: grid current 45.4% of the Metal1 limit at worst (27.9% on a
wire), scan shift through 8 chains and 10,541 flops, the four-state reset
check, the floorplan and withdrawn-shape checks, and every view read-back
(GDS, the LEF and Liberty at three corners within 0.0002 ns of the flat
block, the netlist, SPEF and SDC within 0.0027 ns of the sign-off slack)
passed, and each bad input failed.
