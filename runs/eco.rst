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
