Runs release3 and eco3: the ECO stage inside make signoff
==========================================================

Run ``release3`` is ``make signoff FLOW_CORES=8`` on a clean clone of
``8aaabbf``. That commit adds the ECO stage to ``make signoff``, wires the
constant register fields that left the ``rtl`` check open in run
``release2`` (commit ``fac7b25``, run record "RTL rework: register arrays
and control fanout", section Constant registers), and has an empty pending
list.

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - Time
   * - Synthesis to GDS (``flow-finish``)
     - 15:38
     - 1 h 58 min
   * - ECO stage (``flow-eco``), 18 hold buffers, 62 nets rerouted
     - 17:36
     - 53 min
   * - ``signoff run -D variant=eco``
     - 18:29
     - 2 h 01 min (DRC 6,300 s)

Verdict
-------

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 204 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_lane0.u_bank.u_sram_lo.u_macro/A_DOUT[12] 66.41 fF (at most 64)
   FAIL  clocks       14 of 16 items passed, 435 s
           fail slew/func/typ_1p20V_25C: 154.65 ps (at most 150), u_lane1.u_bank_ctrl.capture_data[22]$_DFF_P_/CLK; 1 of 10541 pins over
   PASS  rtl          7 of 7 items passed, 889 s
   PASS  lvs          10 of 10 items passed, 1100 s
   PASS  drc          3 of 3 items passed, 6300 s
   SIGNOFF FAIL chehalis_gzc-eco (not signed off): 27 passed; failed: clocks, electrical, record; not applicable: lock, frozen, rebuilt, levels

The ``shift`` mode failed the same two items on the same pins. The
``record`` check failed because the committed figures of
``chehalis_gzc-eco`` were still those of the first ECO run (setup -1.0098 ns
recorded against +0.2067 ns measured, wire length 4.3289 m against
4.0634 m), and 13 of the main figures had never been recorded. The ``lock``
check is not applicable in a clone, which has no copy of the locked limits
beside it. The ``rtl`` check passed with every item, which closes the item
that was open since run ``release``.

.. list-table:: Sign-off figures, run ``release3`` (ECO layout)
   :header-rows: 1

   * - Figure
     - Slow
     - Typical
     - Fast
   * - Setup slack (ns)
     - +0.207
     - +1.850
     - +2.437
   * - Hold slack (ns)
     - +0.032
     - +0.069
     - +0.031

Setup at the slow corner was +0.304 ns in the ECO's own timing before
repair, against +0.039 ns in run ``release2``. The wired constant fields
removed eight flops (10,541 registers), and the new placement met timing
with more room. Placed cells 62,766, cell area 1.278 mm2, utilization
65.3% in the sign-off command's terms, wire 4.063 m, IR drop 0.19%
(2.31 mV), power 66.6 mW at the typical corner.

The project's checks in ``make signoff`` passed: grid current 45.4% of the
Metal1 limit at worst (a segment off any wire, judged at the minimum
width), scan shift through 8 chains and 10,541 flops, the four-state reset
check, the floorplan and withdrawn-shape checks, and each bad input failed.

Causes and fix
--------------

The clock pin is 1,083 um from the ``sg13g2_buf_16`` that drives its leaf
net, which holds five other registers within 60 um of each other. The
capacitance miss is a 400 um net from an SRAM output to the single
register that samples it. Neither pin was over its limit in run
``release2``, whose placement differs.

Commit ``a712c84`` adds two steps to the ECO script, ahead of and after the
timing repair. Every register clock pin over 800 um from its leaf driver
gets a buffer of the driver's kind half way, and every pin over its
capacitance limit in the ECO's timing (the sign-off extraction) gets an
``sg13g2_buf_4`` beside it. ``repair_design`` cannot do the second, because
it stops on a routed net (``RSZ-0074``, seen in the first attempt of this
run). The threshold of 800 um lies below the two far pins of run
``release3`` (1,083 and 989 um) and above every other register's distance
except those two.

Run ``eco3`` is ``make flow-eco
ECO_SOURCE=build/release/build/flow/base/results FLOW_CORES=8`` at
``a712c84`` on run ``release3``'s routed base database, which is the
database that ``make signoff`` at ``a712c84`` builds, since nothing before
the ECO stage changed:

.. code-block:: text

   ECO: buffered the clock of u_lane1.u_bank_ctrl.capture_data\[23\]$_DFF_P_/CLK
   ECO: buffered the clock of u_lane1.u_bank_ctrl.capture_data\[22\]$_DFF_P_/CLK
   [INFO RSZ-0032] Inserted 34 hold buffers.
   ECO: buffered u_lane0.u_bank.u_sram_lo.u_macro/A_DOUT[12]
   ECO: 69 nets to route again
   [INFO GRT-0015] Inserted 16 diodes.

Detailed routing ended with no marker and no antenna violation after one
round of diodes. The stage took 64 minutes, from 19:06 to 20:10. The scan
shift passed on its layout (8 chains, 10,541 flops).

Sign-off of run eco3
--------------------

The first sign-off of run ``eco3`` ran at ``a712c84`` with the release
bars (``signoff run signoff/chehalis_gzc.toml -D variant=eco --release
--out build/signoff/release``, 1,485 s). Every check passed except
``record``:

.. code-block:: text

   FAIL  record       5 of 6 items passed, 0 s
           fail listed: 13 figures are not in runs/signoff.csv (--record writes them): bench_hits_per_kcycle, bench_turnaround_first_cycles, bench_turnaround_last_cycles, cell_area_um2, core_area_um2 and 8 more
   SIGNOFF FAIL chehalis_gzc-eco (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, levels

The four figures that had been recorded lay within their bounds. The
checks that make the 17 main figures were then run on the same layout with
``--record`` (``--only bench,coverage,mutants,size,crossings,placement,routing,power,ir,parasitics,slack,clocks,constrained,exceptions,goals,record``,
all passed), and the file was committed as ``60b4e41``. The release bars at
that commit:

.. code-block:: text

   signoff run signoff/chehalis_gzc.toml -D variant=eco --release --out build/signoff/release2nd
   PASS  electrical   19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  slack        39 of 39 items passed
   PASS  rtl          7 of 7 items passed, 924 s
   PASS  lvs          10 of 10 items passed, 1151 s
   PASS  drc          3 of 3 items passed, 1292 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS chehalis_gzc-eco: 31 passed; not applicable: frozen, rebuilt, levels
   exit 0 after 1383 s

.. list-table:: Sign-off figures, run ``eco3``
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
   * - Recovery slack, shift (ns)
     - +2.949
     - 
     - 
   * - Hold slack, shift (ns)
     - +0.032
     - +0.069
     - +0.031

The shift row was first given as setup slack, but +2.949 ns is the
recovery check of ``rst_n`` in the shift mode. Setup in the shift mode is
+5.914 ns at the slow corner on the same layout (run record "Run
release4").

Clock slew is 102.6 ps at the typical corner (150 allowed), against
154.65 ps in run ``release3``. Placed cells 62,777, cell area 1.279 mm2,
67.6% of the free rows (``make cell-area``), wire 4.064 m, IR drop 0.19%
(2.31 mV), power 66.7 mW at the typical corner, workload energy 11.3 uJ.
DRC took 6,300 s in run ``release3`` and 1,292 s here, because the release
bars leave the kit's extra rules out for a design of over 10,000 cells
(``note: the kit's extra rules were not run: this is a release of over
10,000 cells``). The extra rules were therefore last run, clean, on run
``release3``'s ECO layout, which differs from run ``eco3`` by the ECO's
buffers and the nets it rerouted.

The project's checks on the layout of run ``eco3``, with the sign-off
folder of the passing run (``make current-check current-check-bad
views-readback views-readback-bad SIGNOFF_OUT=build/signoff/release2nd
VIEWS_SIGNOFF=build/signoff/release2nd``, ``make scan-shift`` and ``make
views``):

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
   * - Views (``make views``)
     - written; the LEF has no shape in the keep-out on Metal1 to Metal5
   * - GDS read-back
     - pass (top cell, outline equal to the LEF's size, 335 pin labels)
   * - LEF and Liberty read-back, slow, typical and fast
     - pass, model minus flat at most 0.0001 ns in setup and hold at every
       port (0.020 allowed)
   * - Netlist, SPEF and SDC read-back in OpenSTA, both modes, three corners
     - pass, within 0.0027 ns of the sign-off slack (0.147 allowed)
   * - Each read-back on its bad copy
     - failed, as it must (missing label, wrong SIZE, moved arc, halved
       capacitance)

The four-state reset check, the floorplan check and the withdrawn-shape
check ran in run ``release3`` on the same synthesized netlist and
placement, and passed.
