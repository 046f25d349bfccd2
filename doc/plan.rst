Chehalis-GZC implementation plan
================================

Chehalis-GZC is the gate-zoom controller of a long-range automotive lidar
receiver. It takes TDC hits from a 128-macropixel SPAD line sensor, builds a
histogram for every pixel, and narrows the gates pass by pass so that each
frame ends with one range result per pixel. The block is implemented flat as
the level ``chehalis_gzc`` on IHP SG13G2 at 136 MHz, with ten
``RM_IHPSG13_1P_256x32_c2_bm_bist`` single-port SRAMs. The interface, the
formats and every rule that a testbench checks are given in the interface
document (Chehalis-GZC interface).

Data flow
---------

Four identical lanes each serve 32 pixels. A lane owns a histogram bank, a
candidate finder and a descriptor generator. A shared descriptor store, a
result formatter, a frame sequencer and a serial register ring complete the
block.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Job
   * - ``gzc_lane``
     - ``u_lane0`` to ``u_lane3``
     - Groups the four units below
   * - ``gzc_bank_ctrl``
     - ``u_laneN/u_bank_ctrl``
     - Event decode, coalescing, read-modify-write with forwarding, valid
       bits, readout
   * - ``gzc_hist_bank``
     - ``u_laneN/u_bank``
     - Two SRAMs, ``u_sram_lo`` (bits 31:0) and ``u_sram_hi`` (bits 63:32)
   * - ``gzc_finder``
     - ``u_laneN/u_finder``
     - Bin buffer, ambient, threshold, peaks, result register
   * - ``gzc_desc_gen``
     - ``u_laneN/u_desc_gen``
     - Gates, records, descriptor lane
   * - ``gzc_desc_store``
     - ``u_desc_store``
     - Two SRAMs ``u_sram0`` and ``u_sram1``, fixed slots
   * - ``gzc_result_fmt``
     - ``u_result_fmt``
     - Strongest candidate, interpolation, FIFO, AXI4-Stream
   * - ``gzc_frame_seq``
     - ``u_frame_seq``
     - Configuration copies, start, frame boundaries, status
   * - ``gzc_ring``
     - ``u_ring``
     - Serial ring, shadow, status mirror, both crossings

The SRAM, the clock gate (``sg13g2_slgcp_1``) and the synchronizers are used
only through the wrappers ``gzc_sram_256x32``, ``gzc_clock_gate``,
``gzc_sync`` and ``gzc_reset_sync``.

Histogram bank
~~~~~~~~~~~~~~

A bank word is 64 bits and holds four 16-bit bins, so a pixel's 32 bins are
eight words and 32 pixels fill the 256 words. The withdrawn 256x64 SRAM is
replaced by two 256x32 macros side by side that always take the same address
and are always written as a full word. Each lane alternates read and write
slots, which gives one hit per two cycles per lane and two hits per cycle for
the block.

.. list-table::
   :header-rows: 1

   * - Edge
     - Step
   * - t
     - Word address sampled by both macros (read slot)
   * - t+1
     - ``A_DOUT`` captured in a flop with no logic in front of it
   * - t+1 to t+2
     - Valid bit applied, forwarding, saturating add of the merged count
   * - t+3
     - Full word written (write slot), valid bit set

The read of the next hit at t+2 sees memory before the write at t+3, so its
data is taken from the write register when the word addresses match.
Consecutive hits to the same bin are merged in the input stage. The 256
valid bits make clearing free. They are kept through the readout and cleared,
together with the forwarding flag, in the cycle the readout ends, so a write
that lands during the readout can never carry counts into the next pass.

Descriptor store
~~~~~~~~~~~~~~~~

Only the per-candidate part of a gate is stored, as a 16-bit record
``{valid, gate_start}``. Records of zoom pass 1 live in ``u_sram0`` and those
of zoom pass 2 in ``u_sram1``, two per word, at word address
``{lane, pixel, candidate[1]}``, with the half selected by the bit mask. At
the zoom 1 to zoom 2 turnaround a lane reads ``u_sram0`` and writes
``u_sram1``, so neither macro is asked for two accesses in one cycle. Each
macro serves the lanes in fixed slots (lane N in the cycles equal to N modulo
4), which is two accesses per lane and pixel, exactly the need at a
candidate count of 4. Storing whole 32-bit descriptors instead would need
1,024 accesses per turnaround against 512 available.

Sizing
------

The sizing parameter is ``CANDIDATES``, the candidates kept per pixel, a
parameter of the top with a legal range of 2 to 4. It changes the finder's
selection network, its result register and the generator. It is set once,
from the first synthesis, to the value whose cell count comes nearest the
specification's estimate of 32,000 cells.

The first synthesis at 136 MHz (flow runs ``c2``, ``c3`` and ``c4``) gave
the counts below, so ``CANDIDATES`` is 2. Even there the block is about 36%
above the estimate without buffers and ties, mainly because the finders,
generators and formatter hold more state than the budget table allows
(9,827 flops against about 7,900 at C = 4).

.. list-table::
   :header-rows: 1

   * - C
     - Cells
     - Without buffers and ties
     - Flops
   * - 2
     - 54,495
     - 43,403
     - 9,827
   * - 3
     - 102,903
     - 48,934
     - 10,685
   * - 4
     - 113,404
     - 53,454
     - 11,519

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period (``func``)
     - Period (``shift``)
     - Domain
   * - ``clk``
     - port
     - 7.352 ns (136 MHz)
     - 50 ns
     - everything but the ring
   * - ``ring_clk``
     - port
     - 50 ns (20 MHz)
     - 50 ns
     - ring shift register, shadow and mirror

The clocks are asynchronous. Uncertainty is 0.22 ns for setup and 0.05 ns
for hold in both modes, with 5% derates on cells and nets. The modes are
``func`` (``scan_mode`` and ``scan_en`` low) and ``shift`` (both high, both
clocks at 20 MHz). Every flop is a scan flop, and no chain mixes the two
clocks, so no lockup latch is needed. Every clock gate is
``sg13g2_slgcp_1`` with its test enable driven by ``scan_en``.

Timing budgets
--------------

The SRAM read path binds setup. The kit's slow-corner ``A_CLK`` to
``A_DOUT`` delay is 5.13 to 5.30 ns, 5.4 to 5.6 ns with the 5% derate. With
0.22 ns of uncertainty that leaves about 1.3 ns of the 7.352 ns period for
wire, setup and skew, so ``A_DOUT`` goes straight into a flop placed within
about 50 um of the pin.

The SRAM inputs bind hold. Their hold times at the slow corner are 0.80 to
0.91 ns (``A_ADDR``, ``A_DIN``, ``A_BM``, ``A_WEN``) against a flop's early
clock-to-output of about 0.4 ns. The SRAM clock pins are therefore planned
0.4 to 0.6 ns early against the mean register arrival, which helps the read
path by as much, and the rest is closed with hold buffers. Setup at those
inputs has over 4 ns to spare.

A scan flop's clock-to-output (0.45 ns) and setup (0.33 ns) with the 5%
derate leave about 6.0 ns of a cycle, so every logic path is planned at
5.8 ns or less.

Port budgets count from the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Side
     - Input and output delay
   * - Event lanes
     - ``evtN_*``
     - west
     - 2.9 ns
   * - Descriptor lanes
     - ``dscN_*``
     - west
     - 2.9 ns
   * - Result stream
     - ``res_*``
     - east
     - 3.7 ns
   * - Register ring
     - ``ring_*``
     - south
     - 22 ns on ``ring_clk``

A lane input thus has about 4.2 ns to its first flop, and a lane output
about 4.2 ns from its flop. Data and valid inputs are captured in a flop next
to the pin, and outputs leave from a flop next to the pin. A ready input
drives the load enable of its output register directly, because a registered
ready would lose or repeat a beat when it falls.

Floorplan
---------

The core is three macro bands (north, middle and south) with two channels
that run its full width.

* The four bank pairs form a column on the west side, 40 um in from the core
  edge to leave a pin and routing channel. Bank 0 sits on the north edge and
  bank 3 on the south edge, banks 1 and 2 back to back at mid-height, each
  pair with its pins facing the channel of its lane.
* ``u_desc_store/u_sram0`` sits on the north edge east of bank 0 and
  ``u_sram1`` on the south edge east of bank 3, both facing the core.
* The north channel holds lanes 0 and 1 and the south channel lanes 2 and 3.
  The finders and generators extend east along their channel. The formatter,
  sequencer and store control sit in the middle band east of banks 1 and 2,
  and the ring and scan logic near the south-east pins.
* A keep-out of 150 x 150 um at the north-east corner of the core is left for
  the die's temperature and process monitor. Its rows are cut before the
  grid is built, and it is a hard placement blockage and an obstruction on
  Metal1 to Metal5 for the grid and the router. No pin lies within 150 um of
  that corner.
* Macros are never rotated. Halos are 20 um, and 40 um at pin edges.
* Signals route on Metal2 to Metal5. Over a macro only Metal5 is free.

The outline is about 1.25:1, wider east-west, and sized so that the
standard cells of the scan-inserted netlist fill 52% of the core area left by
macros, halos and the keep-out. The halos count in full: a bank pair with its
halos is 873 x 179 um and a store macro 457 x 179 um, 0.82 mm2 in all with
the keep-out.

Outline and macro rows
~~~~~~~~~~~~~~~~~~~~~~

The SRAM's signal pins lie on the south edge of its LEF view, so a macro in
R0 faces south and one in MX faces north. Banks 0 and 2 and ``u_sram0`` are
placed R0, and banks 1 and 3 and ``u_sram1`` MX. Macros of one band stand one
halo (20 um) apart. The west channel beside the bank column holds no rows,
only the lane pins' wires.

The outline was fitted to the measured scan netlist of ``CANDIDATES`` = 2
(flow run ``c2``), after the synthesis buffers were removed and the tie
cells and scan flops put in. The netlist of run ``base`` fills 52.2% of the
same rows.

RTL is frozen at commit ``9cd30fd``. Its synthesized netlist has 54,468
cells at ``CANDIDATES`` = 2 (run ``release``). Placed in the outline below,
it fills 55.5% of the free rows after placement repair (CI's run at
``f5d3b76``), within the 52 +- 5% that the floorplan check holds, so the
outline stands as the frozen one: a core of 1,843.2 x 1,474.2 um in a die of
1,863.36 x 1,496.88 um. A later RTL
change needs a reason from a report, a review or a failing test, given in its
commit. One such change followed the first sign-off run, at commit
``18714ad``: the register arrays that the ``rtl`` check could not read became
per-entry registers, and the registers behind the worst setup classes got a
copy per consumer (``runs/rtl_rework.rst``). The function and the outline
are unchanged, and the netlist has 10,549 flops against 9,915.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Standard cells of the scan netlist
     - 0.983 mm2
   * - Rows needed at 52%
     - 1.890 mm2
   * - Macros, halos, west channel and keep-out, rows cut whole
     - 0.827 mm2
   * - Core area
     - 2.717 mm2
   * - Core at 1.25:1 (3,840 sites by 390 rows)
     - 1,843.2 x 1,474.2 um
   * - Die, with 10 um to the core on each side
     - 1,863.36 x 1,496.88 um

Each lane channel is then about 390 um of rows high. The pins are placed by
side from the macros' positions: the lane pins of lanes 0 and 1 within the
north channel's span on the west edge and those of lanes 2 and 3 within the
south channel's, the result stream on the east edge, and the ring and scan
ports on the south edge. ``clk`` and ``rst_n`` sit in the middle third of the
south edge, because the south edge has room to spare and a clock root there
is about equally far from both channels. No pin is placed within 150 um of
the keep-out corner.

Power grid
----------

The grid has Metal1 rails, vertical TopMetal1 and horizontal TopMetal2 straps
over the core, and Metal5 straps over each macro that join its Metal4 supply
pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) to TopMetal1. The block's supply pins
are on TopMetal2. Nothing on Metal5 enters the keep-out, so only TopMetal1
and TopMetal2 cross it. Static IR drop must stay within 3% of 1.2 V (36 mV)
on each rail at the workload's power, with the grid inside the kit's DC
current limits.

Clock tree and routing
----------------------

Both clocks enter on the south edge. The tree is built with the kit's fanout
limit of 8 at every level, leaf clusters at most 60 um across and a buffer
every 200 um on the trunk. Clock gates sit one level above their registers,
so a gated branch is balanced against the free branches by delay buffers at
the root of the register tree. With about 1,200 of 10,500 registers clocked
without a gate, that puts the mean register arrival near 3.1 ns at the slow
corner. The builder gives a small tree's root 16 branches, so every tree
buffer over 8 loads gets a twin on the same input once the tree is built.

The SRAM clock pins are kept out of the tree. Once it is built, each SRAM is
given its own buffer just outside its pin-edge halo, fed from the ungated
part of the tree at the point that clocks the SRAM 0.4 to 0.6 ns ahead of
the mean register arrival at the slow corner. The flow stops if no such
point exists. The constraints are read again with the tree, so that port
budgets count from the registers' mean arrival, and setup and hold are then
repaired at the slow and fast corners together.

Every timing step from placement on uses wire values fitted to the kit's
extraction and scaled as the sign-off timing scales them (1.12 times the
capacitance at the slow corner, 0.88 at the fast one). Before routing these
are estimates, which read setup up to 0.38 ns optimistic on nine failing
endpoints in ten, so setup is repaired to a margin of 0.3 ns and hold to
0.1 ns. Placement is timing-driven.

Before global routing a diode is placed below every SRAM input that a cell
drives, because the SRAM's abstract carries no antenna data. After global
routing any SRAM input whose edge is slower than 0.5 ns gets a buffer of its
own outside the halo, since the SRAM allows 0.6 ns and its inputs have
several nanoseconds of setup to spare. Signals route on Metal2 to Metal5 with
the global router's capacity reduced by 65% on Metal2, 50% on Metal3 and 15%
above, and the free rows are filled with plain fill cells.

Release 1.1: bin saturation as an ECO
-------------------------------------

Release 1.1 adds the per-lane ``saturated_lanes`` field to the status word
(Chehalis-GZC interface, section Bin saturation). Release 1.0's RTL and
testbench stay as released, so that ``make`` still rebuilds its database. The
change is an RTL patch, a testbench patch and a model patch under ``eco/``,
which ``make`` applies to a copy under ``build/saturation/src``, and a script
that edits release 1.0's routed database.

Each bank controller compares the write register's four bins with 65535
while the bank write is pending. The write register holds no bin index, so
all four bins are tested. Bins start each pass at zero, so a bin at 65535 in
a written word was brought there by an increment of the same pass, and the
result equals a test of the written bin alone. The collecting flop sits in
the bank controller and clears at the frame release. The sequencer publishes
the four flags with the frame count, from registers on the frame count's
clock gate. The status word grows from 51 to 55 bits in the sequencer, the
ring's hold register and its mirror, and the ring's shift stages 51 to 54
load the new mirror bits. That is 16 new registers, every one an enable flop
with a scan twin and no new clock gate, and 98 cells of compare and enable
logic as the patched synthesis maps them (four 16-bit AND trees are most of
it).

The ECO runs in steps, each a script under ``flow/saturation_*.tcl`` that
saves a database:

#. ``add``: the new registers are created with the patched synthesis's names
   and their fan-in cones are copied from the patched netlist, with each
   cone input read from the released register of the same name. The four
   changed shift stages keep their gate and gain an AND-OR cell that adds
   the mirror bit, so no released cell is removed.
#. ``place``: new registers behind a clock gate are put beside that gate's
   released registers, and the other new cells at the mean of the cells they
   connect to. The legalizer then fills free sites with every released cell
   locked.
#. ``scan``: each new flop goes into the chain of its clock ahead of the
   nearest released flop, and the new chain lengths are written for the scan
   shift check.
#. ``clock``: each new flop's clock comes from a twin of a nearby leaf buffer
   of the tree that the patched netlist puts it on, never from an SRAM tap
   or a clock gate. Where the leaf buffer's input already carries 8 loads,
   the buffer above it is twinned too, so the twins keep the released number
   of stages. Reset and ``scan_en`` come from a nearby net of the same tree
   with room, or else from a twin of its buffer.
#. ``repair``: a new load on a released net over the fanout limit moves to a
   copy of the same signal with room. Long new nets are buffered, and slew
   and capacitance are repaired on nets that new cells drive, with every
   released cell and net held.
#. ``route``: the nets of the new cells are routed again incrementally, then
   antennas are repaired and the rows filled.
#. ``extract`` and ``fix``: the routed ECO is extracted at both corners.
   A released net that a new load takes over its slew or capacitance limit
   gives its new loads to a buffer beside its driver, and each register input
   on a changed net that misses hold by the 0.03 ns margin gets a delay cell.
   The fix's nets are then routed again.

The configuration ``chehalis_gzc_saturation`` signs off the result with the
release's limits and a frozen table that keeps release 1.0's ports, pins, pin
order, outline and placement.
