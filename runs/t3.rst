Run t3: bank decode, finder handshake and formatter grant
=========================================================

Run ``t3`` is the flow of run ``base`` taken through placement with setup
repair (``make flow-place FLOW_VARIANT=t3``), on the RTL of ``33d4e4a`` at
``CANDIDATES`` = 2. It measured three RTL changes aimed at the worst placed
paths of run ``base``.

Note that synthesis read the bank controller before ``9cd30fd``, which
writes the bank update's bin select as constant slices. The earlier form, a
variable part-select, reads differently in Yosys than in Verilator: the
sign-off command's clean workload run failed on Yosys's reading of it. So
the netlists of runs ``base`` and ``t3`` are not the RTL that passes the
testbench in that unit, and their bank update paths are not representative.

Cause
-----

At synthesis every path fits in 5.6 ns. After placement, four of the five
worst groups in run ``base`` carried one flop's decision across the lane to
many loads in a single cycle:

.. list-table::
   :header-rows: 1

   * - Path in run ``base``
     - Slack (ns)
     - Cause
   * - ``u_bank_ctrl.pass_index`` to ``bank_write_data``
     - -1.27
     - Pass decode, address mux and same-bin merge compare in front of the
       update select
   * - ``u_finder.previous_word`` to ``list``
     - -1.15
     - Coarse insertion compare and select
   * - ``u_finder.result_valid`` to itself
     - -1.09
     - Head valid into the generator's ready and back in one cycle
   * - ``u_desc_gen.fwd_valid`` to ``u_result_fmt.head_*``
     - -0.78
     - Round-robin choice steering 128 head selects
   * - ``u_bank_ctrl.s1_addr`` to ``s2_valid_bit``
     - -0.76
     - 256-to-1 lookup over valid bits spread along the channel

Fix
---

The bank controller keeps its zoom flag in a flop of its own, and the merge
compare uses the raw capture fields (pixel, gate and the low five code
bits), which match exactly when two counted hits of one pass fall into the
same bin. The valid bits are looked up in two steps, a group of 32 with the
read and the bit in the next cycle. A write that lands between the two is
the pending write, so the forwarding match covers it.

The descriptor generator forms ``result_ready`` without ``result_valid``.
The finder already qualifies the transfer with its valid, so the loop
between the two units is gone and no count changes.

The result formatter decides its lane grant in the cycle before each take
slot and registers it, so the head select starts at a local flop. A result
that becomes valid in a take cycle waits for the next slot, two cycles
later.

No pass turnaround changes. The bench measures 18 cycles to the first
pixel's descriptors, 266 cycles to the last, and 2,000 hits per thousand
cycles, as before. All nine bench runs pass, and the sign-off lock, design,
bench, coverage and mutants checks pass (26 of 30 mutants, 16 of 20 in
control).

Results
-------

.. code-block:: text

   repair_timing ... final | 105 | 1283 | 693 | 0 | 365 | +0.8% | -0.624 | -34.6 | ... | 782 |
   [WARNING RSZ-0062] Unable to repair all setup violations.
   worst slack max -0.59
   tns max -106.28
   Placement checks passed

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Violating endpoints
     - Standard cells (mm2)
   * - ``base``
     - -1.27
     - -997
     - 3,606
     - 1.050
   * - ``t3``
     - -0.59
     - -106
     - 549
     - 1.070

Timing is from OpenROAD on ``3_place.odb`` with placement parasitics, at
the slow corner with 5% derates and 0.22 ns of setup uncertainty. The
synthesized netlist has 153 more cells than run ``base`` (54,795).

The worst groups of failing endpoints in run ``t3``, by start and end
register. Part of the finder's candidate list is named ``final_result`` in
the netlist, after the result fields that it drives.

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Endpoints
     - Path
   * - -0.59
     - 24
     - ``u_lane2.u_finder.stage_half`` to ``final_result`` (zoom combination)
   * - -0.49
     - 4
     - ``u_lane2.u_bank_ctrl.state`` to ``s1_valid_group``
   * - -0.48
     - 24
     - ``u_lane2.u_finder.previous_word`` to ``final_result`` (coarse
       insertion)
   * - -0.48
     - 8
     - ``u_lane2.u_bank_ctrl.s2_forward`` to ``bank_write_data``
   * - -0.47
     - 12
     - ``u_lane0.u_desc_gen.candidate`` to ``stage1_peak``
   * - -0.38
     - 29
     - ``u_core_reset_sync.sync_stage2`` to lane 1's bank controller
       (recovery)

The paths of run ``base`` end as follows: ``bank_write_data`` now starts at
``s2_forward`` (-0.48 ns), ``s2_valid_bit`` has +1.69 ns,
``result_valid`` has +0.06 ns, and the worst path into ``head_*`` starts at
``take_lane`` (-0.21 ns). The scan enable path into the ring flops
(-0.39 ns in run ``base``) no longer fails.

Remaining
---------

The target of -0.37 ns is missed by 0.22 ns. The finder's insertion and
zoom combination were not changed and now lead. The new valid-bit group
lookup starts at the lane state, because ``readout_go`` chooses the read
address. The recovery paths from the core reset synchronizer met timing in
run ``base`` (+0.365 ns) and fail here before any reset tree is built.

Not run: the floorplan check (``make flow-check``), clock tree, routing,
hold, DRC and IR drop.
