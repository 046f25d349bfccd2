Correlation: flow timing against sign-off on run release
========================================================

The routed layout of run ``release`` was timed by the flow's own scripts and
compared with the sign-off command's timing of the same layout. The flow's
final report had read -0.58 ns at the slow corner where sign-off read
-1.14 ns. This record shows where that gap comes from, how far the flow's
estimates before detailed routing are from sign-off, and what repair margins
follow.

Method
------

``flow/correlate.mk`` holds three targets. ``make correlate`` extracts
``6_final.odb`` once with the kit's OpenRCX rules, writes SPEF at nominal
capacitance and at 1.12 and 0.88 times it, and times the typical, slow and
fast corners in a session each with ``func.sdc``, propagated clocks and OCV.
It lists the flow's slack against sign-off's ``sta.tsv`` for setup and hold
WNS and TNS and for sign-off's 20 worst setup and 10 worst hold endpoints at
each corner. The target fails when a figure is missing or differs by more
than 0.147 ns (2% of the 7.352 ns period). ``make correlate-estimate`` times
``5_1_grt.odb`` with ``estimate_parasitics -global_routing`` and the layer
values of ``flow/rc.tcl`` in the same way and reports without a bar.
``make correlate-bad`` times the slow corner at nominal capacitance and
passes only if the comparison fails.

You run them on a finished run as follows (7.5 minutes at four threads for
all three):

.. code-block:: text

   make correlate correlate-bad correlate-estimate \
     CORRELATE_ODB=build/release/build/flow/base/results/6_final.odb \
     CORRELATE_SIGNOFF=build/release/build/signoff/chehalis_gzc

Setup rows include recovery and output checks and hold rows include removal,
as sign-off counts them. Every corner has 23,028 setup and 22,919 hold
endpoints in both tools.

Extracted parasitics
--------------------

The flow's extraction equals sign-off's. The typical SPEF is identical to
sign-off's apart from its date line, and every row at every corner agrees to
the last printed digit:

.. code-block:: text

   worst slack max -1.143
   worst slack min -0.116
   tns max -301.623
   setup rows: flow minus sign-off from -0.000 to +0.000 ns
   hold rows: flow minus sign-off from -0.000 to +0.000 ns
   correlate: PASS, 102 of 102 rows within 0.147 ns

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Hold TNS (ns)
     - Largest difference (ns)
   * - slow
     - -1.143
     - -301.623
     - -0.116
     - -0.297
     - 0.000
   * - typ
     - 1.519
     - 0
     - -0.069
     - -0.204
     - 0.000
   * - fast
     - 2.280
     - 0
     - -0.053
     - -0.196
     - 0.000

At nominal capacitance the slow corner reads exactly the figures of the
flow's final report in run ``release``, so that report's gap was the missing
12% of capacitance alone. ``make correlate-bad`` failed as it must:

.. code-block:: text

   worst slack max -0.580
   tns max -78.093
   correlate: FAIL, 12 of 34 rows within 0.147 ns
   correlate-bad: the comparison failed on nominal capacitance, as it must

The ECO's fast-corner SPEF is too light. ``adjust_rc`` scales the values as
extracted, not as last adjusted, so the factor 0.88/1.12 that the ECO's
extraction applies after 1.12 gives 0.786 times nominal. The first net of the
``5_eco_in_fast.spef`` of run ``eco`` holds 3.387 fF, against 4.310 fF
nominal and 3.793 fF in sign-off's fast SPEF. When the correlation used the
same factors, fast setup rows read up to 0.096 ns optimistic and hold rows
differed by up to 0.006 ns, all inside the bar, so the bar does not catch this
fault. The factor must be given as 0.88 in ``flow/eco_extract.tcl``. The
correlation's own extraction does so.

Estimate before detailed routing
--------------------------------

The global-route estimate with ``flow/rc.tcl`` is optimistic at the slow
corner for both setup and hold. The second table compares
``5_1_grt.odb``, the last state before detailed routing, with sign-off on
the final layout. Their netlists differ only by the fill cells and the 23
diodes of the last antenna repair.

.. code-block:: text

   worst slack max -0.689
   worst slack min 0.160
   tns max -140.895
   setup rows: flow minus sign-off from -0.174 to +2.214 ns
   hold rows: flow minus sign-off from +0.027 to +0.318 ns
   correlate: 39 of 102 rows within 0.147 ns, for information only

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS, estimate / sign-off (ns)
     - Setup TNS, estimate / sign-off (ns)
     - Hold WNS, estimate / sign-off (ns)
     - Rows outside 0.147 ns
   * - slow
     - -0.689 / -1.143
     - -140.9 / -301.6
     - 0.160 / -0.116
     - 33 of 34
   * - typ
     - 1.428 / 1.519
     - 0 / 0
     - 0.072 / -0.069
     - 20 of 34
   * - fast
     - 2.151 / 2.280
     - 0 / 0
     - -0.025 / -0.053
     - 10 of 34

.. list-table:: Worst endpoints at the slow corner
   :header-rows: 1

   * - Endpoint
     - Estimate (ns)
     - Sign-off (ns)
   * - ``u_lane1.u_finder.pixel_allow`` (setup)
     - 1.070
     - -1.143
   * - ``u_lane1.u_bank_ctrl.bank_write_data[12]`` (setup)
     - -0.096
     - -1.088
   * - ``u_lane1.u_finder.pending[1]`` (setup)
     - 1.137
     - -1.038
   * - ``u_lane0.u_finder.stage_x_beats_y`` (setup)
     - -0.556
     - -0.896
   * - ``u_lane1.u_bank.u_sram_hi.u_macro/A_DIN[13]`` (hold)
     - 0.202
     - -0.116
   * - ``u_lane1.u_bank.u_sram_hi.u_macro/A_DIN[14]`` (hold)
     - 0.234
     - -0.066

Over all endpoints that fail at sign-off, the estimates read more slack than
sign-off by the amounts below (estimate minus sign-off). The placement
estimate is the one that hold repair after the clock tree and after global
routing uses. The third row comes from a copy of ``flow/rc.tcl`` with only
the four capacitance values changed to the fit given under Causes. That copy
is not part of the repository, and no flow run has used it.

.. list-table::
   :header-rows: 1

   * - Estimate
     - Setup, slow, 871 endpoints: median / 90% / max (ns)
     - Hold, slow, 7 endpoints: min / max (ns)
     - Hold, fast, 12 endpoints: min / max (ns)
     - Hold, fast, 979 endpoints under 0.1 ns: 95% (ns)
   * - Global route, ``flow/rc.tcl``
     - 0.284 / 0.780 / 2.214
     - 0.168 / 0.318
     - 0.040 / 0.182
     - 0.096
   * - Placement, ``flow/rc.tcl``
     - 0.280 / 0.628 / 0.752
     - 0.095 / 0.243
     - 0.047 / 0.129
     - 0.078
   * - Global route, fitted layer values
     - 0.107 / 0.377 / 0.602
     - 0.105 / 0.245
     - 0.039 / 0.140
     - 0.077

With the fitted values the slow corner's estimate read WNS -1.084 ns and TNS
-233.2 ns, against sign-off's -1.143 ns and -301.6 ns.

Causes
------

The layer capacitances in ``flow/rc.tcl`` do not fit this layout. A least
squares fit of the nominal extracted capacitance of 60,670 routed signal
nets against their routed length on each layer gives the values below. Long
nets run mostly on Metal5, where the estimate takes half the extracted
value. The net driven by ``_66824_`` (``sg13g2_nand3_1``) on the worst path
has 571 um of its 669 um on Metal5. It is estimated at 75 fF and extracted at
163 fF at the slow corner, and its edge grows from 1.14 ns to 2.30 ns. Short
nets go the other way. For nets estimated under 5 fF, extraction finds 0.46
times the estimate.

.. list-table::
   :header-rows: 1

   * - Layer
     - ``flow/rc.tcl`` (fF/um)
     - Fit to extraction (fF/um)
   * - Metal2
     - 0.169
     - 0.125
   * - Metal3
     - 0.183
     - 0.163
   * - Metal4
     - 0.166
     - 0.146
   * - Metal5
     - 0.086
     - 0.172

The fit also gives 0.18 fF for each via, which ``set_layer_rc`` cannot
express.

The hold gap comes from the clock tree. Its trunk nets carry the tree
builder's non-default rules (``CTS_NDR_*``), whose wider spacing the
estimate does not see. The ``clk`` net is estimated at 254 fF and extracted
at 161 fF, and ``clknet_1_0_1_clk`` at 127 fF against 76 fF. On the worst hold
path (``bank_write_data[45]`` to ``A_DIN[13]`` in lane 1) the estimate puts
the launching register's clock 0.48 ns late and the SRAM's clock 0.29 ns
late, so hold reads 0.32 ns better than sign-off. The fitted layer values
change this little.

Margins
-------

The ECO stage times with sign-off's parasitics once its fast factor is
corrected, so it needs no margin for wires. The flow's final report still
reads one nominal SPEF at both corners and so keeps the 0.56 ns gap shown
above. The margins below are for the repairs before routing, which see
estimates.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Derivation
   * - ``SETUP_SLACK_MARGIN``
     - 0.4 ns, with the fitted layer values in ``flow/rc.tcl``
     - 90% of the slow corner's failing endpoints are within 0.377 ns
   * - ``SETUP_SLACK_MARGIN``
     - 0.8 ns, if ``flow/rc.tcl`` stays as it is
     - 90% within 0.780 ns. On this layout the repair would then work on
       2,432 endpoints instead of 846
   * - ``HOLD_SLACK_MARGIN``
     - 0.1 ns
     - 95% of the 979 fast-corner endpoints under 0.1 ns are within
       0.078 ns (placement) and 0.096 ns (global route)

The ECO reads the same variables. Run it with ``SETUP_SLACK_MARGIN=0`` and
the hold margin of 0.05 ns that met hold in run ``eco``. The hold margin does
not cover the SRAM data inputs at the slow corner, which are 0.24 ns
optimistic in the placement estimate. A margin of 0.25 ns would send 13,480
fast-corner endpoints into hold repair, so these inputs are left to the ECO,
which times them as sign-off does.

Not checked
-----------

- Only the functional mode was compared. Shift mode was not.
- Every figure is from the layout of run ``release``, which was repaired
  against the platform's nominal values. A layout repaired against other
  values will move the differences, so the margins must be checked again
  on the next routed run.
- The layer fit, the per-net capacitances and the run with the fitted layer
  values were made in separate sessions on the same files and are not part
  of the make targets.
- The bar of 0.147 ns passed the ECO's fast-corner factor (0.786 instead of
  0.88), which moved fast-corner setup by up to 0.096 ns.
