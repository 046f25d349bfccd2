Chehalis-GZC design review
==========================

The plan was reviewed before design work, from the requirements and the plan
alone, by working concrete cases through it. A second reading of the plan
added cases S1 to S4. Each row gives the failing case, its severity, the fix
now in the design, and the test or run that covers it. Testbench runs are
named by their plusargs (``test=...``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The last hit before a marker writes pixel 0's first word at edge 3.
       The readout reads it at edge 2, and clearing its valid bit then lets
       the write set it again, so the next pass starts with old counts.
     - serious
     - Valid bits stay unchanged through the readout and are cleared with
       the forwarding flag in the cycle the readout ends.
     - ``test=errors`` (hits on pixel 0's words just before each marker and
       the same bins first in the next pass)
   * - R2
     - With ``dscN_ready`` registered, a beat is lost when ready falls and
       repeated when it rises.
     - serious
     - ``dscN_ready`` and ``res_tready`` drive their output registers' load
       enable directly.
     - ``test=traffic`` (descriptor ready 60% and result ready 50% of
       cycles at random, event gaps 20%, checked beat by beat)
   * - R3
     - With a fixed result order, a lane 3 marker 40 cycles late holds up
       lanes 0 to 2 beyond the 300-cycle bound.
     - serious
     - Results leave in completion order, round robin, with ``res_tuser``
       and ``res_tlast`` framing. Coarse gates never wait for the readout.
     - ``test=skew`` (markers up to 100 cycles apart, bounds per lane)
   * - R4
     - The formatter takes lane 3's result for pixel m after the bin buffer
       already holds pixel m+1, so interpolation reads the wrong bins.
     - serious
     - The finder's result register keeps each candidate's peak, neighbours
       and ambient for a whole pixel time.
     - ``test=workload`` (strong peaks in every lane, markers together,
       ranges compared to the model)
   * - R5
     - A configuration change reaches the coarse gates and the zoom gates
       of one frame from different configurations. A disabled block never
       reaches a turnaround and so never starts.
     - serious
     - A next-frame copy taken at the frame's first final marker and a
       current-frame copy switched when the frame's last result has left.
       An enabled commit starts an idle block.
     - ``test=zoom_counts`` (a change every frame), ``test=disable``
       (an idle block enabled, a block disabled after a frame)
   * - R6
     - A reset of one domain alone breaks a toggle handshake, so the core
       takes a cleared shadow or never receives one.
     - serious
     - A four-phase handshake idling at zero, a shadow-valid bit, a commit
       only while the request stays high, and a core "configuration
       wanted" level.
     - ``test=core_reset``, ``test=ring_reset`` (after odd and even numbers
       of loads)
   * - R7
     - Halos and flops were under-counted, so the first core size would
       have run at about 60%.
     - serious
     - Halos counted in full and the outline fixed from the measured
       netlist.
     - Floorplan check (utilization of the free area)
   * - R8
     - The west channels cannot hold the lanes' cells.
     - serious
     - Channels run the full width, finders and generators extend east,
       shared units in the middle band.
     - Placement density map and global-route congestion
   * - R9
     - Rows, rails and via stacks of the grid landed in the keep-out.
     - serious
     - Rows cut before the grid, and the keep-out an obstruction on Metal1
       to Metal5 for the grid and the router.
     - Floorplan check (keep-out contents), seen to fail on a bad input
   * - R10
     - One lane takes exactly one hit per two cycles, so a window that opens
       during fill reads below 2,000.
     - serious
     - The figure counts the block's total over a steady window of an even
       number of cycles.
     - ``test=workload`` (``FIGURE hits_per_kcycle``)
   * - R11
     - SRAM input hold times of 0.80 to 0.91 ns at the slow corner fail
       against a flop's 0.4 ns clock-to-output.
     - serious
     - Bank bit masks tied high, SRAM clock pins planned 0.4 to 0.6 ns early,
       hold buffers counted in the area.
     - Hold at every corner after the clock tree (not yet run)
   * - R12
     - The first reads of a readout could meet the last hit's write slot,
       leaving one cycle of margin on the 20-cycle bound.
     - minor
     - Readout reads take every free slot and forward from the pending
       write.
     - ``test=workload`` (``FIGURE turnaround_first_cycles``)
   * - R13
     - The logic budget left out derate and setup.
     - minor
     - Logic paths planned at 5.8 ns.
     - Placed timing at the slow corner
   * - R14
     - Shifts right after a ring reset are lost in the release synchronizer.
     - minor
     - The first shift is defined as the third ``ring_clk`` edge after
       ``ring_rst_n`` rises.
     - ``test=ring_reset`` (shifts on the second and third edge)
   * - R15
     - A core reset mid-frame leaves the stream without a frame boundary.
     - minor
     - ``res_tuser`` marks every frame's first beat. A core reset cuts the
       frame.
     - ``test=core_reset``
   * - R16
     - A zoom pass count of three is undefined.
     - minor
     - Three acts as two and sets ``zoom_clamped``.
     - ``test=zoom_counts``
   * - R17
     - Two lanes are always far from each store macro.
     - minor
     - Far paths to the store are pipelined with a full cycle each way.
     - Placed timing at the slow corner
   * - R18
     - With the FIFO full, a lane's final readout stalls.
     - minor
     - No descriptor waits for the formatter. The longer closed port is
       stated in the interface.
     - ``test=stall`` (``res_tready`` low for 500 cycles at a frame end)
   * - S1
     - With no zoom passes, lanes 0 to 2 start frame F+1 while lane 3 still
       reads out frame F, so the 128-beat packet mixes two frames.
     - serious
     - After a frame's last readout every port stays closed until the
       frame's 128th result has transferred.
     - ``test=skew`` (lane 3's marker 200 cycles late, packets checked)
   * - S2
     - After a core reset alone, a lane that still receives an old zoom
       pass counts it as a coarse pass and stays one pass ahead for ever.
     - serious
     - Event kind 2 is a frame start. After start, and after every frame,
       a lane discards events until it sees one.
     - ``test=core_reset`` (front end not reset, stale events sent)
   * - S3
     - With results stalled, the next frame starts on the old
       configuration, and its first result collides with a waiting one.
     - serious
     - Ports stay closed after the last readout until the frame's 128th
       result has left, and the finders switch configuration before they
       reopen.
     - ``test=stall`` (stall with a configuration change)
   * - S4
     - A ``ring_load`` during a transfer is lost, or a load at the capture
       edge commits a torn word.
     - serious
     - A load withdraws the request and keeps a transfer pending. The core
       commits only if the request stays high for four more cycles after
       the capture.
     - ``test=core_reset`` (a load while the resend after a core reset is
       in flight), ``test=disable`` (two loads within one transfer)

Release 1.1
-----------

The plan for the saturation field of release 1.1 was reviewed the same way,
from the requirements, the plan, the interface and the released RTL. The
runs named below use the patched testbench and RTL (``make
saturation-bench``), and the layout runs are those of the ECO
(``runs/saturation.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A hit to a bin at 65535 two cycles before lane 0's final marker
       writes in the cycle of the marker. Publishing and clearing at each
       lane's own marker either loses that saturation or gives it to the
       next frame, and pairs ``frames`` = k with lane 0's flag of frame
       k + 1 and lane 3's of frame k.
     - serious
     - The sequencer publishes all four flags when ``frames`` counts the
       frame, and the collecting flags clear at the frame release two
       cycles later. The event ports stay closed between the two.
     - ``test=saturation_edges`` (clipping on the last hits before the
       final marker, the next frame unsaturated, final markers up to 1,600
       cycles apart with results held) and ``test=saturated_lanes``
       (snapshots checked frame by frame against the patched model)
   * - E2
     - Every register leaf already carries 8 sinks, and the only leaves
       with room near the bank controllers are the SRAM taps, which run
       0.4 to 0.6 ns early. A new flop there misses shift-mode hold into
       its scan successor by about 0.15 ns.
     - serious
     - Each new flop is clocked from a twin of a nearby leaf buffer of its
       own tree (and of the buffer above it where the leaf's input is
       full), never from an SRAM tap or a clock gate. Reset and
       ``scan_en`` come from nearby nets of the same tree with room.
     - ECO run ``sat2``: new sinks 0.04 to 0.24 ns after the mean register
       arrival at the slow corner and 0.05 to 0.11 ns at the fast corner,
       and the sign-off slack check met in both modes at every corner
   * - E3
     - Lane 0's flag to the ring's hold register runs about 2.1 mm, 0.37 pF
       against the 0.3 pF that a scan flop may drive, and testing all four
       bins of a written word costs about 21 cells a lane, so 60 to 120
       cells cannot hold.
     - serious
     - The published flags sit in the sequencer. The ECO buffers long new
       nets, moves new loads off full nets, gives the new loads of a net
       over its slew limit their own buffer, and delays scan inputs that
       miss hold, all on changed nets only. The ``cells_added`` goal is
       set from the ECO's own count.
     - ECO run ``sat2``: the sign-off electrical and slack checks, and the
       frozen check's figures (cells added, moved, nets rerouted)
   * - E4
     - A configuration of another name that includes the release's locked
       limits passes the lock check, but nothing makes it include them.
     - serious
     - The limits are locked again under the ECO's name, and
       ``signoff/chehalis_gzc_saturation.toml`` includes them.
     - the sign-off ``lock`` check of ``chehalis_gzc_saturation``

Release 1.2
-----------

The plan for release 1.2, a new layout of release 1.1's function with
half-word SRAM enables and clock gates of its own for each configuration
copy, was reviewed against the specification, the released RTL and the run
records. The half-word runs belong to release 1.2's extra testbench
(``make lowpower-halves``), the proofs to ``make formal``
(``tests/formal/README.rst``), and the layout runs to ``runs/lowpower.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The last hit of a pass to bin 0 of a valid word reads only the lower
       macro, so the upper half of ``read_data_q`` is whatever that macro
       put out last. Forwarding the whole write register sends another
       pixel's bins 2 and 3 to the finder, and the four-bin saturation
       compare can flag a stale 65535.
     - serious
     - The write register carries a mask of the halves it knows. Forwarding
       to the update and to the readout takes only those halves, and the
       saturation compare tests only the written halves.
     - ``test=last_hit_readout`` and ``test=saturated_halves`` of the
       half-word testbench, the proof ``bank_halves``, and the planted
       fault ``whole_word_forward``, which every run of release 1.1's
       testbench and three runs of the half-word testbench fail
   * - P2
     - Hit A to an upper bin of a fresh word writes both halves three cycles
       later. Hit B to a lower bin of the same word, two cycles after A,
       still finds the valid bit clear and writes zeros over A's count.
     - serious
     - A write about to load for the same address counts as valid, so B
       reads its half, and forwarding is keyed on the halves that the
       write register knows (both, after a first write).
     - ``test=fresh_pairs`` and ``test=merged_halves``, the proof
       ``bank_halves``, and the planted faults ``forward_hit_half`` and
       ``fresh_write_one_half``
   * - P3
     - A shorter clock tree moves the mean register arrival, which the
       integration notes tell the die to clock its front end and DSP
       registers by, and breaks the port timing at the die while the
       block's own sign-off still passes.
     - serious
     - A delay on the trunk at the ``clk`` port, above the first branch,
       brings the mean arrival to release 1.1's published figures. The
       smaller tree's delay grows 2.43 times from the fast to the slow
       corner against release 1.1's 2.21, and every cell of the kit 2.0 to
       2.4 times, so a trunk of cells meets one corner at a time. The
       trunk ECO on the routed database (``flow/lowpower_trunk_eco.tcl``)
       delays it by wire instead, which grows 1.27 times: on run
       ``release8``'s layout one 16x buffer 1,100 um from the port met all
       three corners (run ``lptrunk_a``). The router's choice of layers
       scatters single points, so the stage routes four candidates and
       keeps the best. A buffer that drives the tree's root net itself
       moves the first branch point and unbalances the branches (run
       ``lp4``), so the stage keeps the flow's last trunk cell on the root
       net as built and drives it from the far buffer. On run ``lp5``'s
       signed-off database the check read 2.808, 1.792 and 1.218 ns
       (+27, -7 and -38 ps) and passed (``runs/lowpower.rst``).
     - ``make lowpower-clock-check`` (mean arrival at the slow, typical
       and fast corners within 50 ps of 2.781, 1.799 and 1.256 ns), with
       its bad input
   * - P4
     - Clock taps of the SRAMs at the mean arrival put about 430 address,
       data and mask nets 0.55 ns short of the macros' input hold at the
       slow corner.
     - serious
     - The SRAM taps stay 0.4 to 0.6 ns ahead of the mean arrival, and the
       hold buffers are counted by the pins they delay. On run ``lp5``'s
       signed-off database the taps are 0.434 to 0.582 ns ahead at the slow
       corner, and 44 SRAM inputs lie behind its 2,156 hold buffers.
     - the clock report's SRAM rows, hold at every corner in the sign-off
       run, and ``make lowpower-hold-report``
   * - P5
     - Lane copy gates that open on ``current_load || next_load`` leave a
       register enable under them, so synthesis nests a second gate behind
       each, and lane 1's copy also feeds the formatter in the middle of
       the die.
     - serious
     - Each copy is clocked by a gate whose enable is exactly its load
       term, the next-frame copy by one of its own, and the formatter has a
       copy of its own.
     - ``make lowpower-gate-check`` on the synthesized netlist (no gate
       behind a configuration copy's gate), with its bad input

Status
------

Every testbench run that the table names passes, and so do the sign-off
command's bench, coverage and mutant checks. The runs for R7, R8 and R9 are
the placement checks: the floorplan check reports 52.2% of the free rows
filled by the scan netlist before repair and finds no cell, row or Metal1 to
Metal5 shape in the keep-out, and it fails on a copy with a macro moved into
the keep-out. For R8, global routing of run ``release`` has no overflow,
with Metal2 and Metal3 at 60% and 61% of their reduced capacity.

For R11, the SRAM clock pins are clocked 0.4 to 0.6 ns ahead of the mean
register arrival at the slow corner. In run ``release2`` every SRAM input
meets hold at every corner with the sign-off command's extraction, so R11
is met there. Four scan data inputs of a register (not an SRAM) miss hold
by 0.021 ns at the fast corner.

For R13 and R17, run ``release`` missed setup by 1.14 ns at the slow corner.
With wire values correlated to the sign-off extraction, timing-driven
placement, copies of the fanout registers and repair margins, run
``release2`` meets setup at every corner (+0.039 ns at the slow corner), so
both are met. The causes and fixes are in ``runs/closure.rst``.
