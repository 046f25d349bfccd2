Run eco: setup and hold repair on the routed design
===================================================

Run ``eco`` is ``make flow-eco`` on the final database of run ``release``
(``ECO_SOURCE`` pointed at the clean clone's results), at 6 threads, with the
scripts of ``5a824b0``. It repairs the routed design as it stands, so that
the misses that remain are the ones a new pass must address.

Cause and fix
-------------

The flow's own final report, with the nominal extraction rules, read
-0.58 ns on run ``release``, while the sign-off command read -1.14 ns. The
ECO extracts in a session of its own, scales capacitance by 1.12 for the
slow corner and 0.88 for the fast, and then reads exactly the sign-off
figure:

.. code-block:: text

   worst slack max -1.143
   worst slack min -0.116
   tns max -301.602

Earlier attempts stopped on tool limits. Buffering on a routed net stopped
the resizer (RSZ-0074), a pin swap outside an incremental route crashed the
global router, placement estimates for changed nets could not be mixed with
read parasitics (EST-0104), and detailed routing in the session that had
extracted stopped on wires that extraction had changed (DRT-1010). The
stage therefore repairs setup by sizing and pin swaps only (569 cells
resized, 156 swaps), repairs hold with 13 buffers, clears the wires of the
1,164 nets on changed cells and routes them again. Detailed routing took
five passes to reach no marker.

Results
-------

The sign-off command, run with ``--only slack,electrical,clocks,routing,antenna,equiv``
on the ECO's database:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release``
     - ``eco``
   * - Setup WNS, slow (ns)
     - -1.14
     - -1.01
   * - Setup endpoints missing
     - 871
     - 307
   * - Setup TNS (ns)
     - -301.6
     - -64.4
   * - Hold, worst corner (ns)
     - -0.12
     - met
   * - Slew pins over, slow
     - 30
     - 28
   * - Capacitance pins over, slow
     - 28
     - 25
   * - Antenna nets over
     - 0
     - 4

The worst setup path is now the bank controller's pass index into its write
data register in lane 1. Four nets broke the antenna rule after the reroute
(worst ratio 388 on Metal4), because the stage checks antennas but does not
repair them. DRC, LVS, IR drop and the bench were not run on this database.

Run eco2
--------

Run ``eco2`` is ``make flow-eco ECO_SOURCE=build/release/build/flow/base/results
FLOW_CORES=6`` at commit ``482624e`` on the final database of run
``release2`` (``release2.rst``), which missed hold by 0.021 ns on four scan
data inputs at the fast corner. The stage now also splits buffers over the
fanout limit (none were found) and repairs antennas after its reroute, up to
three rounds. Hold repair inserted 30 buffers, 60 nets were routed again to
no marker, and the antenna check passed.

The sign-off command was run on it with ``-D variant=eco --only
slack,clocks,electrical,antenna,routing,equiv`` (``build/signoff/eco2``).
Each of those checks passed on its own items. The verdict was FAIL only
because that run still read pending rows (setup, slew, capacitance, fanout,
clock slew and the ECO's antenna row) under which nothing failed, and those
rows have since been removed.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup, ``release2`` (ns)
     - Setup, ``eco2`` (ns)
     - Hold, ``release2`` (ns)
     - Hold, ``eco2`` (ns)
   * - slow
     - +0.039
     - +0.039
     - +0.029
     - +0.067
   * - typical
     - +1.779
     - +1.777
     - +0.005
     - +0.055
   * - fast
     - +2.370
     - +2.368
     - -0.021
     - +0.029

DRC, LVS, IR, the function checks and the rest of the full sign-off were not
run on the ECO layout, so run ``eco2`` is not signed off. From commit
``c991f16`` on, ``make signoff`` runs the ECO stage on the routed database
and signs off its result.
