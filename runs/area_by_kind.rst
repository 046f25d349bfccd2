Run release5: standard-cell area by kind
========================================

Release 1.0 places 1.068 mm2 of standard cells and signs off 1.279 mm2
after the clock tree, routing and the ECO, both from ``make cell-area``.
This record splits the two figures by the kind of cell. It reads the
databases of run ``release5`` (``make signoff FLOW_CORES=8`` on a clean clone
of ``284d4d4``): ``build/flow/base/results/3_place.odb`` and the ECO's
``build/flow/eco/results/6_final.odb``. Both were only read.

.. code-block:: text

   openroad -no_init -no_splash -threads 4 -exit -python scripts/cell_kinds.py \
     build/release/build/flow/base/results/3_place.odb \
     build/release/build/flow/eco/results/6_final.odb

``make cell-kinds`` runs the same script on a checkout's own placed and
signed-off databases. A later ``make signoff`` at ``8b7a933`` rebuilt both
databases in the same folder, and the script gave the same table on them.

Sorting the cells
-----------------

Each cell is sorted by its name, its master and the source type that
OpenROAD records (``TIMING`` for cells the resizer and the clock tree
builder insert, ``NONE`` for netlist cells, antenna diodes and the cells
that the flow scripts create, ``DIST`` for fill). A cell that matches no
rule stops the script with exit code 1.

.. list-table::
   :header-rows: 1

   * - Kind
     - Names and masters
     - Inserted by
   * - Logic gates, scan flops
     - Synthesis names (``_123_``, ``...$_DFFE_PP_``). A flop is a scan flop
       when its master has a scan enable pin.
     - synthesis, scan replacement
   * - Clock gates
     - ``sg13g2_slgcp_1`` under a synthesis name or a wrapper's ``u_cell``
     - synthesis, RTL wrappers
   * - Clock buffers and inverters
     - ``clkbuf_*``, ``clkload*``, ``delaybuf_*``, ``sram_clock_tap_*``,
       ``far_clock_buffer*``
     - ``clock_tree_synthesis``, ``flow/cts_post.tcl``, ``flow/eco.tcl``
   * - Port buffers
     - ``input*``, ``output*``
     - ``buffer_ports``
   * - Design repair buffers
     - ``place*``, ``wire*``, ``load_slew*``, ``fanout*``, ``cap_buffer*``
     - ``repair_design`` (``place*`` during timing-driven global
       placement), ECO capacitance repair
   * - Timing repair buffers
     - ``rebuffer*``
     - ``repair_timing -setup``
   * - Hold buffers
     - ``hold*``
     - ``repair_timing -hold``
   * - Tie cells
     - ``sg13g2_tiehi``, ``sg13g2_tielo``
     - ``repair_tie_fanout``, then ``flow/tie_share.tcl``
   * - Antenna diodes
     - ``sram_diode_*``, ``ANTENNA_*``
     - ``flow/grt_pre.tcl``, ``repair_antennas``
   * - Fill
     - ``FILLER_*``
     - ``filler_placement``

The layout has no tap or decap cells. Fill and the ten SRAMs are left out of
the cell area, as in ``scripts/cell_area.py``, so the 1.279 mm2 contains
every other kind, including tie cells and antenna diodes. The totals agree
with ``make cell-area`` (55,141 and 62,777 cells).

Results
-------

.. list-table::
   :header-rows: 1

   * - Kind
     - Placed cells
     - Placed (mm2)
     - Routed cells
     - Routed (mm2)
     - Growth (mm2)
     - Share of growth
   * - Logic gates
     - 35,041
     - 0.3049
     - 35,041
     - 0.3050
     - +0.0001
     - 0.1%
   * - Scan flops
     - 10,541
     - 0.6694
     - 10,541
     - 0.6694
     - 0
     - 0
   * - Flops without scan
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Clock gates
     - 209
     - 0.0064
     - 209
     - 0.0064
     - 0
     - 0
   * - Clock buffers and inverters
     - 0
     - 0
     - 3,924
     - 0.1542
     - +0.1542
     - 73.1%
   * - Port buffers
     - 314
     - 0.0028
     - 314
     - 0.0029
     - +0.00004
     - 0.0%
   * - Design repair buffers
     - 6,878
     - 0.0684
     - 6,881
     - 0.0707
     - +0.0023
     - 1.1%
   * - Timing repair buffers
     - 0
     - 0
     - 116
     - 0.0021
     - +0.0021
     - 1.0%
   * - Hold buffers
     - 0
     - 0
     - 3,001
     - 0.0490
     - +0.0490
     - 23.2%
   * - Tie cells
     - 2,158
     - 0.0157
     - 2,158
     - 0.0157
     - 0
     - 0
   * - Antenna diodes
     - 0
     - 0
     - 592
     - 0.0032
     - +0.0032
     - 1.5%
   * - Cell area
     - 55,141
     - 1.0676
     - 62,777
     - 1.2786
     - +0.2110
     - 100%
   * - Fill (not in the cell area)
     - 0
     - 0
     - 177,568
     - 0.6117
     -
     -

The clock tree accounts for 0.154 mm2 of the 0.211 mm2, and hold repair for
0.049 mm2. Together they are 96% of the growth. Logic, flops, clock gates,
port buffers and tie cells keep their counts, and their area moves only
where repair sized a cell up.

.. code-block:: text

   clock buffers and inverters        3924      0.1542   12.1%
     SRAM clock taps                    10      0.0001
     delay buffers (CTS)               183      0.0083
     dummy loads (CTS)                 662      0.0066
     far sink buffers (ECO)              2      0.0001
     tree buffers (CTS)               3067      0.1391

Most of the clock area is the tree's own buffers. The 3,067 include the three
twins that ``flow/cts_post.tcl`` adds to split roots over the fanout limit.
The hold buffers are ``sg13g2_dlygate4sd3_1`` cells, 2,463 inserted after
the clock tree, 504 at global routing and 34 in the ECO, which adds up to the
3,001 counted. The 116 timing repair buffers are the 69 of the clock tree
stage and the 47 of global routing. The antenna diodes are the 440 at the
SRAM inputs and 152 from the router's repair (122, 4 and 10 in the flow, 16
in the ECO). The design repair buffers grow by two ``wire*`` buffers and the
ECO's ``cap_buffer``, and by sizing.

The script's bad input was a copy of the routed database, written outside
the run's folder, with one hold buffer renamed. It stopped as it must:

.. code-block:: text

   cell_kinds: no kind for spare_buffer_1 (sg13g2_dlygate4sd3_1, source TIMING)
   cell_kinds: FAIL, 1 cells of /tmp/ck/unknown_name.odb have no kind

Release 1.1 ECO
---------------

The script also sorts the cells of the saturation ECO, by the names that
``flow/saturation_*.tcl`` gives them. It was run on run ``release5``'s
signed-off database and run ``sat2``'s ECO layout (the development build's
``build/flow/saturation/results/6_final.odb``). The change between the two:

.. code-block:: text

   kind                              cells  area (mm2) of growth
   logic gates                        +102     +0.0011     39.1%
   scan flops                          +16     +0.0010     36.7%
   clock buffers and inverters         +12     +0.0005     19.7%
   design repair buffers                +5     +0.0001      1.8%
   hold buffers                         +4     +0.0001      2.4%
   antenna diodes                       +2     +0.0000      0.4%
   fill                               -760     -0.0028         -
   cell area                                   +0.0028

The 102 logic cells are the 98 status cone cells and the 4 ring load AND-OR
cells. The 12 clock buffers are leaf twins (``sg13g2_buf_16``). The design
repair buffers are the 2 ``scan_en`` twins, the fanout split, the isolation
buffer and one ``wire`` buffer from ``repair_design``. Every one of the
141 cells has a kind, and every row of the released cells keeps its count.

What this leaves open
---------------------

The kinds rest on names. A netlist cell that keeps its synthesis name is
counted as logic even when repair has sized it, and a buffer that repair
later sizes stays in the kind of the step that inserted it. Of the 212
output buffers that ``buffer_ports`` reported, 196 remain in both
databases, and the 16 others were not traced.
