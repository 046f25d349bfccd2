Chehalis-GZC interface
======================

Chehalis-GZC runs the ranging loop of a 128-macropixel SPAD line sensor. The
sensor's front end sends TDC hits on four event lanes, one for each group of
32 macropixels (pixels). The block builds a histogram for every pixel, finds
up to ``CANDIDATES`` peaks per pixel at the end of each pass, and sends the
front end one gate descriptor per candidate for the next pass. After the last
pass of a frame it sends one range result per pixel on an AXI4-Stream port.
A serial register ring on its own clock carries the configuration in and the
status out.

This page gives what you see at the ports and in the registers. Every rule
that a testbench needs is stated here once. ``C`` stands for the top
parameter ``CANDIDATES`` (2 to 4, default 2). Lane ``N`` serves pixels
``32N`` to ``32N+31``, and ``pixel`` below is the index within the lane
(0 to 31) unless it is called global.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     - 
     - Core clock, 136 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, asserted low
   * - ``evtN_valid``, ``evtN_ready``, ``evtN_data``
     - in, out, in
     - 1, 1, 24
     - ``clk``
     - Event lane N (N = 0 to 3)
   * - ``dscN_valid``, ``dscN_ready``, ``dscN_data``
     - out, in, out
     - 1, 1, 32
     - ``clk``
     - Descriptor lane N
   * - ``res_tvalid``, ``res_tready``, ``res_tdata``
     - out, in, out
     - 1, 1, 64
     - ``clk``
     - Result stream (AXI4-Stream)
   * - ``res_tlast``, ``res_tuser``
     - out, out
     - 1, 1
     - ``clk``
     - Last and first beat of a frame
   * - ``ring_clk``
     - in
     - 1
     - 
     - Register ring clock, 20 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Ring reset, asserted low
   * - ``ring_sdi``, ``ring_sdo``, ``ring_load``
     - in, out, in
     - 1, 1, 1
     - ``ring_clk``
     - Ring serial data and load strobe
   * - ``scan_mode``, ``scan_en``
     - in
     - 1, 1
     - 
     - Scan test mode and shift enable, both low in operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - 
     - Scan chains 0 to 6 on ``clk``, chain 7 on ``ring_clk``

Every valid/ready port follows the AXI4-Stream rules. A beat transfers on a
rising ``clk`` edge at which valid and ready are both high. Once valid is
high, it and its data stay unchanged until the beat transfers. The block
never waits for a ready before it raises valid.

Event lanes
-----------

Each event is a 24-bit word.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 23:22
     - ``kind``
     - 0 hit, 1 pass end, 2 frame start, 3 reserved
   * - 21:17
     - ``pixel``
     - Pixel within the lane's group
   * - 16:15
     - ``gate``
     - Candidate index of the gate that saw the hit (zoom passes)
   * - 14:0
     - ``code``
     - TDC code, counted from the gate's TDC zero in TDC steps

A frame is a coarse pass (pass 0) followed by ``zoom_passes`` zoom passes
(pass 1 and pass 2). The front end starts every frame on every lane with a
frame-start event, sends the pass's hits, and ends every pass with a
pass-end event (the marker). Fields other than ``kind`` are ignored in
frame-start and pass-end events.

A hit is counted only if it falls into the pass's bins:

.. list-table::
   :header-rows: 1

   * - Pass
     - Counted when
     - Bin (0 to 31)
   * - coarse
     - ``code[14:5] == 0`` and ``gate == 0``
     - ``code[4:0]``
   * - zoom
     - ``code[14:3] == 0`` and ``gate < C``
     - ``{gate, code[2:0]}``

Every other hit is dropped and counted in the status register
``dropped_hits``. Inside a pass, a reserved event (kind 3) or a frame-start
event is dropped and counted in ``event_errors``.

Every bin is a 16-bit counter that saturates at 65535. Hits are applied in
the order in which they are transferred, and consecutive hits to the same bin
of the same pixel may be merged into one update. The histogram of a pass
starts with every bin at zero.

A lane opens its port (``evtN_ready`` high) in three states:

* waiting for a frame start, after the lane has sent a frame's coarse gates.
  Every event but a frame start, reserved events included, is taken and
  discarded, and counted in ``discarded_events`` only. A frame start begins
  the coarse pass.
* in a pass. Hits are counted, and a marker ends the pass.
* never in any other state. The port is closed in reset, while the block is
  idle or waits for a configuration, during the readout after a marker, and
  from the end of a frame's last readout until the frame's 128th result has
  been transferred.

``evtN_ready`` is driven from a flop. It is low in the cycle after a marker
transfers, so no event transfers between a marker and the reopening of the
port. With ``evtN_valid`` held high in a pass, a lane takes at least one hit
in every two cycles, so the block takes two hits per cycle.

Turnaround
----------

At a marker the lane reads its pixels' bins, finds the candidates of each
pixel (Candidates below) and sends ``C`` descriptors per pixel, for pixels 0
to 31 in order and candidates 0 to ``C-1`` within a pixel. The port reopens
for the next pass when the lane has read its last pixel's bins, which can be
before the turnaround's last descriptors have transferred. Counted from the
cycle in which the marker transfers, or from the transfer of the last
descriptor owed from an earlier turnaround where that is later, with
``dscN_ready`` held high from the marker:

* the last of pixel 0's ``C`` descriptors transfers within 20 cycles, and
* the last descriptor of pixel 31 transfers within 300 cycles.

Each lane turns around on its own marker, whatever the other lanes and the
result stream do.

What a turnaround sends:

.. list-table::
   :header-rows: 1

   * - Event
     - Descriptors sent
   * - block starts (below)
     - coarse gates of the first frame
   * - marker of a pass that is not the frame's last
     - zoom gates of the next pass
   * - marker of the frame's last pass
     - coarse gates of the next frame, or none if the next frame's copy of
       the configuration has ``enable`` low

The block starts whenever it is idle and the configuration committed last has
``enable`` set. This includes the first enabled commit after a core reset, and
the release of a frame whose next-frame copy has ``enable`` low when an
enabled configuration has been committed since that copy was taken. It then
takes both configuration copies from the committed configuration, sends the
coarse gates on every lane, and opens the ports to wait for a frame start.

Descriptor lanes
----------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:17
     - ``gate_start``
     - Time at which the gate opens, in TDC LSB
   * - 16:11
     - ``gate_width``
     - Gate length in TDC steps, 0 for a closed gate
   * - 10:6
     - ``tdc_offset``
     - TDC steps from gate opening to the TDC zero
   * - 5:2
     - ``tdc_step``
     - log2 of the TDC step in TDC LSB
   * - 1:0
     - ``candidate``
     - Candidate index, the ``gate`` field of the hits it produces

A closed gate has every field zero but ``candidate``. The TDC zero of a gate
lies at ``gate_start + tdc_offset * 2^tdc_step`` LSB, and TDC code ``n``
covers the step that starts ``n`` steps after it.

Let ``g`` be ``guard``, ``s0 = min(coarse_step, 10)``,
``s1 = max(s0 - zoom_shift, 0)`` and ``s2 = max(s1 - zoom_shift, 0)``, and
``S_p = 2^s_p`` for pass ``p``.

* Coarse gate (candidate 0 of every pixel): ``gate_start = coarse_start``,
  ``gate_width = 32 + g``, ``tdc_offset = g``, ``tdc_step = s0``. Candidates
  1 to ``C-1`` are closed.
* Zoom gate of candidate ``k`` for pass ``p`` (1 or 2), open when its record
  is valid (Records below): ``gate_width = 8 + g``, ``tdc_offset = g``,
  ``tdc_step = s_p``, and ``gate_start`` from the record.

A zoom gate is placed around the peak that candidate ``k`` found in pass
``p-1`` (bin ``q`` of a gate with TDC zero ``Z`` and step ``S_{p-1}``)::

   raw  = Z + q * S_{p-1} + floor(S_{p-1} / 2) - 4 * S_p - g * S_p
   gate_start = min(max(raw, 0), 32767)

``Z`` is ``coarse_start + g * S_0`` for a coarse parent, and the parent's
record ``gate_start + g * S_1`` for a pass-1 parent. The arithmetic is exact
and signed.

Candidates
----------

For each pixel and pass the lane computes the ambient estimate and the
threshold over the pixel's 32 bins ``b[0]`` to ``b[31]``::

   A = floor((b[0] + ... + b[31]) / 32)
   T = min(A + threshold, 65535)

In a coarse pass, bin ``i`` is a peak when ``b[i] > T``,
``b[i] >= b[i-1]`` and ``b[i] > b[i+1]``, with ``b[-1] = b[32] = 0``. The
peaks are ranked by height, higher first and lower index first among equal
heights, and the first ``C`` become candidates 0 to ``C-1`` in rank order.
Candidates past the number of peaks are invalid.

In a zoom pass, candidate ``k`` owns bins ``8k`` to ``8k+7``. Its peak is the
lowest index ``q`` (0 to 7) whose bin is the highest of the eight. The
candidate is valid when its record for the pass is valid and the peak's
height ``P`` is above ``T``.

For every candidate the lane keeps the peak index, the height ``P``, the
counts ``L`` and ``R`` of the bins on either side within the candidate's
bins (0 past an edge), and ``A``.

Records
-------

A record is 16 bits, ``{valid, gate_start[14:0]}``, one per lane, pixel,
candidate and zoom pass. The records of pass ``p`` are written at the
turnaround before it: a coarse candidate's zoom gate gives the record for
pass 1, and a pass-1 candidate gives the record for pass 2, valid when the
pass-1 candidate was valid. The descriptor of a zoom gate is built from its
record, and the record stays in place until the next frame's same
turnaround overwrites it. Records are internal and have no port.

Results
-------

After the frame's last pass each pixel gives one 64-bit beat.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:57
     - ``pixel``
     - Global pixel, ``32N + pixel``
   * - 56
     - ``valid``
     - A valid candidate was found
   * - 55:32
     - ``range``
     - Peak time in 1/256 TDC LSB
   * - 31:16
     - ``intensity``
     - Peak height ``P``
   * - 15:0
     - ``ambient``
     - Ambient estimate ``A`` of the last pass

The chosen candidate is the valid candidate of the last pass with the
highest ``P``, the lowest candidate index among equals. With ``Z`` the TDC
zero of its gate, ``S`` its step and ``q`` its peak index::

   frac  = sign(R - L) * floor(|R - L| * 256 / (L + P + R))
   range = min(max((Z + q * S) * 256 + S * 128 + frac * S, 0), 2^24 - 1)

Without a valid candidate, ``valid``, ``range`` and ``intensity`` are zero
and ``ambient`` is still ``A``.

Beats leave in completion order, taken round robin from the lanes that have
a result, so the order of pixels within a frame is free and a receiver must
sort by ``pixel``. Each lane completes its results in pixel order (0 to 31),
so the beats of one lane within a frame come in that order. ``res_tuser`` is high on a frame's first beat and
``res_tlast`` on its 128th. Every frame gives exactly 128 beats, one for each
global pixel, and no beat of a later frame leaves before a frame's 128th. A
result stalled by ``res_tready`` lengthens the lane's final readout and the
time its port stays closed, but no descriptor waits for the result stream.

Register ring
-------------

The ring is a 64-bit shift register on ``ring_clk`` between ``ring_sdi`` and
``ring_sdo``. At every rising edge with ``ring_load`` low it shifts one bit
towards bit 0: ``ring_sdi`` enters bit 63 and ``ring_sdo`` shows bit 0 from a
flop. Several rings are chained, so a host shifts 64 bits per block, bit 0
first.

An edge with ``ring_load`` high does not shift. It copies the shift register
into the configuration shadow, sets the shadow-valid bit, and loads the
status snapshot into the shift register, to be shifted out next. Bits 63:47
of the configuration should be written as zero.

Configuration fields:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 0
     - ``enable``
     - 0
     - Run frames
   * - 2:1
     - ``zoom_passes``
     - 0
     - Zoom passes per frame. 3 acts as 2 and sets ``zoom_clamped``.
   * - 17:3
     - ``coarse_start``
     - 0
     - Coarse gate opening, in TDC LSB
   * - 21:18
     - ``coarse_step``
     - 0
     - log2 of the coarse TDC step. Values above 10 act as 10.
   * - 23:22
     - ``zoom_shift``
     - 0
     - Step reduction per zoom pass, log2
   * - 28:24
     - ``guard``
     - 0
     - TDC steps between gate opening and TDC zero
   * - 44:29
     - ``threshold``
     - 0
     - Threshold above ambient, in counts
   * - 46:45
     - reserved
     - 0
     - Write as zero

Status fields, in the snapshot:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - ``frames``
     - Frames whose 128th result has transferred, wrapping
   * - 31:16
     - ``dropped_hits``
     - Hits outside the pass's bins, all lanes, saturating
   * - 39:32
     - ``event_errors``
     - Reserved events and frame starts taken in a pass, saturating
   * - 47:40
     - ``discarded_events``
     - Events discarded while waiting for a frame start, saturating
   * - 48
     - ``zoom_clamped``
     - The committed configuration has ``zoom_passes`` = 3
   * - 49
     - ``running``
     - The block has started and not gone idle
   * - 50
     - ``config_wanted``
     - The core waits for a configuration
   * - 54:51
     - ``saturated_lanes``
     - New in release 1.1. Bit N is 1 when an increment in lane N left a bin
       at 65535 during the frame that ``frames`` counted last.
   * - 63:55
     - zero
     -

The status counters and flags live in the core and are cleared by a core
reset. The ring keeps a copy that it refreshes continuously, so a snapshot
can be up to 1 us old. A ring reset alone clears only that copy, and the next
refresh restores the core's values.

Bin saturation
--------------

This field is new in release 1.1. A bin holds at 65535, and a held bin raises
the ambient estimate and flattens the peak, so ``saturated_lanes`` tells the
host which lanes clipped in a frame. The host can then lower the SPAD bias or
shorten the pass for those lanes.

An increment is any bank write that applies one hit or a merged pair to a
bin. An increment that leaves its bin at 65535 sets the lane's collecting
flag, and a write of 65535 over a bin already at 65535 counts. Hits outside
the pass's bins are not increments. Each lane collects over the coarse pass
and every zoom pass of a frame.

The four flags are published together in the cycle in which ``frames``
counts the frame. Every collecting flag is cleared two cycles later, at the
frame release that lets the ports reopen. A lane's event port stays closed
from the end of its last readout until that release, so every write of the
frame has landed before the publish and no write of the next frame can land
before the clear. A snapshot therefore
always pairs ``frames`` with the flags of the same frame. A core reset clears
the collecting and the published flags.

Configuration transfer
----------------------

The shadow reaches the core through a four-phase handshake whose request and
acknowledge are low in reset and when idle. The ring requests a transfer
after every ``ring_load``, and whenever the core wants a configuration and
the shadow is valid. The core captures the shadow, waits until the request
has stayed high for four more ``clk`` cycles, commits the captured word and
acknowledges. A ``ring_load`` during a transfer withdraws the request, which
cancels a capture not yet committed, and a new transfer with the new shadow
follows. The shadow loaded last is therefore always the one committed. A
transfer takes under 5 ``ring_clk`` cycles when none is in flight.

The core wants a configuration from its reset until the next commit. A
shadow that is not valid is never sent.

A committed configuration takes effect at frame boundaries. The block keeps
two copies. The next-frame copy is taken from the committed configuration
when the first lane transfers the marker of a frame's last pass, and gives
the coarse gates sent at that turnaround. The current-frame copy drives the
passes, candidates and results of a frame. It takes the next-frame copy when
the frame's 128th result has transferred, and the ports reopen only after
that. A frame therefore runs entirely on one configuration, the one
committed before the previous frame's first final marker.

A committed configuration with ``enable`` low lets the running frame finish.
The block then goes idle with its ports closed until it starts again
(Turnaround).

Resets
------

Each reset is asserted asynchronously and released through its own
synchronizer, so the logic leaves reset on the second rising edge of its
clock after the reset input rises. ``scan_mode`` bypasses both synchronizers.

A core reset alone (``rst_n``):

* empties the lanes and clears every histogram, with every port closed and
  every valid output low while it is asserted,
* cuts any frame in progress, so the result stream resumes with the first
  beat (``res_tuser``) of a new frame,
* returns the configuration copies to their reset values, clears the status,
  and sets ``config_wanted``, so the ring sends its shadow again if it is
  valid.

The ports stay closed until an enabled configuration is committed. The ring
keeps its shift register and shadow.

A ring reset alone (``ring_rst_n``) clears the shift register, the shadow,
the shadow-valid bit and any transfer in flight. The core keeps its
configuration and runs on. The first rising ``ring_clk`` edge that shifts or
loads is the third after ``ring_rst_n`` rises. Earlier edges do nothing.

Shared resources
----------------

Where requests meet on one resource, the outcome is fixed as follows.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Two hits to the same bin, in any cycles
     - Both counted, in transfer order, saturating at 65535
   * - A hit whose read meets the pending write of the previous hit to the
       same word
     - The read takes the pending write's data
   * - The readout of a word that has a pending write
     - The readout takes the pending write's data
   * - A pass's last write and the readout clearing the histogram
     - The write counts in the pass that it belongs to and never in the next
   * - Four lanes on one record memory
     - Fixed slots, lane N in the cycles equal to N modulo 4, so no lane
       waits for another
   * - Four lanes with a result ready
     - Round robin, in completion order, order of pixels free
   * - ``ring_load`` during a configuration transfer
     - The newer shadow is committed after the older one or in its place
