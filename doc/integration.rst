Chehalis-GZC integration
========================

Chehalis-GZC is the gate-zoom controller of the lidar receiver die. It takes
TDC hits from the front end on four event lanes, returns gate descriptors to
the front end on four descriptor lanes, and sends one range result per pixel
to the point-cloud DSP on a 64-bit AXI4-Stream port. A serial register ring on
its own 20 MHz clock carries the configuration in and the status out. You
receive it as a hard block of 1,863.36 x 1,496.88 um on IHP SG13G2,
implemented flat for 136 MHz with ten ``RM_IHPSG13_1P_256x32_c2_bm_bist`` SRAMs inside. It
has one supply pair (``VDD`` and ``VSS``, 1.2 V) and routes its signals on
Metal2 to Metal5.

Every figure in this guide comes from run ``release2`` (``make signoff`` on
a clean clone of commit ``292e471``) unless another run is named. The block
is not signed off yet (Open items below), and the figures will be replaced by
those of the final run. What the ports do is specified in the interface
specification, which this guide does not repeat.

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
     - y 1,226.0 to 1,345.3
     - ``clk``
     - 2.9
   * - west
     - ``evt1_*``, ``dsc1_*``
     - y 938.7 to 1,064.7
     - ``clk``
     - 2.9
   * - west
     - ``evt2_*``, ``dsc2_*``
     - y 500.2 to 618.7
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
     - y 154.1 to 487.6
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
     - ``ring_clk``, ``ring_load``
     - x 1,538.4, 1,539.4
     - ``ring_clk``
     - 22.0
   * - south
     - ``ring_sdi``, ``ring_sdo``
     - x 1,474.1, 1,483.7
     - ``ring_clk``
     - 22.0
   * - south
     - ``ring_rst_n``
     - x 1,682.4
     - asynchronous
     - 
   * - south
     - ``scan_en``, ``scan_mode``
     - x 11.0, 1,697.8
     - ``clk``
     - 2.0
   * - south
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - x 947.0 to 1,660.3 (Scan below)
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

Most input pins load less than 12 fF in the slow Liberty view. The clock and
reset pins load 0.07 to 0.20 pF there and ``scan_mode`` 0.30 pF. The data
bits of event lane 3 (``evt3_data``) load up to 0.34 pF, and 15 other inputs
up to 0.14 pF.

Data and valid inputs are captured in a flop next to the pin, and outputs
leave from a flop next to the pin. The exceptions are ``dscN_ready`` and
``res_tready``, which drive the load enable of their output register through
one mux level and a buffer tree. They are the tightest inputs at setup.

.. list-table:: Port slack in the func mode, run ``release2`` (ns)
   :header-rows: 1

   * - Ports
     - Setup, slow corner
     - Hold, fast corner
   * - ``evtN_valid``
     - 1.419
     - 0.138
   * - ``evtN_data``
     - 0.821
     - 0.094
   * - ``dscN_ready``
     - 0.306
     - 0.360
   * - ``res_tready``
     - 0.752
     - 0.052
   * - lane outputs
     - 2.137
     - 0.200
   * - result stream outputs
     - 2.285
     - 0.079
   * - ring ports
     - 23.895
     - 0.147

Each row gives the worst port of its group. The setup figure of the ready
inputs is that of ``dsc0_ready``, and the other three lanes pass with 0.44 to
0.93 ns. Every port meets its budget at every corner.

Clocks
------

``clk`` runs at 136 MHz (7.352 ns) and ``ring_clk`` at 20 MHz (50 ns). The
two are asynchronous, and every crossing between them is synchronized inside
the block. In the shift mode both run at 20 MHz. Each clock enters on the
south edge as a single net and is buffered inside the block.

The port budgets count from the mean clock arrival at the block's port
registers, not from the pin. The sign-off command picks the register clock
pin nearest that mean as the reference of every port budget. At the slow
corner these are ``u_frame_seq.committed[41]`` for ``clk`` and
``u_ring.shadow[30]`` for ``ring_clk``. The SDC among the views names
the reference register of each clock.

.. list-table:: Clock arrival after the pin, run ``release2`` (ns)
   :header-rows: 1

   * - Corner
     - ``clk``, mean
     - ``ring_clk``, mean
     - ``ring_clk``, reference
     - ``clk`` port registers, largest offset from the mean
   * - slow, 1.08 V, 125 C
     - 2.798
     - 1.133
     - 1.131
     - 0.285
   * - typical, 1.20 V, 25 C
     - 1.816
     - 0.737
     - 0.741
     - 0.200
   * - fast, 1.32 V, -40 C
     - 1.269
     - 0.514
     - 0.516
     - 0.141

For ``clk`` the reference register lies within 1 ps of the mean. The
figures are the same in the shift mode. Balance your clock tree so that the
front end and DSP registers that talk to the block are clocked at the
``clk`` pin's arrival plus the mean arrival above. Any skew left between them
and the block's reference comes out of the outside share of the cycle.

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
in the shift mode. The scan shift simulation of run ``release2`` shifted
every chain of the routed netlist at 20 MHz and measured the lengths below.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - ``scan_in`` at x (um)
     - ``scan_out`` at x (um)
   * - 0
     - ``clk``
     - 1,482
     - 1,453.9
     - 970.1
   * - 1
     - ``clk``
     - 1,482
     - 953.8
     - 1,318.6
   * - 2
     - ``clk``
     - 1,483
     - 1,309.9
     - 1,270.6
   * - 3
     - ``clk``
     - 1,482
     - 1,253.3
     - 962.4
   * - 4
     - ``clk``
     - 1,483
     - 947.0
     - 992.2
   * - 5
     - ``clk``
     - 1,482
     - 976.8
     - 1,573.9
   * - 6
     - ``clk``
     - 1,483
     - 1,564.3
     - 1,425.1
   * - 7
     - ``ring_clk``
     - 172
     - 1,660.3
     - 1,491.4

The 10,549 flops load in 1,483 shift cycles (74.2 us at 20 MHz).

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
of run ``release2`` has no shape on Metal1 to Metal5 in the keep-out or in the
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
     - Block's drop, run ``release2``
     - Left to the chip grid
   * - ``VDD``
     - 1.55 mV (0.13%)
     - 34.4 mV (2.87%)
   * - ``VSS``
     - 1.59 mV (0.13%)
     - 34.4 mV (2.87%)

Your grid must keep the drop from the chip's supply to the block's strap ends
within the right-hand column. The block's figures are estimates, because
the power they rest on is. The block's grid current is at most 30.2% of the
kit's DC limit (Metal1), from the project's current check in run
``release2``.

The GDS contains filler cells in the rows, but no metal or active fill. Its
DRC (the kit's main and extra rules, clean in run ``release2``) ran without
the density rules. You must fill the block area and check density at the
chip level. The SRAMs were checked as black boxes in DRC and LVS.

The LEF abstract has no antenna data, so your router cannot see the gates
behind the block's inputs. Put an antenna diode (``sg13g2_antennanp``) beside
each block input on the net that drives it.

Power
-----

The sign-off command computed the power of run ``release2`` at the typical
corner (1.20 V, 25 C) with the activity of the testbench's sustained
workload run (``test=workload``), which lasted 169.55 us at 136 MHz. Every
pin was annotated. The activity comes from a simulation without cell delays,
so glitch power is left out.

.. list-table::
   :header-rows: 1

   * - Part
     - Power (mW)
   * - clock network
     - 25.14
   * - ten SRAMs
     - 23.29
   * - flops
     - 13.42
   * - logic
     - 3.93
   * - total
     - 65.77
   * - of which leakage
     - 0.02

The workload used 11.2 uJ. Only the typical corner was analysed, and the
SRAMs' share rests on the kit's Liberty model of the macro, so every figure
in this section is an estimate, as is the IR drop built on it.

Open items
----------

The block is not signed off. Run ``release2`` ended in ``SIGNOFF FAIL`` on a
hold miss and on the open ``rtl`` check, and every other check passed. In
plain words:

.. list-table::
   :header-rows: 1

   * - Item
     - Run ``release2``
     - Since then
     - What it means for you
   * - Hold at the fast corner
     - -0.021 ns on four scan data inputs (``SCD``) in the descriptor
       generators of lanes 0 and 2, in both modes. The slow and typical
       corners pass with +0.029 and +0.005 ns.
     - The ECO stage on the same layout (run ``eco2``) met hold at every
       corner (+0.067 ns slow, +0.055 ns typical, +0.029 ns fast) with
       setup unchanged. ``make signoff`` now runs the ECO stage before its
       checks.
     - Internal to the block, and no port is involved. The views of run
       ``release2`` still carry the miss.
   * - RTL check
     - open, with 40 register bits and 64 SRAM inputs of the netlist that
       the check could not match to the RTL
     - The cause was found. A few registers load a constant and have no
       reset. Synthesis replaced them by their constant, while the check let
       the RTL's copy start from any value. The RTL now overrides those
       fields with their constant, and the check passes on the synthesized
       netlist of that RTL (run ``rtlx``), with 165 of 34,078 compare points
       resting on random simulation rather than proof.
     - The function after the first configuration load is unchanged. The
       equivalence of the final and synthesized netlists and gate-level
       simulation of the testbench passed in run ``release2``.
   * - Recorded figures
     - open, the run's figures were not yet recorded
     - recorded
     - Bookkeeping, with no effect on the views.

The clocks and electrical checks and the setup items of the slack check
failed in run ``release2`` only on pending rows that had nothing left under
them. Those rows have since been removed.

Run ``eco2`` was checked for timing, clocks, electrical limits, antennas,
routing and equivalence only. Its DRC, LVS, IR drop and function checks were
not run, and no full sign-off of the changed RTL with the ECO stage is on
record yet. That run will change the netlist (the changed RTL synthesizes to
10,541 flops in place of 10,549), so the scan chain lengths and the other
figures of this guide will change with it. The views below are those of run
``release2``, without the ECO.

Views
-----

``make views`` writes the hand-off views of a routed run into
``build/views``. ``make signoff`` writes them from the database that it signs
off, which is now the ECO stage's result.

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

``make views-readback`` reads every view back: the GDS in KLayout against
the LEF, the LEF and Liberty placed as a macro in OpenROAD and timed at its
ports, and the netlist, SPEF and SDC in OpenSTA against the sign-off slack.
``make views-readback-bad`` shows each read-back failing on a bad copy of
its view. ``make signoff`` runs both. In run ``release2`` every read-back
passed. The netlist, SPEF and SDC came within 2.1 ps of the sign-off slack in
both modes at every corner, and the timing model within 0.2 ps of the flat
block at every port (the resets' setup is not compared). Each read-back
failed on its bad copy. The checks themselves are described in the run
record "Run views: hand-off views of run release, read back".
