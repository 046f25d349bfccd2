Run ci: the bank update's bin select
====================================

Run ``ci`` is the flow of run ``base`` on a fresh clone of ``9cd30fd``,
made by ``make test`` with ``FLOW_CORES`` = 6 and ``CANDIDATES`` = 2. It is
the first placement of RTL that passes the testbench after the timing
changes of ``83f33f7``, ``5c57055`` and ``36fb1c6``.

Cause and fix
-------------

Commit ``83f33f7`` selected the hit's bin in the bank update with a variable
part-select (``base_word[s2_bin*16 +: 16]``, and the same form on the left of
the write-back). The Verilator bench passed, but the sign-off command's
mutant check failed its clean run on the RTL as Yosys reads it:

.. code-block:: text

   error run: with no mutant on, run test=workload of chehalis_gzc_tb does
   not pass on the RTL as Yosys reads it: BENCH FAIL (3528 errors), after:
   ERROR 20273.1 ns cycle 2756 [workload] lane 2 descriptor 0 of its
   turnaround: expected 0b505090, got 00000000

Synthesis reads the RTL the same way, so the netlists of runs ``base`` and
``t3`` carry that reading. Commit ``9cd30fd`` writes the select as constant
slices under a loop, which both tools read alike, and the mutant check then
passes. The same change shortened the bank update's placed path.

Results
-------

.. code-block:: text

   final |  80 | 1167 | 537 | 0 | 298 | +0.7% | -0.315 | -22.5 | ...
   worst slack max -0.317
   tns max -28.386
   check utilization of free area: ok 55.5% of 1.890 mm2 (target 52 +- 5)
   check_floorplan: every check passed

.. list-table::
   :header-rows: 1

   * - Figure
     - ``base`` (``36fb1c6``)
     - ``ci`` (``9cd30fd``)
   * - WNS (ns)
     - -1.27
     - -0.32
   * - TNS (ns)
     - -997
     - -28
   * - Worst path
     - bank pass index to update
     - bank pass index to update
   * - Utilization of the free area after repair
     - 55.6%
     - 55.5%

The worst setup path is still the bank controller's pass index into the
update register (-0.32 ns), and the SRAM data inputs miss hold by about
0.43 ns before the clock tree, as the plan expects. The run used 6 threads,
so it does not repeat run ``base``'s 8-thread placement exactly. Clock
tree, routing and hold repair were not run.

Run head
--------

Run ``head`` placed ``f3dfa66``, which adds the three changes measured in
run ``t3`` (bank decode and valid-bit lookup, finder result ready,
formatter lane grant) to ``9cd30fd``. At 6 and at 8 threads it gave the same
result, WNS -1.214 ns and TNS -182.8 ns, with the worst path from the bank
controller's forwarding flag into the finder's pair sums:

.. code-block:: text

   Startpoint: u_lane0.u_bank_ctrl.s2_forward$_DFFE_PP_
   Endpoint: u_lane0.u_finder.pair_high[15]$_DFFE_PP_
                                    -1.21   slack (VIOLATED)

Because run ``t3`` judged those changes on a netlist with the misread bin
select, and the corrected RTL without them placed at -0.32 ns, the changes
were backed out in ``5db6376``.
