Run release2: make signoff with the closure settings
====================================================

Run ``release2`` is ``make signoff FLOW_CORES=8`` on a clean clone of commit
``292e471``: the RTL after the rework of ``rtl_rework.rst`` and the flow
settings of run ``b3`` (``closure.rst``). It started at 09:08 and the
make ended at about 14:10. The flow took 2 h 8 min to GDS (detailed routing
1 h 9 min, to no marker), and the sign-off command 2 h 40 min, of which DRC
took 5,862 s.

Verdict
-------

.. code-block:: text

   FAIL  slack        37 of 40 items passed, 262 s
           fail hold/func/fast_1p32V_m40C: -0.021099 ns (at least 0),
           u_lane0.u_desc_gen.stage1_width[1]$_DFFE_PP_/Q to
           u_lane0.u_desc_gen.g_buffer[0].data[2]$_DFF_P_/SCD; 4 of 21627 endpoints miss
   OPEN  rtl          4 of 6 items passed, 835 s
   PASS  drc          3 of 3 items passed, 5862 s
   SIGNOFF FAIL chehalis_gzc-base (not signed off): 25 passed; failed: slack,
   clocks, electrical; open: rtl, record

The clocks and electrical checks, and the setup items of slack, failed only
because their pending rows no longer had anything under them, and those rows
are now removed. Every other check passed: bench (13 of 13), coverage,
mutants, faults, gatesim, equiv, structure, crossings, placement, macros,
grid, antenna, routing, parasitics, corners, sdc, constrained, exceptions,
power, IR, DRC (the kit's main and extra rules, no density), LVS and goals.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run ``release``
     - Run ``release2``
   * - Setup, slow corner (WNS / failing endpoints)
     - -1.143 ns / 871
     - +0.039 ns / 0
   * - Hold, worst corner
     - -0.116 ns (slow)
     - -0.021 ns (fast, 4 endpoints)
   * - Slew, capacitance, fanout
     - 30, 28 and 4 pins over
     - none over
   * - Register clock slew, typical
     - 159.7 ps, 5 pins over 150
     - 129.0 ps
   * - Mean register clock arrival, slow
     - 2.17 ns
     - 2.80 ns
   * - Cells, routed, without fill
     - 64,623
     - 62,778
   * - Tie cells
     - 8,672
     - 2,204
   * - Standard-cell area, utilization of free rows
     - 1.219 mm2, 64.5%
     - 1.273 mm2, 67.4%
   * - IR drop
     - 0.13% (1.5 mV)
     - 0.13% (1.59 mV)
   * - Power at the workload (typical, estimate)
     - 61.4 mW
     - 65.8 mW

Own checks
----------

In the same ``make signoff``: the grid current check passed (worst 30.2% of
the limit, Metal1 judged at minimum width) and failed on the overloaded
copy; the scan shift passed through all eight chains of the routed netlist
(lengths 1,482 to 1,483 and 172, 10,549 scan flops) and failed on the broken
chain; the four-state check passed (2,479 cycles, no unknown control
output); the floorplan and withdrawn-shape checks passed; the views were
written and every read-back passed, with the netlist, SPEF and SDC within
2.1 ps of the sign-off slack in both modes at every corner, and each
read-back failed on its bad copy.

Open items
----------

The hold miss is on scan data inputs (``SCD``) at the fast corner. The flow
repaired hold to +0.06 ns on its global-route estimate, and extraction took
0.08 ns of it on these short paths. The ECO stage repairs it on the routed
layout (run ``eco2``, ``eco.rst``).

The ``rtl`` check now reads the RTL, which run ``release`` could not. It
reports 40 register bits and 64 SRAM inputs as differing, all next to
registers that synthesis removed (32 RTL registers without a partner). The
equivalence of the netlists and gate-level simulation pass. The cause was
not found in this pass, and the item is pending.
