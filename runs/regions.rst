Runs xreg_base, xreg_lane_names and xreg_lane: lane regions at placement
=========================================================================

At placement each lane's logic spreads far from its SRAM pair. In run
``xreg_base`` the median cell named ``u_lane0.*`` sits 1,100 um (Manhattan)
from the middle of bank 0's pin edge, and lane 0 runs along the whole north
band (``xreg_base_units.png``). These runs test whether one placement region
per lane, on the channel that the lane's pair faces, shortens the lane's
paths. They were placement-only runs at 4 threads, on commit ``fac7b25``
with a clean working tree apart from the new scripts.

What the tools offer
--------------------

OpenROAD has no soft placement guide for standard cells. A region carries
weight only through a group of instances, and both placers then treat it as
a fence in both directions. This was tried on a copy of run ``b3``'s
database before the runs. Global placement placed the group inside the box
and kept every other cell out of it, whatever the region type (inclusive,
suggested) or group type (physical cluster, voltage domain). Detailed
placement of a placed design with a suggested region holding 894 lane cells
had to move the 7,445 other cells in the box out of it, and failed on 102 of
them (``DPL-0034``, then ``DPL-0036``). An exclusive region is therefore all that is
available. To leave repair buffers and legalization free, the regions are
removed once global placement ends.

Set-up
------

``flow/lane_regions.tcl`` runs before global placement
(``PRE_GLOBAL_PLACE_TCL``, which the flow does not otherwise use). For each
lane it takes the half of the channel on the pair's pin edge, from the core's
west edge eastward until the rows in the box hold the lane's cells at 55%.
``flow/lane_regions_clear.tcl`` (``POST_GLOBAL_PLACE_TCL``) then removes
the regions and their groups. Both runs were started from a copy of
``xreg_base``'s results up to pin placement, so synthesis, floorplan, the
first placement and the scan chains are the same in all three runs:

.. code-block:: text

   make flow-place FLOW_VARIANT=xreg_base FLOW_CORES=4
   make flow-place FLOW_VARIANT=xreg_lane_names FLOW_CORES=4 \
     PRE_GLOBAL_PLACE_TCL=$PWD/flow/lane_regions.tcl \
     POST_GLOBAL_PLACE_TCL=$PWD/flow/lane_regions_clear.tcl
   make flow-place FLOW_VARIANT=xreg_lane FLOW_CORES=4 \
     PRE_GLOBAL_PLACE_TCL=$PWD/flow/lane_regions.tcl \
     POST_GLOBAL_PLACE_TCL=$PWD/flow/lane_regions_clear.tcl LANE_REGION_LOGIC=1

Run ``xreg_lane_names`` was made as ``xreg_lane`` and its folder renamed
before the second attempt. The figures below come from the placement check
(``logs/3_check.log``), from ``flow/lane_report.tcl`` run on
``3_place.odb`` through the flow's ``run`` target (``logs/3_lanes.log``),
and from ``make cell-area``.

The first attempt (``xreg_lane_names``) grouped the cells named
``u_laneN.*``, 3,876 per lane with 146,045 um2. Flat synthesis names only
registers by unit, so 35,183 cells had no unit name. The second attempt
(``xreg_lane``, ``LANE_REGION_LOGIC=1``) also gave each unnamed cell to a
lane when every named or already placed neighbour on its nets of up to 16
pins belonged to that lane, in five passes outward from the registers. That
took in about 6,500 logic cells per lane and left 74 cells and the logic
between lanes and the shared units to the top level.

.. list-table::
   :header-rows: 1

   * - Lane
     - ``xreg_lane_names`` box (um)
     - ``xreg_lane`` box (um)
   * - 0
     - (10.1, 1112.1) to (1388.4, 1345.7)
     - (10.1, 1112.1) to (1833.4, 1345.7)
   * - 1
     - (10.1, 878.6) to (1318.4, 1112.1)
     - (10.1, 878.6) to (1773.4, 1112.1)
   * - 2
     - (10.1, 384.5) to (1303.4, 619.9)
     - (10.1, 384.5) to (1753.4, 619.9)
   * - 3
     - (10.1, 149.0) to (1393.4, 384.5)
     - (10.1, 149.0) to (1823.4, 384.5)

Results
-------

Timing is the flow's own at the slow corner, with ideal clocks and placement
estimates from ``flow/rc.tcl``. The other figures come from the sources
named above.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``xreg_base``
     - ``xreg_lane_names``
     - ``xreg_lane``
   * - WNS (ns)
     - +0.066
     - -0.180
     - -1.802
   * - TNS (ns)
     - 0
     - -3.36
     - -301.1
   * - Endpoints under 0 / 0.3 / 1.0 ns
     - 0 / 3 / 134
     - 60 / 249 / 616
     - 489 / 654 / 1,467
   * - Cells (tie cells)
     - 55,141 (2,158)
     - 63,025 (1,871)
     - 63,647 (2,138)
   * - Cell area (mm2), utilization
     - 1.068, 56.5%
     - 1.180, 62.4%
     - 1.198, 63.4%
   * - Buffers of the second timing-driven pass
     - 173
     - 1,337
     - 1,298
   * - Global placement end
     - overflow 0.099, converged
     - reverted to overflow 0.195
     - reverted to overflow 0.194
   * - Legalized wire length (mm)
     - 3.27
     - 11.21
     - 7.16
   * - Scan chain nets (mm)
     - 0.97
     - 4.49
     - 1.75
   * - Lane 0 cells from the pair, median / 90th percentile (um)
     - 1,100 / 1,526
     - 540 / 946
     - 566 / 1,309

Eight of the ten worst paths of ``xreg_base`` start at
``u_lane0.u_desc_gen.queue_count[0]`` (six end in the finder, two in the
generator), and two are descriptor store SRAM reads. In
``xreg_lane_names`` they are all lane 3: six from the bank controller to the
finder (five of them from ``g_stream[0].valid_bit``) and four inside the bank
controller (``s2_forward`` to ``bank_write_data``). In ``xreg_lane`` all ten
run from ``u_lane0.u_bank_ctrl.g_stream[2].forward`` to
``u_lane0.u_finder.stage_half``. Endpoints under 1 ns by class tell the same
story: the bank controller to the finder of the same lane takes 456 of 616
in ``xreg_lane_names`` and 861 of 1,467 in ``xreg_lane``, against 46 of 134
in ``xreg_base``.

Causes
------

The fence keeps unnamed cells out of the lane boxes, so in
``xreg_lane_names`` a lane's registers sit in its box while the logic
between them is pushed east of the boxes and into the middle band
(``xreg_lane_names_units.png``). The boxes' west halves stay nearly empty.
The top level also became over-full, because the boxes took 1.06 mm2 of
rows for 0.58 mm2 of cells:

.. code-block:: text

   [INFO GPL-0019] Utilization:                    68.144 %
   [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
   [WARNING GPL-0999] Revert to iter:  468 overflow: 0.195 HPWL: 10864488915

The worst path is a buffer chain from the register to its logic:

.. code-block:: text

     1    0.020    0.128    0.380    0.380 v u_lane3.u_bank_ctrl.s2_forward$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
     6    0.206    0.088    0.205    0.584 v place33889/X (sg13g2_buf_8)
     7    0.161    0.133    0.264    1.339 ^ place33283/X (sg13g2_buf_8)
     8    0.063    0.210    0.468    1.807 ^ place33282/X (sg13g2_buf_2)
                                    -0.180   slack (VIOLATED)

With the logic grouped as well (``xreg_lane``), each lane needs about
0.2 mm2 of cells, which at 55% fills its whole half channel (0.37 mm2 of rows
in a band 234 um deep, of which 40 um is the pin halo without rows). Each
lane then becomes a strip 1.8 mm long, the rest of the design is packed into
the middle band and the corners (top-level utilization 61.4%, again
``GPL-0302``), and global placement once more stopped at overflow 0.19. The
bank controller to finder paths now run the length of the strip, with 15
buffers on the worst one:

.. code-block:: text

     6    0.236    0.727    0.632    1.112 ^ place35790/X (sg13g2_buf_2)
     2    0.079    0.263    0.807    1.919 ^ place35789/X (sg13g2_buf_2)
     7    0.134    0.113    0.306    7.389 ^ place24635/X (sg13g2_buf_8)
                                    -1.802   slack (VIOLATED)

The scan chains are stitched on the first placement, before the regions
move the registers, so in the region runs the chain order no longer follows
the placement and the chain nets grow 1.8 to 4.6 times. They are not on the
worst paths, but some of the extra buffers sit on them.

Regions per lane are not adopted. At a placement density of 0.60 and 56%
utilization the design has no room for exclusive regions, and the tools
offer no other kind. Lane 0's registers come closer to their SRAMs, but the
paths between them and their logic get longer, and the timing-driven
placement without regions already meets setup at placement.

What was not checked
--------------------

The third allowed attempt was not used. A region fill other than 55%, a
placement density other than 0.60 and stitching the chains again after
global placement were not tried, and no run went past placement. Each
setting was run once, so the run-to-run spread of global placement is not
known. The lane assignment of unnamed cells is a connectivity estimate and
was not compared with the RTL hierarchy. The tool behaviour above was seen on
run ``b3``'s database, an earlier RTL, not on these runs' own databases.
