Runs cts1, d200, d200m and g1: clock trees and global routing
===============================================================

These runs took the placed design of run ``base2`` through the clock tree and
global routing for the first time. Each was made at commit ``768ec75`` or
its working tree, with 8 threads (``cts1``, ``g1``) or 6 (``d200``,
``d200m``). ``cts1`` and ``g1`` lived in ``build/flow/base`` and
``build/flow/g1``.

SRAM clock taps
---------------

The SRAM clock pins are taken off ``clk`` before the tree is built
(``flow/cts_pre.tcl``). Afterwards each SRAM gets its own ``sg13g2_buf_4``
just outside its pin-edge halo, fed from the buffer of the ungated tree
that brings it nearest 0.5 ns ahead of the registers' mean arrival at the
slow corner (``flow/cts_post.tcl``). Every SRAM took the first candidate:

.. code-block:: text

   Mean register arrival at the slow corner: 2.803 ns, SRAM target 2.303 ns
     u_lane0.u_bank.u_sram_hi.u_macro from clkbuf_leaf_14_clk (88 um): 2.286 ns, 0.517 ns early
   SRAM clock u_lane1.u_bank.u_sram_hi.u_macro: 0.476 ns early at slow, 0.179 ns early at fast

With the taps, hold repair at both corners closed every SRAM input, and no
hold miss was left after the tree (+0.025 ns in ``cts1``).

Causes and fixes
----------------

``cts1`` (a buffer every 100 um on the trunk) ended at WNS -0.578 ns with
TNS -2.16 ns. Its worst path, the bank's forwarding flag into the finder's
``pair_low``, ran through 30 ``rebuffer`` cells of ``sg13g2_buf_1`` in a
row, 3.1 ns of delay that setup repair had strung on it and then given up
on. The post-tree hook now removes chains of four or more ``rebuffer`` cells
and repairs once more.

``d200`` (200 um) was stopped while repairing. Its worst path was
``scan_en`` into the test enable of a clock gate (-0.95 ns): after the tree
the gates are clocked about 0.5 ns before the registers, and ``scan_en`` was
timed at 136 MHz with its 2 ns input delay and a fanout tree to 9,915 flops.
``scan_en`` never changes inside either mode, so the flow SDC now gives its
paths six core periods, within one 50 ns shift period. Sign-off holds it by
case analysis in both modes.

``d200m`` is the whole flow again with both fixes and 200 um. It reached
the tree with a mean register arrival of 2.33 ns (2.80 ns at 100 um), which
leaves less latency to derate, and removed 66 chained cells.

``g1`` is global routing on the database of ``cts1``. It had no overflow
with the layer adjustments of 0.65, 0.5, 0.15 and 0.15 on Metal2 to Metal5,
and antenna repair put in 159 diodes after the 440 at the SRAM inputs.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          202623        122413           60.41%             0 /  0 /  0
   Metal3          350780        213395           60.83%             0 /  0 /  0
   Metal4          497737        114154           22.93%             0 /  0 /  0
   Metal5          596411        155685           26.10%             0 /  0 /  0

Results
-------

Timing is at both corners with placement parasitics (global-route
parasitics for ``g1``), 5% derates and the sign-off uncertainties.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Mean clock arrival, slow (ns)
   * - ``cts1``
     - clock tree, repaired
     - -0.578
     - -2.16
     - +0.025
     - 2.80
   * - ``d200``
     - clock tree, stopped in repair
     - -0.95
     - -23
     - not reached
     - 2.33
   * - ``d200m``
     - clock tree, repaired
     - -0.09
     - -0.23
     - +0.05
     - 2.33
   * - ``g1``
     - global route, repaired
     - -0.199
     - -0.38
     - +0.036
     - 2.80

After ``cts1`` the SRAM write and read enables broke the SRAM's 0.6 ns
input slew limit (up to 1.23 ns), and three store outputs stood at their
0.06 pF limit. The tree step runs no design repair, and global routing's
repair did not clear them all: on ``g1``'s database 27 SRAM inputs still
had edges over 0.5 ns, the worst a write enable at 1.86 ns on a 1.1 mm net
from an ``sg13g2_buf_1`` with eight loads.

.. code-block:: text

   u_lane3.u_bank.u_sram_lo.u_macro/A_WEN    0.60    1.86   -1.26 (VIOLATED)

A further ``repair_design`` on that database mended them, but it also split
the nets whose loads are mostly antenna diodes (fanout 28 on one net, 20 of
them diodes), and WNS fell to -1.05 ns. ``flow/grt_post.tcl`` instead gives
the SRAM pins of each such net an ``sg13g2_buf_4`` of its own outside the
pin-edge halo and repairs hold once more. On ``g1``'s database that left no
slew miss, WNS -0.20 ns and hold +0.04 ns, with two nets 0.02 pF over their
0.30 pF limit because of their antenna diodes. ``insert_buffer`` crashed in
the detailed placer there, and a second incremental route crashed the global
router, so the hook makes the buffers through the database and runs one
incremental route. No run in this record was routed in detail.
