Run views: hand-off views of run release, read back
===================================================

The hand-off views were built by ``make views`` from the routed database and
GDS of run ``release`` (the layout of commit ``e3f2943``) and read back by
``make views-readback`` and ``make views-readback-bad``. The same targets
build the final views from any routed run, because every path is a make
variable::

   make views views-readback views-readback-bad \
     VIEWS_ODB=build/release/build/flow/base/results/6_final.odb \
     VIEWS_GDS=build/release/build/flow/base/results/6_final.gds \
     VIEWS_DIR=build/h-views/release \
     VIEWS_SIGNOFF=build/release/build/signoff/chehalis_gzc

From an empty folder the three targets took 16 minutes on 4 threads. By default
``VIEWS_SIGNOFF`` is the folder that ``make signoff-run`` writes.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Written by
   * - GDS
     - ``chehalis_gzc.gds``
     - copy of the flow's GDS
   * - LEF abstract
     - ``chehalis_gzc.lef``
     - ``flow/views_lef.py``
   * - Netlist, with and without supply pins
     - ``chehalis_gzc.pg.v``, ``chehalis_gzc.v``
     - ``flow/views.tcl``
   * - SPEF at slow, typical and fast
     - ``chehalis_gzc_<corner>.spef``
     - ``flow/views.tcl``, ``flow/views_spef.py``
   * - Liberty at slow, typical and fast
     - ``chehalis_gzc_<corner>.lib``
     - ``flow/views.tcl``, ``flow/views_liberty.py``
   * - SDC of the func and shift modes
     - ``chehalis_gzc_<mode>.sdc``
     - ``flow/views_sdc.tcl``

LEF abstract
------------

``write_abstract_lef -bloat_occupied_layers`` covered every layer with one
rectangle from the south edge up to 1486.17 um. That rectangle covered the
monitor keep-out on Metal1 to Metal5, and it left the 10.7 um strip along
the north edge open on every layer, although the block's pin wires run
there. The LEF is now rewritten from the database. Every routing layer is
obstructed over the whole die, except for the pin shapes and, on Metal1 to
Metal5, the keep-out. The keep-out is taken from the database's
obstructions (1703.28, 1335.54 to 1853.28, 1485.54 um) and opened out to the
north and east die edges, because a monitor enclosed by a 10 um band of
obstruction could not be reached on Metal1 to Metal5. The script fails if any
instance, wire, supply shape or pin of the block lies in that opening.

.. list-table::
   :header-rows: 1

   * - 
     - Before
     - After
   * - OBS on Metal1 to Metal5 in the keep-out
     - all of it
     - none (1703.28, 1335.54 to 1863.36, 1496.88 um free)
   * - OBS along the north edge
     - none
     - every layer
   * - OBS rectangles
     - 7
     - 491
   * - Supply pins
     - ``VDD``, ``VSS`` on TopMetal2
     - the same
   * - Antenna areas on signal pins
     - none
     - 333 of 333

Each signal pin carries the gate area and the diffusion area of the cells
and diodes on its net inside the block:

.. list-table::
   :header-rows: 1

   * - Pins
     - ``ANTENNAGATEAREA`` (um2)
     - ``ANTENNADIFFAREA`` (um2)
   * - 212 outputs
     - none
     - 0.7068 or 0.7086 (output buffer)
   * - 119 inputs other than clocks
     - 0.1092 to 0.8138
     - 2.0154 on the 10 inputs that have a diode
   * - ``clk``, ``ring_clk``
     - 2.9016
     - none

Constraints
-----------

``chehalis_gzc_func.sdc`` and ``chehalis_gzc_shift.sdc`` are generated from
``flow/constraints/func.sdc`` and ``shift.sdc``. The generator copies the
comments of the mode file and of every file that it sources, in order, and
writes each constraint with its variables and queries resolved, so the
reason above every exception is kept. Each port budget is given against the
clock pin that ``at_mean_arrival`` picks with the slow, typical and fast
corners loaded together:

.. code-block:: text

   views: clk counts from u_desc_store.cap1_data[8]$_DFF_P_/CLK, 1.0 ps from the mean arrival at worst
   views: ring_clk counts from u_ring.status_mirror[21]$_DFFE_PN0P_/CLK, 32.1 ps from the mean arrival at worst

Sign-off picks its own pin at each corner, so port paths can differ from
sign-off's by those amounts. The files end with ``set_propagated_clock`` and
on-chip-variation analysis, which the flow and sign-off set around the
project's SDC.

Timing model
------------

Each corner's model is written in a session of its own with only that corner
loaded, from the func constraints without ``set_driving_cell``, ``set_load``
or reference pins. The three models differ as they should (``clk`` to
``dsc0_valid`` at 1 fF: 2.86, 1.87 and 1.31 ns at slow, typical and fast).

The model was compared with the flat block at every port. The flat side is
OpenSTA on the hand-off netlist and SPEF, the model side is OpenROAD with the
block placed from its LEF in a test floorplan (``report_checks`` through
``u_block``), and both use the same constraints: the func SDC with clocks,
derates and port delays counted from the clock port. The first model,
straight from ``write_timing_model``, was optimistic at every input:

.. code-block:: text

   readback_macro: setup against flat: FAIL, model minus flat at most +2.0253 ns (rst_n), tolerance 0.020
   readback_macro: hold against flat: FAIL, model minus flat at most +0.1835 ns (evt1_data[23]), tolerance 0.020

``write_timing_model`` writes nominal arcs. The top's 5% derates then scale
the model's delay arcs, which is why every output matched flat timing, but
not its setup and hold checks, which missed the derate on the input path and
on the capture clock. The model's session now times each input with and
without the derates and widens its checks by the difference (up to 0.254 ns
at slow, 0.152 ns at typical, 0.100 ns at fast). ``VDD`` and ``VSS``, which
the model listed as plain inputs, are made supply pins. ``rst_n`` and
``ring_rst_n`` are bounded only by ``set_max_delay -ignore_clock_latency``,
which a model cannot hold, so their setup is not compared. Their model arc
is a recovery check against ``clk``.

.. list-table::
   :header-rows: 1

   * - Ports, slow corner
     - Model minus flat, before
     - Model minus flat, after
   * - 212 outputs, setup and hold
     - 0.000 ns
     - within 0.3 ps
   * - 115 clocked inputs, setup
     - +0.09 to +0.25 ns
     - within 0.3 ps
   * - 115 inputs, hold
     - up to +0.18 ns
     - within 0.3 ps

At typical and fast every port is within 0.2 ps. The read-back holds the
model to 20 ps. Note that the input checks are widened from the database's
own port timing, so at the inputs the comparison confirms that the model and
the hand-off netlist and SPEF agree, rather than checking the model writer.
When you time the block by its model, apply the top's derates to it as to
any cell. Its checks already hold the block's own derates.

Read-back
---------

The netlist, each SPEF and each mode's SDC were timed in OpenSTA and held to
sign-off's figures in ``report.json`` of run ``release``, within 0.147 ns
(2% of the 7.352 ns period). Every net with a load was annotated, and
``check_setup`` found no unclocked register or unconstrained endpoint.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup here (ns)
     - Setup at sign-off (ns)
     - Hold here (ns)
     - Hold at sign-off (ns)
   * - func, slow
     - -1.1292
     - -1.1434
     - -0.1261
     - -0.1156
   * - func, typical
     - 1.5182
     - 1.5187
     - -0.0754
     - -0.0692
   * - func, fast
     - 2.2794
     - 2.2805
     - -0.0564
     - -0.0525
   * - shift, slow
     - 0.7204
     - 0.7184
     - -0.1262
     - -0.1157
   * - shift, typical
     - 3.4227
     - 3.4213
     - -0.0754
     - -0.0692
   * - shift, fast
     - 4.9827
     - 4.9817
     - -0.0564
     - -0.0525

The largest difference is 14 ps, in slow setup. The hand-off SPEF is the
flow's extraction with 12% more capacitance at slow and 12% less at fast,
and sign-off extracts on its own.

The netlist leaves out the 611 antenna diodes, which the kit gives no timing
view. The first SPEF still named their pins, and OpenSTA warned about each
one. Their pins are now inner nodes of their nets, with the same
capacitance.

KLayout read the GDS against the LEF:

.. code-block:: text

   readback_gds: outline: ok, GDS 0 0 1863.36 1496.88, LEF SIZE 1863.36 BY 1496.88
   readback_gds: pin labels: ok, 335 of 335 LEF pins have a label on their layer and shape
   readback_gds: keep-out in LEF: ok, free of OBS on Metal1 to Metal5: (1703.28,1335.54;1863.36,1496.88)
   readback_gds: keep-out in GDS: ok, no shape below TopMetal1 in the hole

It also checked the top cell's name, that no label lacks a LEF pin, that the
supply pins are on TopMetal2 alone and that every signal pin has its antenna
area.

Bad copies
----------

Each read-back was run once on a bad copy of its view and failed on the
check named below (``tests/cases/views_bad``):

.. list-table::
   :header-rows: 1

   * - Bad copy
     - Failed check
   * - GDS without the label of ``res_tvalid``
     - ``pin labels: FAIL, 334 of 335 LEF pins have a label``
   * - LEF 0.48 um wider
     - ``outline: FAIL``, and both keep-out checks, because the free strip
       then runs the block's height
   * - slow Liberty with the setup of ``evt0_valid`` 0.1 ns later
     - ``setup against flat: FAIL, model minus flat at most -0.1000 ns``
   * - slow SPEF with every capacitance halved
     - ``setup slack: FAIL, 0.5515 ns here, -1.1434 ns at sign-off``

Not checked
-----------

- The LEF gives no partial metal area for the pins' wires, so an integrator's
  antenna check counts only the gate and diffusion areas.
- The abstract was not routed to at a top, so pin access through the
  obstruction cuts is untested.
- The SDCs were not read by the sign-off command, and the shift mode has no
  model.
- The GDS read-back looks at the top cell's labels and the keep-out only. DRC
  and LVS of the GDS are sign-off's.
- Every figure here comes from run ``release``, which is not signed off. The
  final views must be built and read back again from the final run.

The views of the signed-off layout (run ``eco3``) were written and read
back with the same targets. Their results are in the run record "Runs
release3 and eco3: the ECO stage inside make signoff", section Sign-off of
run eco3.
