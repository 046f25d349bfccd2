Runs xcts_base and xcts_try1 to xcts_try3: a shorter clock tree
================================================================

The clk tree of Chehalis-GZC carries 10,369 registers and ten SRAM taps,
most of them behind 207 clock gates, 189 of which are fed from ``clk``
itself. In the signed-off runs the registers were clocked
about 3.1 ns after the clock port at the slow corner, and the 5% derates on
the parts of the tree that launch and capture do not share cost the worst
setup paths about a quarter of a nanosecond (Runs a60 to b4, section Clock
latency and derates). These runs
read the tree, find what makes it long, and shorten it.

Every run starts from the same placed database, ``3_place.odb`` of the full
flow on commit ``fac7b25``, copied into its own folder. Only the clock tree
and global routing stages were run, at 4 threads, with the ORFS targets
``do-cts do-grt`` and the variables that ``make flow-grt`` passes, so that
nothing before the tree was made again:

.. code-block:: text

   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/config.mk \
     FLOW_VARIANT=xcts_try1 WORK_HOME=build/flow/xcts_try1 \
     RESULTS_DIR=build/flow/xcts_try1/results LOG_DIR=build/flow/xcts_try1/logs \
     REPORTS_DIR=build/flow/xcts_try1/reports OBJECTS_DIR=build/flow/xcts_try1/objects \
     NUM_CORES=4 POST_CTS_TCL=$PWD/flow/cts_post_report.tcl \
     POST_GLOBAL_ROUTE_TCL=$PWD/flow/grt_post_report.tcl \
     PRE_CTS_TCL=$PWD/flow/cts_pre_clone.tcl CLOCK_GATE_SPAN=500 do-cts do-grt

``cts_post_report.tcl`` and ``grt_post_report.tcl`` run the project's own
hooks unchanged and then print the tree report of ``clock_tree_report.tcl``:
the register arrivals at the slow corner, the cells on each level of the
tree, the time at each clock gate and the path to the latest register. The
baseline ``xcts_base`` is the same command without the last two variables.

Reading the tree
----------------

The tree builder treats clock gates like macros. It builds one tree from
``clk`` to the 189 gates and a second one, ``clk_regs``, to the 1,207
registers that no gate clocks, and it builds a tree behind every gate:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 189 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 1207 sinks.
   [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 833.3 um.

It then balances the trees by their insertion delay. The gate whose own
tree is the slowest is fed first, every other gate gets delay buffers in
front of it, and the ungated registers get a chain of delay buffers at the
root of ``clk_regs``. In ``xcts_base`` that chain is 15 ``sg13g2_buf_16``
cells (1.6 ns, 14 in run ``b3``), and the longest branch is 25 cells deep.

The gate that sets the latency is ``_92514_``. Synthesis put it behind
``u_frame_seq.u_copy_gate`` to hold the 176 bits of the four per-lane
``g_current[N].current_copy`` registers, which the RTL rework made one copy
per lane and which the placer spread over the whole die. From the frame
sequencer's gate to these registers, the gate pair and a tree across the die
take 1.55 ns, so the builder feeds that gate through the fewest levels it can
and delays the rest to match:

.. code-block:: text

   Path to _92514_/CLK (1.870 ns):
     level cell             class      fanout wire (um) out (ns)  instance
         1 sg13g2_buf_16    gates           2       361     0.55  clkbuf_0_clk
         2 sg13g2_buf_16    gates           1       184    0.719  clkbuf_1_0_0_clk
         3 sg13g2_buf_16    gates           2       418    0.852  clkbuf_1_0_1_clk
         4 sg13g2_buf_16    gates           2        85    0.979  clkbuf_2_0_0_clk
         5 sg13g2_buf_16    gates           2       649    1.105  clkbuf_3_1_0_clk
         6 sg13g2_buf_16    gates           2       188    1.377  clkbuf_leaf_11_clk
         7 sg13g2_slgcp_1   gate            1         8    1.594  u_frame_seq.u_copy_gate.u_cell
         8 sg13g2_buf_16    behind          2       103     1.75  clkbuf_0_u_frame_seq.gated_clk
         9 sg13g2_buf_16    behind          1       176    1.861  clkbuf_1_0__f_u_frame_seq.gated_clk

   Gates with the longest insertion behind them:
     CLK (ns)     gate   regs regs (ns)  behind (ns) nested  gate
        1.870    0.211    176     2.926        1.057      1  _92514_
        2.069    0.242    129     2.939        0.870      0  u_lane1.u_finder.u_head_gate.u_cell
        2.093    0.224    129     2.952        0.860      0  u_lane2.u_finder.u_spare_gate.u_cell
        2.265    0.209    319     3.100        0.836      0  _92507_

The next gates show the same pattern without the nesting. At placement, 100
of the gates that clock registers have loads whose box is more than 500 um
in half perimeter, and 15 of them more than 1,000 um (among them the
finder's head and spare gates, the bank controller's capture gates and the
yosys gates of 319 registers). Each such gate sits at one place, and its own
tree then spans the lane again, 0.8 to 0.9 ns behind the gate. The registers
are spread because timing-driven placement puts them next to their logic,
not next to their gate.

The trunk adds a second, smaller part. With ``CTS_BUF_DISTANCE`` = 200 the
H-tree puts two buffers in series on its long upper branches
(``clkbuf_1_0_0_clk``, with a fanout of one, and ``clkbuf_1_0_1_clk``
above), and each costs 0.12 to 0.17 ns. The port is on the south edge, and
its wire to the root buffer in the middle is 1,048 um long, so the root
buffer's output is at 0.55 ns before the tree branches at all. Moving the
port was not tried, since it belongs to the floorplan's pin plan.

Attempts
--------

``xcts_try1`` clones the wide gates (``flow/cts_pre_clone.tcl``, run after
the project's ``cts_pre.tcl`` by the same hook). Every gate whose loads span
more than ``CLOCK_GATE_SPAN`` (500 um) is split into groups by halving its
loads along the longer side until each group fits, and every group gets its
own copy of the gate, at the group's centre, with the same enable and test
enable. Where the gate is itself behind another gate, as ``_92514_`` is, the
gate above is copied for each group too, so that each group is clocked from
``clk`` through its own pair. Groups of fewer than 16 loads are not split.
The hook cloned 227 gates for 100 wide ones, and removed
``u_frame_seq.u_copy_gate.u_cell``, whose loads all went to its copies:

.. code-block:: text

   Clock gate _92514_: 176 loads over 1974 um
     group 0: 11 loads over 302 um at (390, 413) um through u_frame_seq.u_copy_gate.u_cell_clone46 _92514_
     group 1: 11 loads over 604 um at (681, 374) um through u_frame_seq.u_copy_gate.u_cell_clone47 _92514__clone48
     ...
     removed u_frame_seq.u_copy_gate.u_cell
   Cloned 227 clock gates

The longest insertion behind any gate fell from 1.06 to 0.70 ns, the chain
on the ungated registers from 15 to 8 buffers and the deepest branch from 25
to 18 cells. The copies' enable nets cross the die before repair, so the
clock tree step started from a worse slack (-2.84 ns against -1.33 ns, the
worst at a copy's ``GATE`` pin), and repair buffered them:

.. code-block:: text

      0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -2.840 |      -76.8 |     -182.6 |    311 | u_frame_seq.u_copy_gate.u_cell_clone46/GATE
   final |       0 |     134 |       50 |      0 |     7 |    +0.1% |    0.136 |       -4.7 |        0.0 |     40 | u_ring.status_mirror\[3\]$_DFFE_PN0P_/SCE

``xcts_try2`` adds ``CTS_BUF_DISTANCE`` = 400 to ``xcts_try1``, to take out
the series buffers of the trunk. The mean arrival fell by another 0.2 ns,
but the tree balanced less well (the registers' arrivals spread over 0.90 ns
at global routing, against 0.56 ns), and clock gates in
``u_lane2.u_desc_gen`` were clocked 0.7 ns ahead of the registers. Their
enables from the ``dsc2_ready`` port, whose budget counts from the mean
arrival, then missed:

.. code-block:: text

   Startpoint: dsc2_ready (input port clocked by clk)
   Endpoint: u_lane2.u_desc_gen.g_buffer[1].u_gate.u_cell
             (rising clock gating-check end-point clocked by clk)
             9.116 ^ u_lane2.u_desc_gen.g_buffer[1].u_gate.u_cell/CLK (sg13g2_slgcp_1)
            -0.036   slack (VIOLATED)

``xcts_try3`` is ``CTS_BUF_DISTANCE`` = 400 alone, to see the trunk's share
without cloning. The mean arrival fell by 0.21 ns at global routing, but the
nested frame sequencer branch still set the latency, the ungated registers
kept their 15 delay buffers, and the latest register arrived at 3.568 ns as
in ``xcts_base``. The ``clk`` group ended 0.03 ns worse than in
``xcts_base``, and hold repair put in as many buffers.

Results
-------

The tree figures are from the report after each stage's repair, timing is
the flow's own at the slow corner (placement estimates after the tree, the
global-route estimate after global routing), hold is the worse of both
corners, and cells and utilization are from ``make cell-area``. Levels count
the cells on the deepest branch, gates included, and the buffers count every
buffer on ``clk``'s tree, the SRAM taps and split twins included.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Mean arrival, tree (ns)
     - Mean arrival, global route (ns)
     - Levels
     - Buffers
     - Clock gates
     - Delay buffers, ungated branch
   * - ``xcts_base``
     - none
     - 3.085 (2.741 to 3.380)
     - 3.168 (2.807 to 3.568)
     - 25
     - 3,862
     - 207
     - 15
   * - ``xcts_try1``
     - gates cloned at 500 um
     - 2.574 (2.271 to 2.794)
     - 2.622 (2.343 to 2.906)
     - 18
     - 3,738
     - 431
     - 8
   * - ``xcts_try2``
     - cloned, buffers every 400 um
     - 2.332 (1.964 to 2.706)
     - 2.430 (2.050 to 2.952)
     - 14
     - 3,654
     - 431
     - 8
   * - ``xcts_try3``
     - buffers every 400 um
     - 2.839 (2.492 to 3.314)
     - 2.958 (2.540 to 3.568)
     - 21
     - 3,786
     - 207
     - 15

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS (ns)
     - TNS (ns)
     - clk WNS (ns)
     - Hold (ns)
     - Hold buffers
     - Cells
     - Utilization
     - Derate cost, median (ns)
   * - ``xcts_base``
     - clock tree
     - -0.207
     - -10.67
     - +0.306
     - +0.10
     - 2,463
     - 61,595
     - 66.9%
     - -
   * - ``xcts_base``
     - global route
     - +0.007
     - 0
     - +0.258
     - +0.09
     - 504
     - 62,714
     - 67.6%
     - 0.265
   * - ``xcts_try1``
     - clock tree
     - +0.124
     - 0
     - +0.364
     - +0.10
     - 1,207
     - 60,425
     - 66.1%
     - -
   * - ``xcts_try1``
     - global route
     - +0.310
     - 0
     - +0.310
     - +0.09
     - 242
     - 61,342
     - 66.5%
     - 0.208
   * - ``xcts_try2``
     - clock tree
     - -0.189
     - -0.97
     - -0.189
     - +0.10
     - 1,344
     - 60,462
     - 65.9%
     - -
   * - ``xcts_try2``
     - global route
     - -0.036
     - -0.08
     - -0.036
     - +0.10
     - 374
     - 61,504
     - 66.5%
     - 0.197
   * - ``xcts_try3``
     - clock tree
     - +0.06
     - 0
     - +0.190
     - +0.07
     - 2,440
     - 61,499
     - 66.3%
     - -
   * - ``xcts_try3``
     - global route
     - +0.23
     - 0
     - +0.231
     - +0.09
     - 534
     - 62,894
     - 67.2%
     - 0.254

The derate cost is the slack that the 20 worst ``clk`` endpoints gain at
global routing when the clock paths are timed without derates
(``flow/clock_derate.tcl``, run with the ORFS ``run`` target on each
variant's ``5_1_grt.odb``). In ``xcts_base`` most of them gain 0.25 to
0.29 ns, as in run ``b3``, and in ``xcts_try1`` 0.21 to 0.23 ns.

The worst endpoint of ``xcts_base`` is not a ``clk`` register. It is
``scan_en`` into the ring's scan enables, held by the 7.352 ns maximum delay
between the two clocks, whose input delay counts from the mean arrival of
``clk``. A shorter ``clk`` tree moves that arrival earlier, so the same path
gains about as much as the latency falls, and the ``clk WNS`` column gives
the ``clk`` group alone. The sign-off timing counts the port budgets from the
mean arrival in the same way.

Each clock tree stage took 9 to 12 minutes and each global routing stage 19
to 27 minutes at 4 threads. The runs with cloned gates were the faster ones,
with about half the hold repair.

What was not checked
--------------------

None of these runs was routed in detail, extracted or judged by the sign-off
command, and every figure is the flow's estimate. The equivalence and
``rtl`` checks were not run on a netlist with cloned gates. The sign-off
description says that cloned gates are proved as enables, but the frame
sequencer's RTL gate instance is gone in ``xcts_try1`` and only its copies
remain. Scan shift through the chains and the clock slew at the typical
corner were not checked on the new trees. The span limit of 500 um was
chosen from the gate spans and checked on one placement only. Moving the
clock port and a buffer on its 1 mm wire were not tried.

Taking it into the flow
-----------------------

Cloning the wide gates (``xcts_try1``) is worth taking into the flow. It
shortens the tree by 0.55 ns at global routing, because it removes the cause
(gates far from the registers they clock, and the nested frame sequencer
branch above all), and it gains on every other count: the ``clk`` group by
0.05 ns, the port crossing by at least 0.30 ns, TNS at the clock tree from
-10.67 ns to 0, and 1,372 fewer cells, most of them hold buffers. The
derate cost on the worst paths fell from 0.265 to 0.208 ns at the median.

To take it, set ``PRE_CTS_TCL`` to ``flow/cts_pre_clone.tcl`` and
``CLOCK_GATE_SPAN`` to 500 in the clock tree settings of
``flow/config.mk``. The tree reports need not be kept in the flow. Before a
release, route such a run in detail and give it to ``make signoff``, and the
equivalence and ``rtl`` checks in particular.

A longer buffer distance is not worth taking. It shortens the tree by about
0.2 ns, with or without cloning, but the tree then balances worse. With
cloning it missed setup (``xcts_try2``), and alone it left the ``clk`` group
0.03 ns worse than the baseline, its whole gain being the port crossing's
(``xcts_try3``).

Run xclone: the cloned tree routed
----------------------------------

Run ``xclone`` takes ``xcts_try1``'s setting through the whole flow. It is
``make flow-finish FLOW_CORES=6 PRE_CTS_TCL=$PWD/flow/cts_pre_clone.tcl
CLOCK_GATE_SPAN=500`` on a clean clone of ``98eef1f`` (1 h 13 min to GDS),
followed by ``make flow-eco FLOW_CORES=6`` on its routed base database. It
places exactly as run ``release4``, which was built from the same commit at
the same time with the stock setting. The tree report at the clock tree
stage gives the same picture as at global routing before:

.. code-block:: text

   Mean register arrival at the slow corner: 3.082 ns, SRAM target 2.582 ns   (release4)
   Mean register arrival at the slow corner: 2.568 ns, SRAM target 2.068 ns   (xclone)

The first ECO on this layout left two nets open. The sign-off command's
``routing`` check found them:

.. code-block:: text

   fail opens: 2 of 60666 signal nets open: net31761 (u_lane1.u_bank_ctrl.capture_data[23]$_DFF_P_/CLK
   on Metal1 at 1328.598 1037.865 um does not reach far_clock_buffer31770/X), ...

These are the nets of the two far clock sink buffers. The ECO script
inserted those buffers before the global router started to track changes,
and cleared the wires of changed signal nets only, so the new clock nets
were never routed. In run ``release4`` the legalizer moved the same two
buffers after tracking began, and the router picked them up by that
chance. Commit ``284d4d4`` inserts the buffers after
``global_route -start_incremental`` and clears the wires of changed clock
nets as well. With it the ECO on ``xclone`` routed 7 nets (4 before) with
no marker, and ``routing`` passed. The same ECO on run ``release4``'s base
routed 73 nets (69 before).

Sign-off command, ``--only routing,antenna,slack,clocks,electrical`` after
the fixed ECO, and ``power`` and ``ir`` from the first ECO, whose cells were
the same:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release4`` (stock tree)
     - ``xclone`` (gates cloned)
   * - Setup, slow / typical / fast (ns)
     - +0.207 / +1.851 / +2.437
     - +0.247 / +1.909 / +2.447
   * - Hold, slow / typical / fast (ns)
     - +0.032 / +0.069 / +0.031
     - +0.144 / +0.093 / +0.034
   * - Setup before the ECO, slow, ECO's timing (ns)
     - +0.304
     - +0.245
   * - ECO hold buffers
     - 34
     - 2
   * - Clock slew, typical (ps)
     - 102.6
     - 82.5
   * - Power, typical, workload (mW)
     - 66.66
     - 69.37
   * - IR drop, VDD (%)
     - 0.19
     - 0.14
   * - Wire (m)
     - 4.064
     - 4.053

Most of the 0.30 ns that cloning gained at global routing was gone once the
stock tree's layout was routed and extracted. After the ECO, cloning is
ahead by 0.04 ns of setup at the slow corner and 0.11 ns of hold, with 20 ps
less clock slew and 4% more power, from the extra clock gates and their
trees. The worst setup path is the same kind in both, an SRAM read register
of a bank controller into the finder's half-word stage, so the SRAM read
path and not the clock tree binds at the slow corner.

The gain is too small to justify a new release. Cloning is not in the flow.
The ``rtl``, ``equiv``, ``gatesim``, ``crossings``, DRC and LVS checks were
not run on ``xclone``.
