Run release7: release 1.1 from a clean checkout
===============================================

Run ``release7`` is ``make signoff FLOW_CORES=8`` on a clean clone of
``2084053``, started at 14:41 with an empty build folder. It rebuilds
release 1.0 from its RTL and scripts, runs release 1.0's ECO stage, makes
the saturation ECO on the result and signs off both layouts side by side,
each followed by the project's own checks and views. Nothing was copied in
from an earlier run, and the ECO's frozen check started from the release
1.0 database built in the same clone.

.. list-table::
   :header-rows: 1

   * - Step
     - Start (UTC)
     - Time
   * - Synthesis to GDS (``flow-finish``)
     - 14:41
     - 1 h 10 min
   * - Release 1.0's ECO stage (``flow-eco``), 34 hold buffers, 73 nets
       rerouted
     - 15:51
     - 29 min
   * - ``signoff run -D variant=eco`` (release 1.0)
     - 16:20
     - 56 min (DRC 3,308 s, with the kit's extra rules)
   * - Patched synthesis and the saturation ECO (``saturation-eco``)
     - 16:20
     - 42 min
   * - ``signoff run signoff/chehalis_gzc_saturation.toml``
     - 17:02
     - 57 min (DRC 3,366 s, with the kit's extra rules)
   * - Own checks and views of both layouts
     - 17:16 and 17:59
     - done at 18:19

The whole run took 3 h 38 min, and ``make`` ended with exit code 0.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS chehalis_gzc-eco: 30 passed; not applicable: lock, frozen, rebuilt, levels
   SIGNOFF PASS chehalis_gzc_saturation: 31 passed; not applicable: lock, rebuilt, levels

The ``lock`` check is not applicable in a clone, which has no copy of the
locked limits beside it. Both DRC runs used the kit's main and extra rules
and found nothing, and density was not checked. Both ``record`` checks
passed, 19 of 19 items, against the rows of ``runs/signoff.csv``.

The release bars were then run on the clone's ECO database at the same
commit, from a checkout of ``2084053`` that has the locked limits beside it
and reads the clone's ``build/flow`` and ``build/saturation``. The frozen
check's start is the clone's release 1.0 database
(``build/flow/eco/results/6_final.odb``, the configuration's default):

.. code-block:: text

   signoff run signoff/chehalis_gzc_saturation.toml -j 6 --release --out build/signoff/release7
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       5 of 5 items passed, 308 s
   PASS  drc          3 of 3 items passed, 955 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       3 of 3 items passed, 110 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS chehalis_gzc_saturation: 32 passed; not applicable: rebuilt, levels
   real 38m48.905s

Under ``--release`` the DRC leaves the kit's extra rules out above 10,000
cells, so the extra rules on this layout come from the plain run.

Same layouts as runs release5 and sat2
--------------------------------------

Release 1.0's half made the same ECO edits as run ``release5`` (73 nets
rerouted), and every one of its 94 figures equals run ``release5``'s except
the simulation time: setup +0.20648 ns, hold +0.030901 ns, 66.662 mW,
58,326 synthesized cells. Release 1.0's figures therefore stay those of its
record.

The saturation ECO made the same 141 cells, with the same isolation buffer
and four delay cells, as run ``sat2``:

.. code-block:: text

   Isolated 1 new loads of u_lane0.bank_write_data\[46\] behind sat_isolate_0
   Fix: 1 isolation buffers, 4 delay cells
   ECO cells added: 141

The DEF of the ECO layout equals run ``sat2``'s after its five header
lines, and the routed-net lists of both route steps, the chain lengths and
both clock arrival reports are equal byte for byte. The picture of the
routed GDS (``flow/image_gds.py``) is byte for byte ``runs/sat2_routed.png``.
Every figure of the plain sign-off and of the release bars equals run
``sat2``'s except the simulation time.

.. list-table:: Release 1.1 sign-off figures, run ``release7``
   :header-rows: 1

   * - Figure
     - Slow
     - Typical
     - Fast
   * - Setup slack, func (ns)
     - +0.2071
     - +1.8489
     - +2.4362
   * - Hold slack, func (ns)
     - +0.0540
     - +0.0718
     - +0.0305
   * - Setup slack, shift (ns)
     - +2.9454
     - +4.6997
     - +5.7140
   * - Hold slack, shift (ns)
     - +0.0540
     - +0.0717
     - +0.0305

.. list-table:: Frozen and goal figures, run ``release7``
   :header-rows: 1

   * - Figure
     - Measured
     - Goal
   * - ``cells_added``
     - 139 (the ECO's 141 less 2 antenna diodes)
     - at most 141
   * - ``cells_moved``
     - 0
     - at most 0
   * - ``cells_removed``, ``cells_resized``
     - 0, 0
     -
   * - ``nets_rerouted``
     - 907 (the ECO routed 451 itself)
     - at most 1,000
   * - Ports, pins, pin order, outline, placement
     - 0 changes each
     - none

Clock slew is 102.58 ps (150 allowed), IR drop 0.193% (2.32 mV), power
66.84 mW at the typical corner on the workload run, 62,918 cells placed,
1.2814 mm2 of cell area and 4.093 m of wire. The new registers' clock
arrivals are those of ``runs/saturation.rst``: +0.04 to +0.24 ns against
the mean of 2.922 ns on ``clk`` and about +0.12 ns against 1.097 ns on
``ring_clk`` at the slow corner.

Own checks
----------

Every own check passed on both layouts, and every bad input failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0
     - Release 1.1
   * - Grid current
     - 45.4% of the Metal1 limit at worst (off any wire, at the minimum
       width), 27.9% on a wire
     - 45.4%, 28.0% on a wire
   * - Grid current, overloaded copy
     - failed, 11 failures
     - failed, 11 failures
   * - Scan shift
     - 8 chains, 10,541 flops
     - 8 chains, 10,557 flops with the ECO's chain lengths
   * - Scan shift, skipped stage
     - failed on chain 3 and the total
     - failed on chain 3 and the total
   * - Four-state reset check
     - pass (synthesized netlist)
     - pass (patched synthesis), failed with unknown resets and with one
       reset removed
   * - Floorplan check
     - pass (placed database)
     - pass (routed database, ``--routed``)
   * - Withdrawn-shape check
     - pass
     - pass
   * - Views and read-backs (GDS, LEF and Liberty at three corners, netlist,
       SPEF and SDC)
     - pass, bad copies failed
     - pass, bad copies failed

The routed-wire bad input of the floorplan check
(``saturation-floorplan-check-bad``) was added after this commit and is not
part of this run.
