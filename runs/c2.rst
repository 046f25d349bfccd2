Run c2: first placement, and c2r: repair at placement
======================================================

Run ``c2`` took ``CANDIDATES`` = 2 through global and detailed placement on
the fitted core of 1,843.2 x 1,474.2 um. Run ``c2r`` started from its global
placement and added setup repair after ``repair_design``.

What failed
-----------

Two faults showed. The pin constraints were all rejected, so every pin was
placed by wire length alone (``clk`` came out on the east edge):

.. code-block:: text

   [WARNING ODB-0142] Constraint with region west:878.56-1345.68 has an invalid edge.
   [WARNING ODB-0142] Constraint with region west:149.02-619.92 has an invalid edge.

``set_io_pin_constraint`` takes the edges as ``left``, ``right``, ``top`` and
``bottom``. ``flow/pins.tcl`` now uses those names, and the floorplan check
holds every pin to its side, so the fault cannot pass again.

The placed design missed setup by 10 ns:

.. code-block:: text

   worst slack max -10.065
   tns max -10783.488

The worst path runs from ``u_lane0.u_bank_ctrl.s2_forward`` to
``u_lane0.u_finder.stage_half[43]``, 16.8 ns through 26 cells. The same
path takes 4.7 ns in the synthesized netlist. Synthesis sizes and buffers
for ideal wires, the floorplan removes ABC's 11,090 buffers, and
``repair_design`` then only mends slew, capacitance and fanout (it resized 8
cells). So on real wires minimum-size gates drive up to 0.19 pF with slews
of 1 to 2.3 ns, within the library's 2.5 ns limit. ``flow/repair_place.tcl``
now runs ``repair_timing -setup`` after ``repair_design`` (run ``c2r``).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Violating endpoints
     - Standard cells (mm2)
     - Repair time
   * - ``c2``
     - -10.07
     - -10,783
     - 9,138
     - 1.034
     -
   * - ``c2r``
     - -0.67
     - -324
     - 1,896
     - 1.048
     - 5 minutes

Repair resized 1,734 cells and added 619 buffers for 0.9% of area. The worst
path of ``c2r`` is ``u_lane2.u_bank_ctrl.pass_index[0]`` to
``bank_write_data[23]``, 7.4 ns through 37 cells, most of them one chain of
``nor2`` and ``inv`` stages. Next came a recovery path from ``scan_mode``
through the reset bypass to about 9,800 reset pins (-0.29 ns), which neither
mode has (see ``runs/base.rst``).

Not run: clock tree, global routing, hold and DRC. The placer's own
congestion estimate flagged 17% of its tiles, which global routing must
confirm.
