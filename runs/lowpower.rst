Release 1.2: runs lpcts_a to lpcts_j and lp1, a low-power layout
=================================================================

Release 1.2 is a new layout of release 1.1's function. Run ``release7``
signed release 1.1 off at 66.8 mW at the typical corner on the workload,
26.1 mW of it in the clock network and 23.3 mW in the ten SRAMs, with a
routed cell area of 1.281 mm2. Its clock tree was 3,264 ``sg13g2_buf_16``
cells on clock nets and 662 dummy loads, and 3,001 hold buffers went in
after it. This record covers the clock tree experiments on release 1.2's
placement and the development run ``lp1`` through the ECO stage. Every run
is made from the RTL of ``make lowpower-src`` with the variant's settings in
``flow/lowpower.mk`` at 8 threads, and the experiments at 4.

Sources and placement
---------------------

Release 1.2's RTL patch (``lowpower/rtl.patch``) gives each histogram bank
half-word SRAM enables and the frame sequencer one clock gate per
configuration copy. Synthesis gives 212 clock gates, of which 16 sit behind
another gate, all inside the descriptor generators as in release 1.1, and
none behind a configuration copy's gate (``make lowpower-gate-check``;
release 1.1's netlist has two behind ``u_frame_seq.u_copy_gate``). The
placed design has 57,614 cells and 1.097 mm2 of cell area, 58.0% of the
free rows (``make cell-area``).

Clock tree experiments
----------------------

Each experiment is ``make lowpower-cts-probe LP_PROBE=lpcts_X
CTS_ARGS="..."`` on the same placement: the clock tree step alone, with the
SRAM clock pins taken off as in the flow, and ``flow/lowpower_cts_probe.tcl``
in place of the repair that follows the tree. It prints the tree report of
``flow/clock_tree_report.tcl`` and counts the cells on clock nets. Every run
has ``-sink_clustering_enable -repair_clock_nets -distance_between_buffers
200 -sink_clustering_size 8``, and the diameter is 60 um unless the table
gives another. Arrivals are the placement estimate at the slow corner,
which reads clock paths about 10% longer than the sign-off extraction.

.. list-table::
   :header-rows: 1

   * - Run
     - Buffers (root, tree, leaf)
     - Other settings
     - Clock buffers
     - Buffer and gate area (um2)
     - Mean arrival (ns)
     - Register arrivals (ns)
   * - ``lpcts_a``
     - 16x, chosen from 2x to 16x, 4x
     - no dummy loads
     - 3,134
     - 134,848
     - 2.540
     - 2.158 to 2.818
   * - ``lpcts_b``
     - 16x, 8x, 4x
     - no dummy loads
     - 3,135
     - 118,433
     - 2.605
     - 2.274 to 2.813
   * - ``lpcts_c``
     - 8x, 4x, 2x
     - no dummy loads
     - 3,193
     - 68,499
     - 3.318
     - 2.770 to 3.670
   * - ``lpcts_d``
     - 8x, 8x, 4x
     - no dummy loads
     - 3,132
     - 76,363
     - 2.579
     - 2.227 to 2.766
   * - ``lpcts_e``
     - 8x, 8x, 4x
     - diameter 150 um
     - 3,023
     - 74,463
     - 2.602
     - 2.299 to 2.846
   * - ``lpcts_f``
     - 8x, 8x, 4x
     - diameter 100 um, ``-balance_levels``
     - 3,054
     - 75,013
     - 2.611
     - 2.311 to 2.858
   * - ``lpcts_g``
     - 4x, 8x, 4x
     - diameter 100 um
     - 3,041
     - 56,988
     - 2.908
     - 2.499 to 3.423
   * - ``lpcts_h``
     - 2x, 8x, 4x
     - diameter 100 um
     - 3,114
     - 47,020
     - 3.334
     - 2.710 to 3.960
   * - ``lpcts_j``
     - 8x, 8x, 4x
     - sink clustering size 16, diameter 120 um
     - 3,038
     - 74,762
     - 2.603
     - 2.282 to 2.858

The builder gives every clock gate's own tree the root buffer, at every
level, and keeps the tree buffer for the tree above the gates and the leaf
buffer for the leaves of the ungated registers. The stock choice was 16x
everywhere. A 4x or 2x root buffer makes the gated trees slower and spreads
the registers' arrivals to 0.9 and 1.25 ns (``lpcts_g``, ``lpcts_h``), and
a 4x tree buffer lengthens the tree by 0.7 ns (``lpcts_c``). ``lpcts_d``,
8x on the root and tree and 4x at the leaves, keeps ``lpcts_b``'s spread at
65% of its area. A larger cluster diameter changes only the leaves of the
ungated registers, and a cluster size of 16 is ignored (``lpcts_i``, not in
the table, is ``lpcts_d`` with a size of 16 and came out identical).

The count stays about 3,100 in every run. The gated trees stop splitting at
about four registers a leaf, half the fanout limit of 8. In ``lpcts_d``,
1,373 of the 2,408 leaves drive four registers:

.. code-block:: text

   [INFO CTS-0027] Generating H-Tree topology for net u_lane3.u_bank_ctrl.g_valid\[7\].u_valid_gate.gated_clk.
   [INFO CTS-0028]  Total number of sinks: 32.
    Level 1  Sinks per sub-region: 16
    Level 2  Sinks per sub-region: 8
    Level 3  Sinks per sub-region: 4
   [INFO CTS-0032]  Stop criterion found. Max number of sinks is 8.

The flow therefore takes ``lpcts_d``'s settings and then regroups the
leaves (``flow/lowpower_cts_leaves.tcl``). Where every load of a buffer is
a leaf, its registers are split by position into groups of up to 8, each
leaf that is kept moves to its group's centre, and the others are removed.
On ``lpcts_d``'s tree this took out 743 leaves under 353 parents, and
sizing each leaf whose registers span 200 um or less to 4x left 2,388
buffers and 45,000 um2 of buffer area. The register arrivals were 2.227 to
2.823 ns, against 2.227 to 2.766 ns before.

The tree report also names the gates with the longest insertion behind
them. The frame sequencer's copy gates are now one per lane, with 44
registers each, and the longest of them has 0.91 ns behind it, about as much
as the 319-register gates that synthesis inferred in the result formatter
and the finders' 129-register head and spare gates (0.87 to 0.92 ns). No
gate is nested behind another on that branch any more. The ungated
registers still get a chain of seven delay buffers at the root of their
tree, since the builder balances them to the gated trees.

Run lp1
-------

Run ``lp1`` takes the RTL of commit ``224617e`` through the flow with the
settings above, up to the final report (its database was later kept as
``build/flow/lp1``). At the clock tree stage the trunk at the ``clk`` port
got five 8x buffers, from the placement estimate scaled by 0.903:

.. code-block:: text

   Trunk clk: mean 2.590 / 1.155 ns at slow / fast, 0.490 / 0.236 ns to add
     sg13g2_buf_8 adds 0.091 / 0.039 ns
     sg13g2_dlygate4sd3_1 adds 0.611 / 0.262 ns
   Trunk clk: 0 delay cells and 5 buffers, mean 3.038 / 1.344 ns, target 3.080 / 1.391 ns

The SRAM taps came 0.50 to 0.62 ns ahead of the mean arrival at the slow
corner. Timing repair after the tree put in 1,683 hold buffers.
``flow/hold_report.tcl`` counts the pins behind them: 1,216 scan data
inputs, 181 functional data inputs, 25 SRAM inputs, and the rest on port
and repair buffers ahead of registers. Most hold repair is thus on the scan
paths between neighbouring flops of a chain that sit under different
leaves, at the flow's hold margin of 0.1 ns, and the SRAM taps cost almost
none. Global routing had no overflow (Metal2 63%, Metal3 64%), a setup
slack of +0.24 ns and hold of +0.10 ns on the estimate, and added 300 hold
buffers. Detailed routing took 29 minutes and ended with no violation.

The sign-off command, ``--only power,ir,slack,clocks,electrical`` on a
copy of the configuration that points at ``lp1``'s final database, gave
(before any ECO):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run ``release7``)
     - ``lp1``
   * - Power at the workload, typical (mW)
     - 66.84
     - 42.19
   * - Clock network (mW)
     - 26.1
     - 11.39
   * - SRAMs (mW)
     - 23.3
     - 13.39
   * - Flops (mW)
     - 13.5
     - 13.39
   * - Logic (mW)
     - 3.8
     - 4.02
   * - Setup slack, worst corner (ns)
     - +0.207
     - +0.324
   * - Hold slack, worst corner (ns)
     - +0.031
     - +0.044
   * - Mean ``clk`` arrival, slow / typical / fast (ns)
     - 2.783 / 1.801 / 1.257
     - 2.817 / 1.746 / 1.156
   * - Clock skew (ns)
     - 0.66
     - 0.66

Two checks failed. One SRAM output (``u_lane0.u_bank.u_sram_lo``,
``A_DOUT[3]``) drove 69.24 fF against 64 at the slow corner, which the ECO
stage's capacitance buffers repair, and 14 register clock pins saw 167.55 ps
of slew at the typical corner against 150. Their leaf, a 4x buffer, drove a
register 326 um away from the others: the first regrouping sorted each
parent's registers along one axis only, and the sizing left CTS's own 4x
leaves alone whatever their span. The regrouping now bisects the longer side
of each group's box in turn, and the sizing sets every leaf by its span in
both directions.

The mean arrival was 36 ps late at the slow corner and 53 and 100 ps early
at the typical and fast corners. The new tree's delay grows 2.44 times from
the fast to the slow corner, release 1.1's 2.21 times. Its cells are
smaller and drive shorter wires, so cell delay, which grows more with the
corner than wire delay, makes more of it. A trunk of buffers grows 2.3
times, so no number of them meets both corners.

The placed design filled 58.0% of the free rows, over the floorplan check's
window of 52 +- 5%. Against release 1.0's placement it had 1,960 more logic
gates, most of them a second 256-to-1 valid-bit lookup in each bank, on the
hit's address at issue beside the one on the stage-1 address. Commit
``7f71ee0`` looks the valid bit up once, at issue, counts the write about to
load in it, and carries it to the update and the word stream, which is what
the stage-1 lookup gave. The proof ``bank_halves`` shows the controller
still equal to release 1.1's at its ports.

Run lp2
-------

Run ``lp2`` (commit ``a086101``) takes the single valid-bit lookup and the
bisected leaves. The placed design has 35,633 logic gates and 10,602 scan
flops, 1.083 mm2, 57.3% of the free rows: 592 gates and 61 flops more than
release 1.0, for the half-word masks, the formatter's copy and the enables.
That is still 0.3 points over the floorplan check's window, which the check
reports as a failure (see Open items). The clock tree step regrouped 764
leaves under 384 parents and sized 893 leaves to 4x and 5 to 8x, and the
trunk again took five 8x buffers.

Global routing had no overflow but missed setup by 0.71 ns at lane 3's SRAM
enables, on the estimate:

.. code-block:: text

   u_lane3.u_bank.u_sram_lo.u_macro/A_MEN (RM_IHPSG13_1P_256x32_c2_bm_bist)    9.26    9.96   -0.71 (VIOLATED)
   u_lane3.u_bank.u_sram_hi.u_macro/A_MEN (RM_IHPSG13_1P_256x32_c2_bm_bist)    9.23    9.92   -0.68 (VIOLATED)
   u_lane2.u_bank.u_sram_hi.u_macro/A_MEN (RM_IHPSG13_1P_256x32_c2_bm_bist)    9.26    8.96    0.30 (MET)

The path runs from ``pass_index`` through 37 ``rebuffer`` cells in a row
(4.2 ns) to the lookup and the enable. The repair after the tree's first
chain removal strung them again, and the chain survived to routing. The
lookup's address also waited for ``hit_issue``, which holds the merge
compare. The run was stopped in detailed routing. Two fixes went into the
next run: the address is picked by ``readout_go`` alone, since no hit issues
during a readout (the proof and both testbenches pass on it), and the
variant's clock tree hook removes chains again after the last repair and
repairs by sizing alone, up to three rounds.

Hold repair put in 1,984 buffers after the tree and 610 at global routing,
against 1,683 and 300 in ``lp1``. The cell area at global routing was
1.184 mm2 in both runs.

Run release8's release 1.2 layout
---------------------------------

Run ``release8`` is ``make signoff FLOW_CORES=8`` on a clean clone of
``64c0e97`` (``runs/release8.rst``). Its release 1.2 half is the flow of
the previous development run ``lp3``, whose database was lost with its
machine: the single valid-bit lookup, the chain removal after the last
repair and the bisected leaves. At the clock tree the trunk took four 8x
buffers on the placement estimate (3.072 / 1.371 ns against a target of
3.080 / 1.391 ns), timing repair put in 1,797 hold buffers, global routing
added 353 and 5 more with no overflow, and detailed routing ended with no
violation.

The mean ``clk`` arrival of its routed database, extracted as the sign-off
command extracts (``make lowpower-trunk-means``, which runs
``flow/correlate_extract.tcl`` and ``flow/clock_mean_report.tcl`` one corner
a session), was:

.. list-table::
   :header-rows: 1

   * - Corner
     - Release 1.1, published (ns)
     - ``release8``, release 1.2 (ns)
     - Offset (ps)
   * - slow
     - 2.781
     - 2.863
     - +82
   * - typical
     - 1.799
     - 1.777
     - -22
   * - fast
     - 1.256
     - 1.180
     - -76

The mean grows 2.43 times from the fast to the slow corner, release 1.1's
2.21 times. The placement estimate of the same tree read 3.027, 1.938 and
1.331 ns, and the global-route estimate 3.114, 1.969 and 1.332 ns: both
read the fast corner 11 to 13% long and the slow corner 6 to 9% long, so no
single estimate ratio sizes the trunk for both corners.

Delay ratios of the kit's cells
-------------------------------

OpenSTA on chains of four cells of each kind, 100 ps input slew, 20 fF at
the end, Liberty only (``sg13g2_stdcell`` slow 1.08 V 125 C against fast
1.32 V -40 C), gives these ratios of slow to fast delay:

.. code-block:: text

   buf_8 2.15   buf_16 2.12   inv_4 2.08   inv_2 driving inv_16 2.00
   inv_1 driving inv_16 2.07   buf_1 driving buf_16 2.23   dlygate4sd1 2.25
   dlygate4sd3 2.28   nand2 2.25   nor2 2.28   mux2 2.33   or4 2.41

Cells with wire on their outputs grow more, since sign-off scales the wires'
capacitance by 1.12 at the slow corner and 0.88 at the fast one. A wire's
own RC delay grows 1.27 times. No chain of cells therefore brings a tree
that grows 2.43 times to one that grows 2.21 times at all three corners;
wire delay can.

Clock nets on the lower metals (runs lpgrt_m23, lpgrt_m24)
----------------------------------------------------------

``make lowpower-grt-probe`` reruns global routing on ``release8``'s clock
tree with the clock nets held to Metal2 and Metal3 (``lpgrt_m23``) or
Metal2 to Metal4 (``lpgrt_m24``), and reads the mean arrival on the
global-route estimate. Both gave 3.114 / 1.970 / 1.334 ns, against
3.114 / 1.969 / 1.332 ns with the stock layers: the tree's nets are short,
and their layer does not move the mean. The layers were left as they are.

Trunk ECO (runs lptrunk_a to lptrunk_e)
---------------------------------------

``flow/lowpower_trunk_eco.tcl`` works on the routed database: it removes
the flow's trunk chain at the ``clk`` port, places one 16x buffer at a
given point, connects the port's net to it and its output to the loads of
the old chain (the root buffer of the gated tree in the middle of the die
and the first delay buffer of the ungated registers near the port), routes
the two nets again (clock nets limited to Metal2 and Metal3), and extracts the result as
sign-off does. The port sits at (621, 0) um and is driven by an 8x buffer
in the SDC, so the port's net adds wire delay ahead of the buffer, and the
buffer's own net adds more to the first branches. Each run starts from
``release8``'s routed database at 4 threads (``lptrunk_a8`` at 8):

.. list-table::
   :header-rows: 1

   * - Run
     - Buffer at (um)
     - Wire resistance, port / buffer net (ohm)
     - Mean slow / typical / fast (ns)
     - Offset (ps)
   * - ``lptrunk_b``
     - 917, 397
     - 1,264 / 675
     - 2.639 / 1.660 / 1.115
     - -142 / -139 / -141
   * - ``lptrunk_a``
     - 1221, 506
     - 1,625 / 1,204
     - 2.794 / 1.777 / 1.207
     - +13 / -22 / -49
   * - ``lptrunk_c``
     - 1311, 514
     - 1,427 / 827
     - 2.762 / 1.748 / 1.181
     - -19 / -51 / -75
   * - ``lptrunk_d``
     - 1224, 590
     - 1,901 / 1,341
     - 2.847 / 1.829 / 1.249
     - +66 / +30 / -7
   * - ``lptrunk_e``
     - 1209, 541
     - 1,862 / 1,440
     - 2.863 / 1.842 / 1.262
     - +82 / +43 / +6
   * - ``lptrunk_a8``
     - 1221, 506
     - 1,625 / 1,204
     - 2.794 / 1.777 / 1.207
     - +13 / -22 / -49
   * - ``lptrunk_f``
     - 1221, 506
     - 1,625 / 1,204
     - 2.794 / 1.777 / 1.207
     - +13 / -22 / -49

The delay follows the wires' resistance more than the buffer's distance
from the port: run ``lptrunk_c``'s buffer is 100 um further than
``lptrunk_a``'s and its nets have less resistance, and ``lptrunk_e``'s is
between ``lptrunk_a``'s and ``lptrunk_d``'s and has more than either.
Run ``lptrunk_f`` repeats ``lptrunk_a`` with the layer limit set before
the router's incremental start rather than after it, and routed the same
wires to the same means: the limit does not decide these nets' layers, and
which layers the router takes for them, read from their resistance, is what
scatters the results. The change from ``lptrunk_a`` to
``lptrunk_d`` grew 1.26 times from the fast to the slow corner, as wire
delay should. Only ``lptrunk_a``'s point meets all
three corners, with 1 ps to spare at the fast corner; ``lptrunk_a8``
repeats it at 8 threads to the picosecond. The flow takes that point
(``TRUNK_POINTS`` in ``lowpower/lowpower.mk``) as the stage
``lowpower-trunk-eco`` between the routed flow and the timing ECO, and
``make signoff`` runs it.

The SRAM taps moved with the trunk: at the slow corner they are 0.459 to
0.630 ns ahead of the mean after it, against 0.446 to 0.617 ns before. Lane
1's lower SRAM is 0.030 ns past the plan's 0.6 ns (see Open items).

Pins (found by run release8)
----------------------------

The ``frozen`` check of run ``release8``'s release 1.2 sign-off failed 2
of its 4 items: the outline and the ports were release 1.1's, but 324 of
the 333 signal pins were not in release 1.1's places, and so not in its
order. The variant took release 1.0's pin constraints (``flow/pins.tcl``:
sides and ranges), and the pin placer then chose each pin's slot from the
placement, which release 1.2's netlist changes. Only the pins that
``flow/pins.tcl`` pins down (``clk`` among them) stayed. No earlier
development run had run the ``frozen`` check.

The variant now places every signal pin at release 1.1's place, on its
layer and at its size, before the pin placer runs, which then has none
left to place. The commands are in ``lowpower/pins.tcl``, written by
``make lowpower-pins`` (``scripts/write_pins.tcl``) from release 1.1's
signed-off database of run ``release8``. On ``release8``'s release 1.2
placement with those commands and the pin placer after them, every pin
equals release 1.1's to the database unit. The placement that follows sees
different pins, so run ``lp4`` builds the layout again from placement, and
the trunk ECO's point has to be found again on it.

Run lp4
-------

Run ``lp4`` takes release 1.1's pins (``aec03cb``) through the flow at 8
threads from placement on, starting from the synthesis and floorplan of run
``release8``'s release 1.2 half, which that commit leaves unchanged
(``make lowpower-stage LP_STAGE=...`` for ``place``, ``cts``,
``5_1_grt``, ``5_2_route``, ``5_3_fillcell``, ``5_route``, ``finish`` and
``gds``, with the placement check between).

Every pin is release 1.1's (the floorplan check's pin items pass, and
``make lowpower-place-checks`` passes: nested gates, scan shift on the
placed database, the early sign-off and the four-state reset check). The
placed design fills 57.0% of the free rows, still just over the floorplan
check's window (see Open items). The clock tree step took five 8x buffers
for the trunk on the placement estimate (3.083 / 1.373 ns against a target
of 3.080 / 1.391 ns) and put in 1,803 hold buffers; global routing added
348 and 2 more with no overflow, at -0.10 ns of setup on the estimate.
Detailed routing ended with no violation after three rounds of antenna
repair.

Its routed database, extracted as sign-off does, has a mean ``clk``
arrival of 2.847, 1.765 and 1.171 ns at the slow, typical and fast corners,
with one trunk buffer more than ``release8``: without the trunk, the tree
is about 0.1 ns shorter at the slow corner than ``release8``'s, so the
point of run ``lptrunk_a`` would leave it about 90 ps early at every
corner. The trunk ECO's candidates therefore lie 100 to 200 um beyond that
point (``TRUNK_CANDIDATES``).

``make lowpower-trunk-eco`` then routed the four candidates side by side
at 4 threads each, from ``lp4``'s routed database, and kept the third:

.. code-block:: text

   pick_trunk: build/flow/lowpower_trunk_1/results: slow 2.744 ns (-37 ps), typ 1.752 ns (-47 ps), fast 1.189 ns (-67 ps), worst 67 ps
   pick_trunk: build/flow/lowpower_trunk_2/results: slow 2.795 ns (+14 ps), typ 1.795 ns (-4 ps), fast 1.227 ns (-29 ps), worst 29 ps
   pick_trunk: build/flow/lowpower_trunk_3/results: slow 2.797 ns (+16 ps), typ 1.796 ns (-3 ps), fast 1.231 ns (-25 ps), worst 25 ps
   pick_trunk: build/flow/lowpower_trunk_4/results: slow 2.800 ns (+19 ps), typ 1.797 ns (-2 ps), fast 1.230 ns (-26 ps), worst 26 ps
   pick_trunk: best build/flow/lowpower_trunk_3/results, worst offset 25 ps

The buffers were legalized at (1232, 597), (1221, 654), (1230, 703) and
(1278, 677) um. Three of the four points lie within 50 ps of release 1.1's
published means at all three corners, and the one kept has 25 ps to spare
at the fast corner. These are the routed database after the trunk ECO and
before the timing ECO, extracted by the project as sign-off extracts; the
sign-off's own figure on the final database is still to come.

At the slow corner the SRAM taps of the kept point are 0.276 to 0.608 ns
ahead of the mean: lane 1's upper SRAM only 0.276 ns, under the plan's 0.4,
and lane 0's and lane 1's lower SRAMs 7 and 8 ps past 0.6 ns (see Open
items). The ``ring_clk`` mean is 0.911, 0.599 and 0.421 ns, 47 to 83 ps
ahead of release 1.1's published 0.994, 0.659 and 0.468 ns.

The kept point cost timing. The timing ECO stage's extraction of the trunk
ECO's database read -0.275 ns of setup and -0.080 ns of hold, where run
``release8``'s release 1.2 layout, with its trunk of cells, signed off at
+0.154 and +0.030 ns. The failing paths were not read yet; the likely
cause, by reasoning: a trunk above the first branch moves every register
alike, but this one also moves the first branch point. The buffer at
(1230, 703) um drives the root buffer of the gated tree 280 um away and
the first delay buffer of the ungated registers, next to the port, about
1,090 um away, so the ungated registers and the SRAM taps on that side are
clocked later against the gated ones than the tree builder balanced them
(lane 1's upper SRAM tap is only 0.276 ns ahead of the mean). The timing
ECO put in 35 hold buffers, buffered two SRAM outputs and rerouted 1,053
nets, ended detailed routing with no violation and wrote its final
database and GDS. The flow's final report on it, which times one
extraction at nominal capacitance and so reads the slow corner optimistic
(``runs/correlation.rst``), gave +0.03 ns of worst setup slack; the
sign-off command has not run on it. The next trunk ECO should keep the root net as the tree builder
left it: a second buffer back at the old trunk's place, with the long
wire between the two.

Run lp5
-------

Run ``lp5`` builds release 1.2 again from synthesis at 8 threads, with
release 1.1's pins, and puts the trunk ECO's new form on it: the trunk's
last cell stays on the tree's root net as built, sized to 16x, and one 16x
buffer out from the port drives it, so the root net and the tree's first
branch point stay where the tree builder left them. The flow's own trunk
came out as in run ``lp4``: five 8x buffers, 3.083 / 1.373 ns against a
target of 3.080 / 1.391 ns on the placement estimate. The root net drives
``clkbuf_0_clk`` at (957.6, 695.5) um and ``delaybuf_117_clk`` at (654.2,
192.8) um, from the last trunk cell at (645.6, 192.8) um beside the port.

Candidates
~~~~~~~~~~

The candidates were chosen on the tree's database with the placement
estimate (``make lowpower-trunk-probe``, ``flow/lowpower_trunk_probe.tcl``),
which reads long wires long and so serves only to compare forms and points.
Run ``lp4``'s kept point, in the old form (``one``), is the reference that
routed within 25 ps of the published means:

.. list-table:: Mean ``clk`` arrival on the placement estimate, slow / fast (ns)
   :header-rows: 1

   * - Form
     - Buffer point (um)
     - Mean
   * - as built, five 8x buffers
     - at the port
     - 3.044 / 1.334
   * - ``one``: the buffer drives the root net
     - (1221, 606)
     - 3.098 / 1.462
   * - ``one``
     - (1230, 703), run ``lp4``'s kept point
     - 3.175 / 1.510
   * - ``one``
     - (1271, 681)
     - 3.208 / 1.532
   * - ``two``: the buffer drives the kept 8x cell
     - (1000, 500)
     - 3.229 / 1.506
   * - ``two``
     - (1230, 703)
     - 3.686 / 1.802
   * - ``two16``: the kept cell sized to 16x
     - (970, 480)
     - 3.143 / 1.476
   * - ``two16``
     - (1000, 500)
     - 3.189 / 1.506
   * - ``two16``
     - (1030, 520)
     - 3.235 / 1.537
   * - ``two16``
     - (1060, 540)
     - 3.284 / 1.569

The kept cell at 16x takes 40 ps off the slow corner at an equal fast mean,
so the stage sizes it. In the ``two16`` form the points from (1000, 500)
to (1060, 540) um span the estimates of run ``lp4``'s good points.

Routed candidates
~~~~~~~~~~~~~~~~~

``make lowpower-trunk-eco`` routed the four at 4 threads each:

.. code-block:: text

   pick_trunk: build/flow/lowpower_trunk_1/results: slow 2.838 ns (+57 ps), typ 1.815 ns (+16 ps), fast 1.235 ns (-21 ps), worst 57 ps
   pick_trunk: build/flow/lowpower_trunk_2/results: slow 2.852 ns (+71 ps), typ 1.823 ns (+24 ps), fast 1.239 ns (-17 ps), worst 71 ps
   pick_trunk: build/flow/lowpower_trunk_3/results: slow 2.908 ns (+127 ps), typ 1.868 ns (+69 ps), fast 1.280 ns (+24 ps), worst 127 ps
   pick_trunk: build/flow/lowpower_trunk_4/results: slow 2.906 ns (+125 ps), typ 1.865 ns (+66 ps), fast 1.276 ns (+20 ps), worst 125 ps
   pick_trunk: best build/flow/lowpower_trunk_1/results, worst offset 57 ps

No point lies within 50 ps at every corner: the nearest, the buffer
legalized at (987.8, 499.0) um, is 7 ps late at the slow corner. At about
the same fast mean (1.235 against 1.231 ns) its slow mean is 41 ps later
than run ``lp4``'s kept point. The likely cause, by reasoning, is the kept
cell, whose delay grows from the fast to the slow corner as every cell's
does and which the old form did not have.

With the root net as built, the SRAM taps are back in the plan's window:
0.437 to 0.585 ns ahead of the mean at the slow corner (run ``lp4``: 0.276
to 0.608 ns), and 0.182 to 0.241 ns at the fast corner. The ``ring_clk``
mean is 0.911 ns at the slow corner, as in run ``lp4``.

A second set, nearer the port where the first set's slow mean falls
fastest, was routed the same way (``make lowpower-trunk-eco
LP_TRUNK=lptrunk_r2 TRUNK_CANDIDATES="955,467 970,478 980,485 990,492"``):

.. code-block:: text

   pick_trunk: build/flow/lptrunk_r2_1/results: slow 2.808 ns (+27 ps), typ 1.792 ns (-7 ps), fast 1.218 ns (-38 ps), worst 38 ps
   pick_trunk: build/flow/lptrunk_r2_2/results: slow 2.804 ns (+23 ps), typ 1.786 ns (-13 ps), fast 1.213 ns (-43 ps), worst 43 ps
   pick_trunk: build/flow/lptrunk_r2_3/results: slow 2.846 ns (+65 ps), typ 1.821 ns (+22 ps), fast 1.241 ns (-15 ps), worst 65 ps
   pick_trunk: build/flow/lptrunk_r2_4/results: slow 2.820 ns (+39 ps), typ 1.796 ns (-3 ps), fast 1.218 ns (-38 ps), worst 39 ps
   pick_trunk: best build/flow/lptrunk_r2_1/results, worst offset 38 ps

The buffers were legalized at (955.2, 461.2), (970.1, 468.7), (988.3,
487.6) and (990.2, 487.6) um. Three of the four lie within 50 ps at every
corner, and the kept point has 12 ps to spare at the fast corner. Its SRAM
taps are 0.435 to 0.583 ns ahead of the mean at the slow corner, inside
the plan's window, and the ``ring_clk`` mean is 0.911, 0.599 and 0.421 ns.
These candidates are now ``TRUNK_CANDIDATES``, and the timing ECO stage
(``make lowpower-eco``) starts from the kept point. The first set's kept
point went through the timing ECO too (one SRAM enable path at -0.119 ns
mended by sizing and pin swaps, 3 hold buffers, 18 nets rerouted); that
database is not the one signed off.

Timing ECO
~~~~~~~~~~

The timing ECO stage's first round on the kept point read -0.115 ns of
setup on one path, from lane 3's bank controller to its lower SRAM's
``A_MEN``, and -0.024 ns of hold. It sized one cell up and swapped pins
on three, which it read as +0.028 ns, put in 3 hold buffers, buffered two
SRAM outputs over their capacitance limit and rerouted 18 nets. The
sign-off command on that database (stopped once its timing had been read)
gave -0.082 ns on the same path and 0.617 ns of slew at lane 3's lower
SRAM's ``A_DIN[7]`` (limit 0.595 ns):

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
         fail slew/func/slow_1p08V_125C: 1 pins over; worst u_lane3.u_bank.u_sram_lo.u_macro/A_DIN[7] 0.6171 ns (at most 0.5952)
   FAIL  slack        38 of 39 items passed
         fail setup/func/slow_1p08V_125C: -0.082069 ns (at least 0), u_lane3.u_bank_ctrl.capture_data[22]$_DFF_P_/Q to u_lane3.u_bank.u_sram_lo.u_macro/A_MEN

On that path a 1x AOI gate (``_56401_``, ``sg13g2_a22oi_1``) drives
133.5 fF of long net to a 16x buffer, at 1.727 ns of slew and 1.379 ns of
delay. Pin swaps are judged on the old pins' routed wires, so they
promise slack that the rerouted nets do not keep. A second round on the
first round's database, with pin swaps only, again read +0.034 ns, and with
sizing alone (footprint free) reached -0.029 ns. The second round now
buffers every standard-cell output on a path short of the setup margin
whose slow-corner slew is over 1.0 ns (137 outputs are over 1.0 ns in
all, one of them on such a path), sizes without the footprint bound and
without pin swaps, and buffers SRAM inputs over the slew limit. On run
``lp5`` it buffered ``_56401_/Y`` and ``A_DIN[7]``, sized 9 cells up and
rerouted 24 nets, with no router violation. Its own reading after the
repair, -0.193 ns, carries the old net's wire on the gate's side of the
new buffer, so it is not a figure of the routed result; the sign-off
command's is given below.

Sign-off
~~~~~~~~

``signoff run signoff/chehalis_gzc_lowpower.toml --record`` on the second
round's database:

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed, 3362 s
   PASS  goals        9 of 9 items passed
   SIGNOFF PASS chehalis_gzc_lowpower: 31 passed; not applicable: rebuilt, levels, record

.. list-table:: Sign-off figures, release 1.1 (run ``release7``) and run ``lp5``
   :header-rows: 1

   * - Figure
     - Release 1.1
     - ``lp5``
   * - Power at the workload (mW)
     - 66.84
     - 42.33
   * - Clock network / SRAMs / flops / logic (mW)
     - 26.1 / 23.3 / 13.5 / 3.8
     - 11.64 / 13.39 / 13.42 / 3.88
   * - Cell area (mm2)
     - 1.2814
     - 1.1697
   * - Setup slack, slow / typical / fast (ns)
     - +0.207 / +1.849 / +2.436
     - +0.100 / +1.793 / +2.384
   * - Hold slack, slow / typical / fast (ns)
     - +0.054 / +0.072 / +0.031
     - +0.152 / +0.107 / +0.040
   * - IR drop, worst rail
     - 0.193%
     - 0.078%
   * - Clock slew, worst register pin (ps)
     - 102.6
     - 138.1
   * - Mean ``clk`` arrival, slow / typical / fast (ns)
     - 2.781 / 1.799 / 1.256
     - 2.808 / 1.792 / 1.218

``make lowpower-clock-check`` on the sign-off's parasitics:

.. code-block:: text

   check_clock_mean: clk slow: 2.808 ns against 2.781 ns, +27 ps (ok, 50 ps allowed)
   check_clock_mean: clk typ: 1.792 ns against 1.799 ns, -7 ps (ok, 50 ps allowed)
   check_clock_mean: clk fast: 1.218 ns against 1.256 ns, -38 ps (ok, 50 ps allowed)
   check_clock_mean: PASS

The SRAM taps are 0.434 to 0.582 ns ahead of the mean at the slow corner,
and 44 SRAM inputs lie behind the 2,156 hold buffers. The other own checks
passed and failed on their bad inputs: scan shift through 8 chains of
10,602 flops, the four-state reset check, the floorplan check on the routed
layout, the nested clock gate check, the grid current, the
withdrawn-shape check and the views with their read-backs. The floorplan
check on the placed design still
fails at 57.0% of the free rows (see Open items). No release run has been
made of this layout.
