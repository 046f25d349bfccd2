Chehalis-GZC integration
========================

Chehalis-GZC is the gate-zoom controller of the lidar receiver die. It takes
TDC hits from the front end on four event lanes, returns gate descriptors to
the front end on four descriptor lanes, and sends one range result per pixel
to the point-cloud DSP on a 64-bit AXI4-Stream port. A serial register ring on
its own 20 MHz clock carries the configuration in and the status out. You
receive it as a hard block of 1,863.36 x 1,496.88 um on IHP SG13G2,
implemented flat for 136 MHz with ten ``RM_IHPSG13_1P_256x32_c2_bm_bist``
SRAMs inside. It has one supply pair (``VDD`` and ``VSS``, 1.2 V) and routes
its signals on Metal2 to Metal5.

Every figure in this guide comes from run ``eco3``, the signed-off layout,
unless another run is named. Run ``release4``, ``make signoff`` on a clean
clone of release 1.0 (commit ``98eef1f``), rebuilt that layout with every
sign-off figure equal, gave ``SIGNOFF PASS``, and passed the release bars
(``signoff run signoff/chehalis_gzc.toml -D variant=eco --release``) at the
same commit. What the ports do is specified in
the interface specification, which this guide does not repeat.

Release 1.1
-----------

Release 1.1 reports per lane, in status bits 54:51 (``saturated_lanes``),
whether a histogram bin clipped at 65535 in the frame that ``frames``
counted last (interface specification, section Bin saturation). It is an
ECO on release 1.0's routed layout, so the outline, the pins, their order
and the placement of every released cell are unchanged, and the sign-off
command's frozen check holds the layout to that. The rest of this guide
gives release 1.0's figures. For release 1.1, note the following, from run
``release7`` (``runs/release7.rst``), the clean build of release 1.1 signed
off with ``signoff/chehalis_gzc_saturation.toml``. Development run ``sat2``
(``runs/saturation.rst``) gave the same layout and figures.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
     - Release 1.1
   * - Status word
     - bits 63:51 read as zero
     - bits 54:51 are ``saturated_lanes``, bits 63:55 read as zero
   * - Cells placed
     - 62,777
     - 62,918 (141 added by the ECO, none moved or removed)
   * - Cell area
     - 1.2786 mm2
     - 1.2814 mm2
   * - Power at the workload, typical corner (estimate)
     - 66.66 mW
     - 66.84 mW
   * - Setup slack, slow / typical / fast
     - +0.207 / +1.851 / +2.437 ns
     - +0.207 / +1.849 / +2.436 ns
   * - Hold slack, slow / typical / fast
     - +0.032 / +0.069 / +0.031 ns
     - +0.054 / +0.072 / +0.031 ns
   * - Static IR drop, worst rail
     - 0.193% (2.31 mV)
     - 0.193% (2.32 mV)
   * - Scan chains 0 to 7
     - 1,481 to 1,482 flops on ``clk``, 172 on ``ring_clk``
     - 1,481 to 1,487 on ``clk``, 176 on ``ring_clk``

The release 1.0 figures are those of run ``release5``, the rebuild of
release 1.0's layout by the scripts that release 1.1 builds on, which run
``release7`` repeated. A
register ring that reads the status should take bits 54:51 as the new
field. A host that ignores them sees no other change. The hand-off views of
the ECO layout are written by ``make saturation-views`` into
``build/views_saturation``, with the same names as release 1.0's.

Repair release
--------------

The repair release is release 1.1 with two faults of its function mended,
laid out again from synthesis (run ``rep1``, ``runs/repair.rst``) and
signed off with ``signoff/chehalis_gzc_repair.toml``, which holds release
1.1's limits. It keeps release 1.1's ports, pins and their order, outline,
macro places, grid, clock periods and status word, and the sign-off
command's frozen check holds its pins and outline to release 1.1's
database. What changes for you:

- A status snapshot taken while ``rst_n`` is held low shows the reset
  values (every counter 0, ``running`` 0, ``config_wanted`` 1) from 1 us
  after the assertion on. Release 1.1 kept showing the counts from before
  the reset for as long as ``rst_n`` stayed low. A core reset in the middle
  of a refresh no longer tears a snapshot.
- ``ring_rst_n`` now also resets the core side of the status handshake,
  through a third two-stage synchronizer on ``clk``
  (``u_ring_reset_core_sync``). Its timing is that of the other two, as
  given in section Resets and start-up, and ``scan_mode`` bypasses it.
- At ``CANDIDATES`` = 4, a turnaround that starts while descriptors of the
  last one are still owed keeps 8 cycles a pixel. The delivered block has
  two candidates, where the fault cannot arise, but the change adds one
  flop to each lane's generator there too.

Figures of run ``rep1``, the repair release's signed-off layout, against
release 1.1's (run ``release7``):

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Repair release
   * - Cells synthesized
     - 58,341
     - 58,496
   * - Cell area
     - 1.2814 mm2
     - 1.2812 mm2
   * - Power at the workload, typical corner (estimate)
     - 66.84 mW
     - 66.31 mW
   * - Setup slack, slow / typical / fast
     - +0.207 / +1.849 / +2.436 ns
     - +0.032 / +1.921 / +2.457 ns
   * - Hold slack, slow / typical / fast
     - +0.054 / +0.072 / +0.031 ns
     - +0.092 / +0.079 / +0.028 ns
   * - Static IR drop, worst rail
     - 0.193% (2.32 mV)
     - 0.177% (2.12 mV)
   * - Clock slew, worst register pin
     - 102.6 ps
     - 131.1 ps
   * - Mean ``clk`` register arrival, slow / typical / fast
     - 2.781 / 1.799 / 1.256 ns
     - 2.861 / 1.852 / 1.293 ns
   * - Mean ``ring_clk`` register arrival, slow / typical / fast
     - 0.994 / 0.659 / 0.468 ns
     - 1.007 / 0.665 / 0.467 ns

The layout is new, so its clock tree, placement and wires differ from
release 1.1's even where the function does not. Its ``clk`` registers are
clocked 37 to 80 ps later than release 1.1's, within the sign-off's port
budgets; if you clock the front end or the DSP registers by the block's
mean arrival, take the new figures. The arrivals are from
``flow/clock_mean_report.tcl`` on the sign-off's parasitics, one corner a
session. The hand-off views are
written by ``make repair-views`` into ``build/views_repair``, with the same
names as release 1.0's.

Release 1.2, in development
---------------------------

Release 1.2 is a new layout of release 1.1's function that draws less
power and area. Its development run ``lp5`` is signed off with
``signoff/chehalis_gzc_lowpower.toml`` (``runs/lowpower.rst``), and no
release run has been made of it yet. It keeps release 1.1's ports, pins and
their order, outline, macro places, supply grid, clock periods and status
word, so the block drops into the same place on the die, and the sign-off
command's frozen check holds its pins and outline to release 1.1's
database. It does not carry the repair release's mends.

- The mean ``clk`` register arrival, which you clock the front end and the
  DSP registers by, is 2.808, 1.792 and 1.218 ns at the slow, typical and
  fast corners, within 50 ps of release 1.1's 2.781, 1.799 and 1.256 ns.
  The trunk is delayed by wire, so the ``clk`` net from the pin runs about
  800 um of wire to its first buffer at (955, 461) um.
- ``ring_clk`` registers are clocked 0.911, 0.599 and 0.421 ns after the
  pin, 47 to 83 ps before release 1.1's, which the ring's 22 ns budgets
  absorb.

Power at the workload is 42.33 mW at the typical corner: 11.64 mW in the
clock network, 13.39 mW in the ten SRAMs, 13.42 mW in the flops and
3.88 mW in logic, against 66.84 mW for release 1.1, with 1.1697 mm2 of cell
area. Setup slack is +0.100 ns at the slow corner and hold slack +0.040 ns
at the fast corner. The hand-off views are written by ``make
lowpower-views`` into ``build/views_lowpower``.

Pins
----

Positions are measured from the block's south-west corner to the centre of
the pin. Signal pins are 0.2 x 0.72 um, on Metal3 on the west and east edges
and on Metal2 on the south edge. The north edge has no pin, and no signal pin
lies within 150 um of the north-east corner.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Position (um)
     - Clock
     - Input and output delay (ns)
   * - west
     - ``evt0_*``, ``dsc0_*``
     - y 1,261.3 to 1,345.3
     - ``clk``
     - 2.9
   * - west
     - ``evt1_*``, ``dsc1_*``
     - y 940.4 to 1,027.7
     - ``clk``
     - 2.9
   * - west
     - ``evt2_*``, ``dsc2_*``
     - y 491.8 to 618.7
     - ``clk``
     - 2.9
   * - west
     - ``evt3_*``, ``dsc3_*``
     - y 195.3 to 619.5
     - ``clk``
     - 2.9
   * - east
     - ``res_tvalid``, ``res_tready``, ``res_tdata``, ``res_tlast``,
       ``res_tuser``
     - y 285.2 to 580.0
     - ``clk``
     - 3.7
   * - south
     - ``clk``
     - x 621.6
     - 
     - 
   * - south
     - ``rst_n``
     - x 1,241.8
     - asynchronous
     - 
   * - south
     - ``ring_clk``
     - x 1,538.4
     - 
     - 
   * - south
     - ``ring_load``, ``ring_sdi``, ``ring_sdo``
     - x 1,440.5, 1,469.3, 1,656.5
     - ``ring_clk``
     - 22.0
   * - south
     - ``ring_rst_n``
     - x 1,674.7
     - asynchronous
     - 
   * - south
     - ``scan_en``, ``scan_mode``
     - x 11.0, 1,692.0
     - ``clk``
     - 2.0
   * - south
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - x 151.2 to 1,702.6 (Scan below)
     - ``clk``, chain 7 ``ring_clk``
     - 2.0
   * - west and east
     - ``VDD``, ``VSS``
     - TopMetal2 strap ends (Power grid below)
     - 
     - 

The pins of lanes 0 and 1 lie in the span of the north lane channel, and
those of lanes 2 and 3 in the span of the south one. The budgets are the
specification's, and the scan ports' 2.0 ns is the tester's.
Each budget is the largest delay outside the block, counted from the block's
reference clock edge (Clocks below). An input must arrive within that time
after the edge, and an output leaves the block early enough to give the
receiver that much of the cycle before the next edge, after the 0.22 ns of
setup uncertainty. The minimum input and output delay is 0 ns on every port,
so an input must not change before the edge, and the block never changes an
output before it. The functional ports keep these budgets in the shift mode.

The block was timed with the following drivers and loads. Your drivers must
be at least as strong, and your loads no larger.

.. list-table::
   :header-rows: 1

   * - Ports
     - Driver or load
   * - ``clk``, ``ring_clk``
     - driven by ``sg13g2_buf_8``
   * - every other input, resets and scan inputs included
     - driven by ``sg13g2_buf_4``
   * - every output
     - 10 fF of wire and receiver pins

In the slow Liberty view 63 of the 121 input pins load less than 12 fF. The
clock pins load 0.19 pF (``clk``) and 0.21 pF (``ring_clk``) there, and
``scan_mode`` 0.30 pF. The data bits of event lane 3 (``evt3_data``) load up
to 0.40 pF, and 33 other inputs, the two resets among them, up to 0.18 pF.

Data and valid inputs are captured in a flop next to the pin, and outputs
leave from a flop next to the pin. The exceptions are ``dscN_ready`` and
``res_tready``, which drive the load enable of their output register through
one mux level and a buffer tree. They are the tightest inputs at setup.

.. list-table:: Port slack in the func mode, run ``eco3`` (ns)
   :header-rows: 1

   * - Ports
     - Setup, slow corner
     - Hold, fast corner
   * - ``evtN_valid``
     - 1.769
     - 0.152
   * - ``evtN_data``
     - 1.064
     - 0.059
   * - ``dscN_ready``
     - 0.282
     - 0.309
   * - ``res_tready``
     - 0.812
     - 0.295
   * - lane outputs
     - 2.271
     - 0.136
   * - result stream outputs
     - 2.278
     - 0.096
   * - ring ports
     - 24.894
     - 0.257

Each row gives the worst port of its group. The ports were timed one by one
in OpenROAD on a fresh extraction of the routed database, with capacitance
scaled by 1.12 at the slow and 0.88 at the fast corner, against the func
mode's constraints. The setup figure of the ready inputs is that of
``dsc1_ready``, and the other three lanes pass with 0.79 to 0.83 ns. The
resets are bounded by one core period instead of a budget (Resets and
start-up below) and are left out of the table. Every port meets its budget at
every corner.

Clocks
------

``clk`` runs at 136 MHz (7.352 ns) and ``ring_clk`` at 20 MHz (50 ns). The
two are asynchronous, and every crossing between them is synchronized inside
the block. In the shift mode both run at 20 MHz. Each clock enters on the
south edge as a single net and is buffered inside the block.

The port budgets count from the mean clock arrival at the block's port
registers, not from the pin. The sign-off command picks the register clock
pin nearest that mean as the reference of every port budget. At the slow
corner these are ``u_lane0.u_finder.sum_partial[19]`` for ``clk`` and
``u_ring.status_mirror[37]`` for ``ring_clk``, and the typical and fast
corners pick their own. The SDC among the views names one reference register
per clock for every corner, ``u_lane2.u_finder.result_left[30]`` for ``clk``
(within 0.2 ps of the mean at every corner) and ``u_ring.status_mirror[37]``
for ``ring_clk``.

.. list-table:: Clock arrival after the pin, run ``eco3`` (ns)
   :header-rows: 1

   * - Corner
     - ``clk``, mean
     - ``ring_clk``, mean
     - ``ring_clk``, reference
     - ``clk`` port registers, largest offset from the mean
   * - slow, 1.08 V, 125 C
     - 2.781
     - 0.994
     - 1.025
     - 0.299
   * - typical, 1.20 V, 25 C
     - 1.799
     - 0.659
     - 0.678
     - 0.184
   * - fast, 1.32 V, -40 C
     - 1.256
     - 0.468
     - 0.460
     - 0.124

For ``clk`` the reference register lies within 1 ps of the mean. For
``ring_clk`` it lies up to 31 ps from the mean, which is small against the
ring's 22 ns budgets. The figures are the same in the shift mode. Balance your
clock tree so that the front end and DSP registers that talk to the block are
clocked at the ``clk`` pin's arrival plus the mean arrival above. Any skew
left between them and the block's reference comes out of the outside share of
the cycle.

Your clock source must meet the specification's clock uncertainty of 0.22 ns
for setup and 0.05 ns for hold, which the block's timing already contains,
and its edge at each clock pin must be no slower than an ``sg13g2_buf_8``
driving that pin gives.

Resets and start-up
-------------------

``rst_n`` resets the core on ``clk`` and ``ring_rst_n`` the register ring on
``ring_clk``, both active low. No other reset exists. Each is asserted
asynchronously and released through a two-stage synchronizer, so the logic
leaves reset on the second rising edge of its clock after the pin rises.
Neither pin needs a timing relation to its clock. Inside the block each is
bounded by one core period (7.352 ns) and has no hold check. With
``scan_mode`` high both synchronizers are bypassed and the pins reach the
flops directly.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Clears
     - Keeps
     - After release
   * - ``rst_n``
     - lanes, histograms, the frame in progress, both configuration copies,
       status
     - ring shift register and shadow
     - Ports stay closed until an enabled configuration is committed. A
       valid shadow is sent again without a new ``ring_load``, and an
       enabled one restarts the block.
   * - ``ring_rst_n``
     - ring shift register, shadow, shadow-valid bit, transfer in flight
     - the core's configuration, and the core runs on
     - The first shift or load takes place on the third rising ``ring_clk``
       edge after the pin rises.

While ``rst_n`` is low every ready output and every valid output is low, and
the result stream starts again with a frame's first beat (``res_tuser``). The
rules are in the interface specification, section Resets.

The two resets may be released in either order. The testbench releases
``ring_rst_n`` first and ``rst_n`` a few cycles later. A normal start is:

1. Hold ``scan_mode`` and ``scan_en`` low, start both clocks, and assert
   both resets.
2. Release both resets. The ring ignores the first two rising ``ring_clk``
   edges after ``ring_rst_n`` rises.
3. Shift the 64-bit configuration with ``enable`` set into the ring, and
   raise ``ring_load`` for one ``ring_clk`` edge.
4. The block commits the configuration, sends the first frame's coarse gates
   on every descriptor lane, and raises ``evtN_ready``.
5. The front end starts each frame on every lane with a frame-start event.

Register ring and frame start
-----------------------------

The ring is a 64-bit shift register per block between ``ring_sdi`` and
``ring_sdo``, chained with the rings of other blocks. Each rising
``ring_clk`` edge with ``ring_load`` low shifts it one bit towards bit 0, and
``ring_sdo`` shows bit 0 from a flop, so the host shifts bit 0 first. An edge
with ``ring_load`` high does not shift. It copies the register into the
configuration shadow and loads the status snapshot to be shifted out next.
``ring_sdi`` and ``ring_load`` are sampled on the rising edge and ``ring_sdo``
changes after it, each with 22 ns of the 50 ns period left to your side of
the ring. A loaded configuration reaches the core in under five ``ring_clk``
cycles and takes effect at a frame boundary. The fields and the transfer are
given in the interface specification, sections Register ring and
Configuration transfer.

A frame begins when the front end sends a frame-start event (kind 2) on every
lane. While a lane waits for it, ``evtN_ready`` is high and every other event
is discarded and counted. From a frame's last pass-end marker until its 128th
result has been transferred, the event ports stay closed. The event word and
the order of events are given in the interface specification, sections Event
lanes and Turnaround.

Scan
----

Every flop is a scan flop, on one of eight chains. Chains 0 to 6 are on
``clk`` and chain 7 on ``ring_clk``, and no chain mixes the clocks, so the
chains need no lockup latch and the clocks may have any phase to each other
in the shift mode. The scan shift simulation of run ``eco3`` shifted every
chain of the routed netlist at 20 MHz and measured the lengths below.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - ``scan_in`` at x (um)
     - ``scan_out`` at x (um)
   * - 0
     - ``clk``
     - 1,481
     - 1,380.0
     - 154.1
   * - 1
     - ``clk``
     - 1,481
     - 151.2
     - 1,702.6
   * - 2
     - ``clk``
     - 1,481
     - 1,700.6
     - 1,306.1
   * - 3
     - ``clk``
     - 1,482
     - 1,285.0
     - 944.2
   * - 4
     - ``clk``
     - 1,481
     - 928.8
     - 988.3
   * - 5
     - ``clk``
     - 1,481
     - 973.0
     - 1,501.9
   * - 6
     - ``clk``
     - 1,482
     - 1,494.2
     - 1,701.6
   * - 7
     - ``ring_clk``
     - 172
     - 1,655.5
     - 1,693.9

The 10,541 flops load in 1,482 shift cycles (74.1 us at 20 MHz).

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
     - ``rst_n``, ``ring_rst_n``
   * - func
     - 0
     - 0
     - 136 MHz and 20 MHz
     - functional
   * - shift
     - 1
     - 1
     - both 20 MHz
     - held high
   * - capture
     - 1
     - 0
     - from the tester
     - from the tester, straight to the flops

``scan_mode`` is static. Set it before the first shift and keep it for the
whole test. Every clock gate takes ``scan_en`` as its test enable, so every
gate is open in the shift mode. Drive ``scan_en`` like the other scan inputs,
within 2 ns after a shift edge. The flow times its fanout over six core
periods (44.1 ns), so it has settled before the next shift edge, and the
sign-off holds it constant in each mode. The sign-off covers the func and
shift modes. Capture has no constraints of its own, and the project has
neither generated test patterns nor simulated a capture.

Keep-out
--------

A keep-out of 150 x 150 um at the north-east corner of the core is left for
the die's temperature and process monitor. It spans x 1,703.28 to 1,853.28 um
and y 1,335.54 to 1,485.54 um, which leaves 10.08 um of block margin to its
east and 11.34 um to its north. It holds no cell and no row, and the layout
has a placement blockage and a routing obstruction on Metal1 to Metal5 over
it.

Only the block's grid crosses it: two ``VDD`` and two ``VSS`` straps on
TopMetal1 (vertical) and as many on TopMetal2 (horizontal), joined by TopVia2.
The monitor and its wiring must therefore stay on Metal1 to Metal5. The GDS
of run ``eco3`` has no shape on Metal1 to Metal5 in the keep-out or in the
margins beside it, and only the TopMetal2 strap ends in the east margin, so
the monitor's wires can leave the block outline to the north or east.

Power grid, IR drop and fill
----------------------------

The supply pins are the ends of horizontal TopMetal2 straps, 2.2 um wide,
that run the full width of the block at a pitch of 75.6 um for each net. The
19 ``VDD`` straps and 20 ``VSS`` straps alternate, 37.8 um apart, and end in
a pin on both the west and the east edge. Connect every strap at both edges,
because the block's IR analysis held every strap end at the supply.

The specification allows 3% of static IR drop per rail (36 mV at 1.2 V), and
the block's drop and the chip's add. The block's own drop, at the workload
power under Power below, is:

.. list-table::
   :header-rows: 1

   * - Rail
     - Block's drop, run ``eco3``
     - Left to the chip grid
   * - ``VDD``
     - 2.31 mV (0.19%)
     - 33.7 mV (2.81%)
   * - ``VSS``
     - 1.65 mV (0.14%)
     - 34.4 mV (2.86%)

Your grid must keep the drop from the chip's supply to the block's strap ends
within the right-hand column. The block's figures are estimates, because
the power they rest on is. The project's current check on run ``eco3``
found the block's grid current at most 27.9% of the kit's DC limit on a
Metal1 wire, and 45.4% on a Metal1 segment that lies on no wire or pin and
was judged at the minimum width.

The GDS contains filler cells in the rows, but no metal or active fill. Its
DRC in run ``release4`` ran the kit's main and extra rules and was clean,
without the density rules. You must fill the block area and check density at
the chip level. The SRAMs were checked as black boxes in DRC and LVS.

The LEF abstract gives the gate area on the net of each input
(``ANTENNAGATEAREA``) and the diffusion area on the net of each output and of
each input with a diode (``ANTENNADIFFAREA``). Check the antenna rules of
the nets that reach the block with these areas.

Power
-----

The sign-off command computed the power of run ``eco3`` at the typical
corner (1.20 V, 25 C) with the activity of the testbench's sustained
workload run (``test=workload``), which lasted 169.55 us at 136 MHz. Every
pin was annotated. The activity comes from a simulation without cell delays,
so glitch power is left out.

.. list-table::
   :header-rows: 1

   * - Part
     - Power (mW)
   * - clock network
     - 26.12
   * - ten SRAMs
     - 23.28
   * - flops
     - 13.47
   * - logic
     - 3.79
   * - total
     - 66.66
   * - of which leakage
     - 0.02

The workload used 11.3 uJ. Only the typical corner was analysed, and the
SRAMs' share rests on the kit's Liberty model of the macro, so every figure
in this section is an estimate, as is the IR drop built on it.

Sign-off and open items
-----------------------

The block is signed off. ``make signoff`` on a clean clone of commit
``98eef1f`` (run ``release4``) gave ``SIGNOFF PASS``, and ``signoff run
signoff/chehalis_gzc.toml -D variant=eco --release`` on its database at the
same commit passed every check with the release bars (31 checks passed, and
``frozen``, ``rebuilt`` and ``levels`` had nothing to judge).
``signoff/pending`` is empty. Run ``release2`` was the last full ``make signoff`` before the ECO
stage was added to it, and ended in ``SIGNOFF FAIL``.

.. list-table::
   :header-rows: 1

   * - Item
     - Run ``release2``
     - Run ``eco3``
   * - Setup slack, slow corner
     - +0.039 ns
     - +0.207 ns (+1.851 ns typical, +2.437 ns fast)
   * - Hold slack, worst corner
     - -0.021 ns at the fast corner, on four scan data inputs in the
       descriptor generators of lanes 0 and 2
     - +0.031 ns at the fast corner (+0.032 ns slow, +0.069 ns typical)
   * - Slew, capacitance and fanout
     - none over, worst capacitance 60.15 fF of 64 fF
     - none over, worst capacitance 55.7 fF of 64 fF
   * - Clock slew, typical corner
     - 129.0 ps
     - 102.6 ps (150 ps allowed)
   * - ``rtl`` check
     - open, with 40 register bits and 64 SRAM inputs of the netlist that
       the check could not match to the RTL
     - passed, with 165 of 34,078 compare points resting on random
       simulation rather than proof

The hold figures are those of both modes. The ``rtl`` check passes because
register fields that load a constant and have no reset are now wired to
their constant in the RTL, and the function after the first configuration
load is unchanged.

The sign-off command does not judge the following, which stay open:

- The clock tree is long (mean register arrival 2.78 ns at the slow corner),
  because a few clock gates drive registers spread across the die. The
  ``clk`` arrivals under Clocks carry this latency. Cloning those gates
  shortened the tree by 0.5 ns, but once routed it gained only 0.04 ns of
  setup for 4% more power, and it is not in the flow (run record "Runs
  xcts_base and xcts_try1 to xcts_try3", section Run xclone).
- The cell count (58,326 synthesized, 62,777 placed) is about twice the
  specification's estimate of 32,000, at every ``CANDIDATES`` setting tried
  (run record "Run c4").
- A placement region per lane made placement worse and was rejected (run
  record "Runs xreg_base, xreg_lane_names and xreg_lane").

The limits named in the sections above also remain. Density was not
checked, no capture-mode patterns exist, and power and IR drop are estimates at the typical
corner.

Views
-----

``make views`` writes the hand-off views of a routed run into
``build/views``. ``make signoff`` writes them from the ECO stage's database,
which is the one it signs off. The views of run ``eco3`` were written by
``make views`` from that run's routed database.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - GDS
     - ``chehalis_gzc.gds``
     - routed layout with the SRAMs' layout merged in
   * - LEF abstract
     - ``chehalis_gzc.lef``
     - pins, supply pins on TopMetal2, obstructions over the block, with the
       keep-out left free on Metal1 to Metal5
   * - Liberty
     - ``chehalis_gzc_slow.lib``, ``_fast.lib``, ``_typ.lib``
     - func-mode timing model, one corner each, written without the port
       drivers and loads
   * - SPEF
     - ``chehalis_gzc_slow.spef``, ``_fast.spef``, ``_typ.spef``
     - parasitics from the platform's rules, capacitance scaled by 1.12 at
       slow and 0.88 at fast
   * - netlists
     - ``chehalis_gzc.v``, ``chehalis_gzc.pg.v``
     - without filler, tap and antenna cells, and with every cell and its
       supply pins
   * - SDC
     - ``chehalis_gzc_func.sdc`` and the shift mode's
     - constraints of each mode, with every port budget resolved against
       the reference register of its clock

The fast corner pairs the cells at -40 C with the SRAM view at -55 C, the
kit's only fast view of the macro. For flat timing of the chip, read the
netlist, the SPEF of each corner and the SDC.

The Liberty model's setup and hold checks at the inputs already hold the
block's own 5% derates, and its delay arcs are nominal. Apply your top's
derates to the model's delay arcs only, or the block's share is counted
twice at the inputs.

``make views-readback`` reads every view back: the GDS in KLayout against the
LEF, the LEF and Liberty placed as a macro in OpenROAD and timed at its ports,
and the netlist, SPEF and SDC in OpenSTA against the sign-off slack. ``make
views-readback-bad`` shows each read-back failing on a bad copy of its view.
``make signoff`` runs both. On the views of run ``eco3``, checked against the
passing sign-off at ``60b4e41``, every read-back passed, and so did every
read-back in run ``release4``. The GDS matched the
LEF's outline and its 335 pin labels. The netlist, SPEF and SDC came within
2.7 ps of the sign-off slack in both modes at every corner, and the timing
model within 0.2 ps of the flat block at every port (the resets' setup is not
compared). Each read-back failed on its bad copy. The checks themselves are
described in the run record "Run views: hand-off views of run release, read
back".
