Run base: placement of the current netlist
==========================================

Run ``base`` is the flow as committed in ``f1c5b26``, with the RTL of
``36fb1c6`` at ``CANDIDATES`` = 2, taken through placement and its checks
(``make flow-check FLOW_VARIANT=base``). It decided the flow SDC's treatment
of ``scan_mode``.

Cause and fix
-------------

An earlier attempt of this run started placement repair with 13,053
violating endpoints and was stopped after 1,100 repair iterations at
-1.6 ns. Most endpoints were flop reset pins on recovery paths that start at
the ``scan_mode`` port, run through the reset bypass mux and fan out to
about 9,800 reset pins. The flow SDC left ``scan_mode`` free and gave it a
2 ns input delay on ``clk``, so the tree had about 5 ns. Neither mode has
that path: ``scan_mode`` is held low in ``func`` and high in ``shift``, where
the period is 50 ns. The flow SDC now holds ``scan_mode`` low with a written
reason, and leaves ``scan_en`` free, so that shift paths are still repaired
for hold later.

Results
-------

.. code-block:: text

   repair_timing ... final | 72 | 1130 | 523 | 0 | 304 | +0.7% | -1.217 | ... | 5644 |
   [WARNING RSZ-0062] Unable to repair all setup violations.
   worst slack max -1.269
   tns max -997.072
   check_floorplan: every check passed
   Placement checks passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after synthesis (without buffers and ties)
     - 54,642 (43,430)
   * - Flops, clock gates
     - 9,915, 209
   * - Scan netlist over the free rows
     - 0.986 mm2 over 1.890 mm2, 52.2%
   * - Placed standard cells over the free rows
     - 1.050 mm2, 55.6%
   * - WNS and TNS at the slow corner, placed
     - -1.269 ns, -997 ns
   * - Worst recovery slack (reset tree)
     - +0.365 ns
   * - Chains
     - 7 on ``clk`` (1,391 or 1,392 flops), 1 on ``ring_clk`` (172 flops)

The worst groups of failing endpoints, by start and end register:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Endpoints
     - Cells
     - Path
   * - -1.27
     - 58
     - 19
     - ``u_lane2.u_bank_ctrl.pass_index`` to ``bank_write_data``
   * - -1.15
     - 24
     - 22
     - ``u_lane1.u_finder.previous_word`` to ``list``
   * - -1.13
     - 63
     - 23
     - ``u_lane1.u_finder.previous_word`` to ``final_result``
   * - -1.09
     - 1
     - 17
     - ``u_lane0.u_finder.result_valid`` to itself
   * - -0.78
     - 7
     - 19
     - ``u_lane0.u_desc_gen.fwd_valid`` to ``u_result_fmt.head_right``
   * - -0.76
     - 1
     - 20
     - ``u_lane1.u_bank_ctrl.s1_addr`` to ``s2_valid_bit``

In the worst path, ``pass_index[0]`` drives two nets of 0.2 pF (about a
millimetre of wire each) before the valid-bit logic, and 2.4 ns of the 7.9 ns
are those two stages. The bank controller's 256 valid bits are spread over
the south channel's west half, so the decode reaches them over long wires.
The scan enable also reaches the ring's flops 0.39 ns late under the
crossing's 7.352 ns bound, a path that exists only because the flow leaves
``scan_en`` free.

The layout picture is ``runs/base_place.png`` (run ``base``). Flops are
coloured by unit (lane 0 blue, lane 1 green, lane 2 orange, lane 3 purple,
formatter red, ring cyan, sequencer pink, store control brown), other cells
are grey, and the SRAMs are olive.

Not run: clock tree, routing, hold, DRC and IR drop. The placed WNS misses
the target of -0.37 ns.
