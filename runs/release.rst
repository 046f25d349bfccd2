Run release: the first full pass to GDS and sign-off
=====================================================

Run ``release`` is ``make signoff`` on a clean clone, at 8 threads. The clone
was made at ``8edeb54`` and fast-forwarded to ``e3f2943`` during placement.
The commits between them changed only the post-global-route hook and its
setting, a run record and the sign-off file's run name, none of which an
earlier stage reads, so every stage saw the inputs of ``e3f2943``. The clone
has no locked limits beside it, so the sign-off command's ``lock`` check
printed N/A there. The lock is compared in CI.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (min)
     - Result
   * - Synthesis
     - 1.4
     - 54,468 cells at ``CANDIDATES`` = 2
   * - Floorplan, placement and repair
     - 17
     - WNS -0.397 ns, TNS -18.3 ns, ideal clocks
   * - Clock tree and repair
     - 14
     - WNS -0.09 ns, TNS -0.23 ns, hold +0.05 ns
   * - Global routing and repair
     - 15.5
     - no overflow, WNS -0.22 ns, TNS -0.91 ns, hold +0.04 ns
   * - Detailed routing and antenna repair
     - 68
     - 19,559 markers after the first pass, none after the eighth
   * - Final report and GDS
     - 6
     - 64,022 cells, 1.714 mm2 of standard cells

Timing up to global routing is at both corners with the flow's estimates.
Global routing used 60.0% of Metal2, 61.2% of Metal3, 22.6% of Metal4 and
26.0% of Metal5. Antenna repair put in 148 diodes at global routing and 23
after detailed routing, beside the 440 at the SRAM inputs. After global
routing 25 SRAM input nets were given their own buffer for slew.

Sign-off
--------

The sign-off command read the routed design with its own extraction, in which
the slow corner has 12% more capacitance than the flow's nominal rules:

.. code-block:: text

   FAIL  slack        32 of 39 items passed, 191 s
           fail setup/func/slow_1p08V_125C: -1.1434 ns (at least 0), u_lane1.u_bank_ctrl.bank_write$_DFF_PN0_/Q to u_lane1.u_finder.pixel_allow$_DFF_PN0_/D; 871 of 20464 endpoints miss, by 301.6 ns in all
           fail hold/func/slow_1p08V_125C: -0.11563 ns (at least 0), u_lane1.u_bank_ctrl.bank_write_data[45]$_DFF_P_/Q to u_lane1.u_bank.u_sram_hi.u_macro/A_DIN[13]; 7 of 20359 endpoints miss, by 0.2965 ns in all
           fail hold/func/fast_1p32V_m40C: -0.052501 ns (at least 0), ...; 12 of 20359 endpoints miss, by 0.1965 ns in all
   FAIL  electrical   3 of 19 items passed, 183 s
           fail slew/func/slow_1p08V_125C: 30 pins over; worst _64820_/A0 3.065 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 28 pins over; worst fanout11462/X 380.5 fF (at most 300)
           fail fanout/func/slow_1p08V_125C: 4 pins over; worst clkbuf_0_ring_clk_regs/X 16 (at most 8)
   FAIL  clocks       14 of 16 items passed, 387 s
           fail slew/func/typ_1p20V_25C: 159.71 ps (at most 150), u_lane1.u_bank_ctrl.capture_data[23]$_DFF_P_/CLK; 5 of 9915 pins over
   ERROR rtl          0 of 1 items passed, 101 s
   PASS  ir           2 of 2 items passed, 766 s
   PASS  routing      6 of 6 items passed, 824 s
   PASS  lvs          10 of 10 items passed, 1135 s
   PASS  drc          3 of 3 items passed, 7370 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL chehalis_gzc (not signed off): 24 passed; failed: rtl, slack, clocks, electrical, record

Bench, coverage, mutants, structure, equivalence with the synthesized
netlist, gate-level simulation, crossings, constraints, exceptions, power,
antennas, the grid, the macros and the goals passed as well. DRC ran the
kit's main and extra rules (two hours) without density. Static IR drop is
1.5 mV (0.13%) on VDD. The clone's commit had no pending list and no
recorded figures, so the verdict is FAIL. Every failing item now stands in
``signoff/pending``.

The project's own checks in the same run:

.. code-block:: text

   Metal1     VDD       0.0486    0.16 um    0.3038       1   30.4%  (138.65, 476.615) (on no wire or pin)
   check_current: every segment and via is within its limit
   current-check-bad: the check failed on the overloaded grid, as it must
   scan_shift: PASS, 8 chains and 9915 scan flops of .../release/build/flow/base/results/6_final.odb
   scan-shift-bad: the check failed on chain 3, as it must
   xcheck: PASS
   check_floorplan: every check passed
   check_macros: PASS
   views: every view is in build/views

The scan shift passed on the routed netlist with its clock tree. The views
(GDS, LEF, both netlists, and SPEF and Liberty at the slow, fast and typical
corners, and the func SDC) were written, and none of them was read back by
another tool in this run. ``make signoff`` ended with an error only because
the sign-off verdict was FAIL. It took about 4 hours 30 minutes, of which
the full sign-off run took 2 hours 3 minutes, most of it in DRC.

Causes
------

The setup miss is mostly wire that the flow did not see. The flow's
estimates and the final report use the platform's nominal resistance and
capacitance, and the final report read -0.58 ns and TNS -78 ns on the same
layout. The long nets of the block are driven by small cells: the worst path
runs through an ``sg13g2_nand3_1`` that drives 0.15 pF with a 2.07 ns edge,
and the reset and bank-write fanout trees that placement repair built are
chains of ``sg13g2_buf_1`` with edges of 1.2 to 1.7 ns. The same weak drivers
make the slew and capacitance misses. The fanout misses are the top buffers
of two clock trees (16 loads), which the tree builder does not hold to
``CTS_CLUSTER_SIZE``, and the clock slew miss is five leaf pins at 160 ps.

The hold misses are SRAM data inputs of lane 1, whose hold time is 0.69 ns at
the slow corner. The flow repaired them to +0.04 ns at global routing, and
extraction took that margin away.

The ``rtl`` check could not read the RTL: its SystemVerilog reader turns the
register arrays into memories (``$mem_v2``), which the flow's synthesis keeps
as flops with ``--no-implicit-memories``, and its fallback reader does not
accept package imports. This is listed as a tool item. The gate-level run of
the testbench on the final netlist and the equivalence of the final and
synthesized netlists both passed.

Next steps
----------

- Scale the flow's slow-corner wire capacitance to the sign-off rules, so
  that placement, tree and route repair see the loads that sign-off times.
- Keep ``sg13g2_buf_1`` out of fanout repair, so that long nets get drivers
  that can carry them.
- Split the two 16-load tree buffers after the tree is built.
- Repeat the ECO stage (``make flow-eco``), which on this layout took setup
  from -1.14 ns to -0.76 ns by sizing alone before routing.
