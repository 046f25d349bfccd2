Runs a60 to b4: closure of the slow corner before routing
==========================================================

Run ``release`` missed setup at the slow corner by 1.14 ns over 871
endpoints, although the flow's own report on the same layout read -0.58 ns.
These runs find the causes by class and judge each fix at placement, the
clock tree or global routing. Runs ``a60``, ``atd`` and ``a70`` place the
frozen RTL, and runs ``b1`` to ``b4`` the RTL after the rework described in
``rtl_rework.rst``. Every run used ``make flow-place`` or ``make flow-grt``
with ``FLOW_VARIANT`` set to its name, at 4 threads (``b1`` at 8, ``b3`` at
6), from the commits named in the run table.

Correlation first
-----------------

``make correlate`` (``correlation.rst``) shows that the flow's extraction,
scaled by 1.12 at the slow corner and 0.88 at the fast one, gives the
sign-off slack exactly, and that the whole gap between the flow's report and
sign-off was that 12% of capacitance. Before routing the flow estimates. Its
platform layer values put half the extracted capacitance on Metal5, where
the long nets run, so the global-route estimate read 0.45 ns optimistic.
``flow/rc.tcl`` now gives every timing step from placement on the fitted
layer values, scaled for each corner, and 20 ohm per cut of Via1 to Via4.

Setup by class in run release
-----------------------------

The 871 failing endpoints, grouped by the unit of their start and end
register:

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst (ns)
     - Cause
   * - bank controller to finder, each lane
     - 464
     - -1.14
     - one register (``s2_forward``, ``bank_write``) fanning out across the
       lane through ``sg13g2_buf_1`` trees, and x1 gates on long Metal5 wires
   * - bank controller to itself
     - 149
     - -1.09
     - ``capture_data`` and ``s2_bin`` fanout into the write word
   * - finder to itself
     - 190
     - -0.54
     - logic depth of the peak comparisons (``previous_word``,
       ``stage_half``)
   * - frame sequencer to the lanes
     - 41
     - -0.84
     - wire length, one copy of ``current_copy`` for all four lanes
   * - bank controller to its SRAM inputs
     - 18
     - -0.82
     - the same fanout registers, and the SRAM inputs' setup
   * - other
     - 9
     - -0.38
     - port budget (``dsc2_ready``) and single paths

The worst path shows the pattern. An ``sg13g2_nand3_1`` drives 171 fF with a
2.30 ns edge, and the net was estimated at 75 fF:

.. code-block:: text

     2  109.3151  0.5695  0.7376  3.0729 v u_lane1.u_bank_ctrl.bank_write$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
     8   58.7137  0.3081  0.3478  3.7300 v fanout17053/X (sg13g2_buf_1)
     1  170.8914  2.3027  1.9844  8.6767 v _66824_/Y (sg13g2_nand3_1)
                                -1.1434   slack (VIOLATED)

Fixes and what they gave
------------------------

Timing-driven global placement had been off since the first flow settings,
with the reason that it failed once scan flops were in. No record of that
failure exists, and in run ``atd`` it ran through with the scan netlist:

.. code-block:: text

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   [INFO GPL-0106] Timing-driven: worst slack 4.6562665e-10
   [INFO GPL-0100] Timing-driven iteration 2/2, virtual: false.
   [INFO GPL-0106] Timing-driven: worst slack -3.345909e-10

At placement it took WNS from -0.43 ns (``a60``, the same settings without
it) to +0.16 ns, and TNS from -14.3 ns to 0. A placement density of 0.70
(``a70``) stood at -0.85 ns during repair, worse than 0.60, and was stopped.
Regions per lane were not tried. Flat synthesis names only the registers
by unit, and 0.36 of the 1.05 mm2 of placed cells carry no unit name, so a
region would hold the registers and leave their logic free.

``sg13g2_buf_1`` is kept out of synthesis and repair, and repair keeps slew
and capacitance 20% inside the Liberty limits. The RTL now copies the
fanout registers per consumer (``rtl_rework.rst``).

Clock tree buffers over the fanout limit of 8 get a twin on the same input
after the tree is built, with the loads shared by position
(``flow/cts_post.tcl``):

.. code-block:: text

   Split clkbuf_0_ring_clk_regs: 16 loads over 2 buffers
   Split clkbuf_0_u_lane0.u_bank_ctrl.read_clock: 16 loads over 2 buffers

In run ``release`` the five clock pins over 150 ps hung on one leaf net of
``u_lane1.u_bank_ctrl.capture_clock`` that spread from x = 322 um to 1,305
um. Leaf clusters are now held to 60 um across (``CTS_CLUSTER_DIAMETER``).

Tie cells are shared after global placement, up to eight loads within
25 um of the kept cell (``flow/tie_share.tcl``). Run ``b1`` went from 8,068
``sg13g2_tiehi`` to 2,000 and from 772 ``sg13g2_tielo`` to 204.

Margins
-------

Run ``b1`` repaired with the earlier margins (setup 0, hold 0.05 ns). Hold
repair after the tree, judged on placement estimates, put delay cells on
paths that global routing then showed failing setup, five
``sg13g2_dlygate4sd3_1`` on the worst one:

.. code-block:: text

   0.70    4.41 ^ hold32140/X (sg13g2_dlygate4sd3_1)
   0.72    6.87 v hold31145/X (sg13g2_dlygate4sd3_1)
   0.72    8.91 v hold30834/X (sg13g2_dlygate4sd3_1)
  -0.45   slack (VIOLATED)

Run ``b3`` used the margins that the correlation gives, setup 0.3 ns and
hold 0.1 ns. Hold repair then keeps 0.3 ns of setup slack on the paths that
it lengthens, and the same endpoint ended at +0.03 ns.

Clock latency and derates
-------------------------

The mean register clock arrival at the slow corner rose from 2.33 ns in
run ``release`` to 3.11 ns in run ``b1``. Of about 10,500 registers, 1,207
are clocked without a gate, and the tree builder delays their branch by 14
buffers (1.6 ns) to match the 189 clock gates with their own trees behind
them. A cluster diameter of 60 um is not the cause: run ``b4``, the tree of
``b1`` without it, had a mean arrival of 3.13 ns.

Timed again on the global-route database of run ``b3`` with the clock paths
not derated, the 20 worst endpoints gain 0.25 to 0.33 ns of slack. That is
what the 5% derates cost on the branches that launch and capture do not
share, and it is material. Shortening the tree was not tried in this pass.

Results
-------

Timing is the flow's own, on placement estimates at placement and on the
global-route estimate with ``flow/rc.tcl`` afterwards, at the slow corner.
Area and utilization are from ``make cell-area``.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Cells
     - Tie cells
     - Area (mm2)
     - Utilization
   * - ``a60``
     - placement
     - -0.43
     - -14.3
     - -
     - 53,328
     - 2,181
     - 1.031
     - 54.6%
   * - ``atd``
     - placement
     - +0.16
     - 0
     - -
     - 52,755
     - 2,146
     - 1.013
     - 53.6%
   * - ``b1``
     - global route
     - -0.45
     - -1.37
     - +0.03
     - 61,507
     - 2,204
     - 1.251
     - 66.2%
   * - ``b3``
     - global route
     - +0.03
     - 0
     - +0.06
     - 62,770
     - 2,204
     - 1.273
     - 67.4%

Hold repair added 504 buffers after the tree and 209 at global routing in
``b1``, and 1,683 and 433 in ``b3``. Neither run had overflow (Metal2 61%,
Metal3 64%). Global routing of ``b3`` still showed two buffers from
placement over the fanout limit (10 and 9 loads).

What was not checked: these runs were not routed in detail, and none of
their figures is the sign-off command's. Run ``release2`` (run record "Run release2: make signoff with the closure
settings")
takes the settings of ``b3`` through ``make signoff``.
