Flow runs
=========

Each run lives in ``build/flow/<run>`` and is made with ``make flow-check
FLOW_VARIANT=<run>`` (``flow-synth`` for the synthesis-only runs), or a later
flow target for runs that go further. Timing is at the slow corner with 5%
derates and 0.22 ns of setup uncertainty. At placement the clocks are ideal
and the parasitics are placement estimates. From the clock tree on, clocks
are propagated at both corners, and up to global routing the parasitics are
the flow's estimates. Runs up to ``eco`` used the platform's nominal wire
values, and runs from ``a60`` on the values of ``flow/rc.tcl``, which are
scaled to the sign-off extraction. Figures of runs made by ``make signoff``
are the sign-off command's. Area is the standard cells at the last stage
reached, without the SRAMs and fill cells, and utilization is that area over
the free rows (1.890 mm2), both from ``make cell-area``. Runs whose
database was not kept show ``not kept``. DRC is the router's marker count;
the kit's deck is in the run record.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area (mm2)
     - Utilization
     - Commit
   * - ``c4``
     - synthesis (C = 4)
     - -
     - -
     - not run
     - not run
     - not run
     - 1.488
     - -
     - ``8c87a38``
   * - ``c3``
     - synthesis (C = 3)
     - -
     - -
     - not run
     - not run
     - not run
     - 1.367
     - -
     - ``8c87a38``
   * - ``c2``
     - placement
     - -10.07
     - -10,783
     - not run
     - not run
     - not run
     - 1.034
     - 54.7%
     - ``bb23463``
   * - ``c2r``
     - placement
     - -0.67
     - -324
     - not run
     - not run
     - not run
     - 1.048
     - 55.4%
     - ``bb23463`` with ``repair_place.tcl``
   * - ``base``
     - placement
     - -1.27
     - -997
     - not run
     - not run
     - not run
     - 1.050
     - 55.5%
     - ``f1c5b26``
   * - ``t3``
     - placement
     - -0.59
     - -106
     - not run
     - not run
     - not run
     - 1.070
     - 56.6%
     - ``33d4e4a``
   * - ``ci``
     - placement
     - -0.32
     - -28
     - not run
     - not run
     - not run
     - 1.050
     - not kept
     - ``9cd30fd``, 6 threads
   * - ``head``
     - placement
     - -1.21
     - -183
     - not run
     - not run
     - not run
     - 1.064
     - not kept
     - ``f3dfa66``, 6 and 8 threads
   * - ``base2``
     - placement
     - -0.32
     - -28
     - not run
     - not run
     - not run
     - 1.050
     - not kept
     - ``bf80ac9`` (RTL of ``9cd30fd``)
   * - ``cts1``
     - clock tree
     - -0.58
     - -2.2
     - +0.025
     - not run
     - not run
     - 1.246
     - 65.9%
     - ``768ec75`` (working tree)
   * - ``d200``
     - clock tree, stopped
     - -0.95
     - -23
     - not reached
     - not run
     - not run
     - -
     - -
     - ``768ec75`` (working tree)
   * - ``d200m``
     - clock tree
     - -0.09
     - -0.23
     - +0.05
     - not run
     - not run
     - 1.210
     - 64.0%
     - ``768ec75`` with 200 um
   * - ``g1``
     - global route
     - -0.20
     - -0.38
     - +0.036
     - 0
     - not run
     - 1.256
     - 66.4%
     - ``768ec75`` (working tree)
   * - ``release``
     - GDS, sign-off
     - -1.14
     - -302
     - -0.12
     - 0
     - 0 router markers
     - 1.219
     - 64.5%
     - ``e3f2943``
   * - ``eco``
     - routed ECO, sign-off timing
     - -1.01
     - -64
     - +0.044
     - -
     - 0 router markers
     - 1.224
     - 64.8%
     - ``5a824b0``
   * - ``a60``
     - placement
     - -0.43
     - -14.3
     - not run
     - not run
     - not run
     - 1.031
     - 54.6%
     - ``e555d61`` without timing-driven placement
   * - ``atd``
     - placement
     - +0.16
     - 0
     - not run
     - not run
     - not run
     - 1.013
     - 53.6%
     - ``e555d61`` (frozen RTL)
   * - ``a70``
     - placement, stopped
     - -0.85
     - -
     - not run
     - not run
     - not run
     - -
     - -
     - ``e555d61`` at density 0.70
   * - ``b1``
     - global route
     - -0.45
     - -1.37
     - +0.03
     - 0
     - not run
     - 1.251
     - 66.2%
     - ``e555d61``
   * - ``b3``
     - global route
     - +0.03
     - 0
     - +0.06
     - 0
     - not run
     - 1.273
     - 67.4%
     - ``751ca59`` with the margins of ``292e471``
   * - ``b4``
     - clock tree
     - -0.33
     - -2.26
     - +0.05
     - not run
     - not run
     - 1.246
     - 65.9%
     - ``b1`` without a cluster diameter
   * - ``release2``
     - GDS, sign-off
     - +0.039
     - 0
     - -0.021
     - 0
     - 0 router markers, kit deck clean
     - 1.273
     - 67.4%
     - ``292e471``
   * - ``eco2``
     - routed ECO, sign-off timing
     - +0.039
     - 0
     - +0.029
     - -
     - 0 router markers
     - -
     - -
     - ``482624e`` on ``release2``
   * - ``rtlx``
     - synthesis, ``rtl`` check
     - -
     - -
     - not run
     - not run
     - not run
     - -
     - -
     - ``fac7b25``
   * - ``release3``
     - GDS, ECO, sign-off
     - +0.207
     - 0
     - +0.031
     - 0
     - 0 router markers, kit deck clean
     - 1.278
     - 67.6%
     - ``8aaabbf``
   * - ``eco3``
     - routed ECO, sign-off
     - +0.207
     - 0
     - +0.031
     - -
     - 0 router markers, kit deck clean
     - 1.279
     - 67.6%
     - ``a712c84`` on ``release3``
   * - ``xreg_base``
     - placement, 4 threads
     - +0.066
     - 0
     - not run
     - not run
     - not run
     - 1.068
     - 56.5%
     - ``fac7b25``
   * - ``xreg_lane_names``
     - placement, 4 threads
     - -0.180
     - -3.36
     - not run
     - not run
     - not run
     - 1.180
     - 62.4%
     - ``fac7b25`` with a region per lane
   * - ``xreg_lane``
     - placement, 4 threads
     - -1.802
     - -301.1
     - not run
     - not run
     - not run
     - 1.198
     - 63.4%
     - ``fac7b25`` with regions and their logic
   * - ``xcts_base``
     - global route, 4 threads
     - +0.007
     - 0
     - +0.09
     - 0
     - not run
     - -
     - -
     - ``fac7b25``, placement of ``release3``
   * - ``xcts_try1``
     - global route, 4 threads
     - +0.310
     - 0
     - +0.09
     - 0
     - not run
     - -
     - 66.5%
     - ``fac7b25`` with clock gates cloned over 500 um
   * - ``xcts_try2``
     - global route, 4 threads
     - -0.036
     - -0.08
     - +0.10
     - 0
     - not run
     - -
     - -
     - ``xcts_try1`` with buffers every 400 um
   * - ``xcts_try3``
     - global route, 4 threads
     - +0.23
     - 0
     - +0.09
     - 0
     - not run
     - -
     - -
     - ``fac7b25`` with buffers every 400 um
   * - ``release4``
     - GDS, ECO, sign-off
     - +0.207
     - 0
     - +0.031
     - 0
     - 0 router markers, kit deck clean with extra rules
     - 1.279
     - 67.6%
     - ``98eef1f``, release 1.0
   * - ``xclone``
     - routed ECO, sign-off timing, 6 threads
     - +0.247
     - 0
     - +0.034
     - 0
     - 0 router markers
     - -
     - -
     - ``98eef1f`` with clock gates cloned over 500 um, ECO of ``284d4d4``
   * - ``sat1``
     - release 1.1 ECO, sign-off without decks and bench
     - +0.208
     - 0
     - -0.071
     - 0
     - 131 nets open
     - 1.281
     - -
     - ECO on run ``release5``'s layout, first pass
   * - ``sat2``
     - release 1.1 ECO, sign-off
     - +0.207
     - 0
     - +0.031
     - 0
     - 0 router markers, kit deck clean with extra rules
     - 1.281
     - -
     - ECO of ``6c04d09`` on run ``release5``'s layout
   * - ``release7``
     - GDS, both ECOs, both sign-offs
     - +0.207
     - 0
     - +0.031
     - 0
     - 0 router markers, kit deck clean with extra rules
     - 1.281
     - -
     - ``2084053``, release 1.1 (release 1.0's half as run ``release5``)
   * - ``lp1``
     - final report; sign-off power, slack, clocks and electrical only
     - +0.324
     - 0
     - +0.044
     - 0
     - 0 router markers
     - 1.184
     - 62.6%
     - release 1.2, ``224617e``; clock slew and one SRAM output over
   * - ``lp2``
     - global route (stopped in detailed routing)
     - -0.71 (estimate)
     - -1.38
     - +0.10
     - 0
     - -
     - 1.184 at global routing
     - 62.6% at global routing
     - release 1.2, ``a086101``; 37-cell rebuffer chain on lane 3's SRAM enable
   * - ``lp4``
     - GDS, trunk ECO (four candidates), timing ECO
     - -0.10 (estimate at global routing)
     - -
     - -
     - 0
     - 0 router markers
     - -
     - 57.0% at placement
     - release 1.2 with release 1.1's pins, ``aec03cb``, trunk ECO of ``e42417a``; it kept 2.797 / 1.796 / 1.231 ns
   * - ``release8``
     - GDS, all three ECO stages and sign-offs
     - +0.154 (release 1.2)
     - 0
     - +0.030
     - 0
     - 0 router markers, kit deck clean with extra rules
     - 1.170 (release 1.2)
     - -
     - ``64c0e97``; release 1.0 passed; release 1.2 failed ``frozen`` (pins) and ``record``; release 1.1 run again after an out-of-memory kill
   * - ``lp5``
     - GDS, trunk ECO (two sets of four points), timing ECO in two rounds, sign-off
     - +0.100
     - 0
     - +0.040
     - 0
     - 0 router markers
     - 1.170
     - -
     - release 1.2, ``031b9fa`` to ``6b6e250`` and the two-round ECO; ``SIGNOFF PASS``, trunk 2.808 / 1.792 / 1.218 ns
   * - ``rep1``
     - GDS, timing ECO, sign-off
     - +0.032
     - 0
     - +0.028
     - 0
     - 0 router markers, kit deck clean with extra rules
     - 1.281
     - 58% at placement
     - repair release, ``a3f870b``; ``SIGNOFF PASS``

The synthesis areas include ABC's buffers, which the floorplan removes.
Earlier versions of this table gave the flow's design area from the clock
tree on (1.725, 1.751 and 1.714 mm2 for ``cts1``, ``g1`` and ``release``),
which counts the ten SRAMs too. Those rows now hold the standard cells
alone.
Runs ``c2`` and ``c2r`` are at the RTL of ``a8aea8d``, and ``base`` at that
of ``36fb1c6``, whose finder and bank controller differ. Run ``t3`` was made
with ``make flow-place``, so the floorplan check was not run on it. Run
``ci`` is CI's own run of ``make test`` on a fresh clone, with
``FLOW_CORES`` = 6 in place of the usual 8. Run ``head`` placed the RTL of
``f3dfa66`` (``9cd30fd`` with the changes of run ``t3``) at 6 and at 8
threads, with the same figures both times, and decided to back those changes
out. Run ``base2`` is ``make flow-check flow-image early`` at 8 threads on
the RTL after that, and repeats run ``ci`` exactly. Its picture is
``base2_place.png``.

Runs ``cts1`` to ``g1`` are described in ``cts.rst``, and run ``release``,
which is ``make signoff`` on a clean clone, in ``release.rst``. From the clock
tree on, timing is at both corners with propagated clocks; the figures of
run ``release`` are the sign-off command's, with extracted parasitics.

``signoff.csv`` holds the figures that the sign-off command's ``record``
check compares. The rows of ``chehalis_gzc_repair`` are those of run
``rep1``, written by its full sign-off run with ``--record``. The rows of ``chehalis_gzc_saturation`` are those of run
``sat2``, written by a full run of ``signoff run
signoff/chehalis_gzc_saturation.toml --record`` on it. Run ``release7``
measured the same figures, and its ``record`` checks passed for both
configurations. The rows of
``chehalis_gzc-eco`` are the 17 main figures of run ``eco3``'s layout,
written by ``signoff run signoff/chehalis_gzc.toml -D variant=eco --only
bench,coverage,mutants,size,crossings,placement,routing,power,ir,parasitics,slack,clocks,constrained,exceptions,goals,record
--record``, which are every check that makes one of those figures.

Records:

- ``c4.rst``: register arrays kept as flops, and the cell counts that chose
  ``CANDIDATES`` = 2.
- ``c2.rst``: pin regions rejected, and setup repair at placement
  (``c2``, ``c2r``).
- ``base.rst``: ``scan_mode`` held low in the flow SDC, and the current
  placed figures with ``base_place.png``.
- ``t3.rst``: the bank decode, the finder's result handshake and the
  formatter's lane grant taken off the worst placed paths.
- ``ci.rst``: the bank update's bin select as Yosys reads it, the first
  placement of RTL that passes the testbench after the timing changes, and
  run ``head``, which backed out the changes of run ``t3``.
- ``cts.rst``: SRAM clock taps, rebuffer chains, the scan enable's period,
  the trunk's buffer distance and slow SRAM inputs after global routing.
- ``release.rst``: the first pass to GDS and the full sign-off run, with the
  causes of its misses.
- ``eco.rst``: setup and hold repair on the routed layout of run
  ``release``, timed as the sign-off command times it.
- ``rtl_rework.rst``: per-entry registers that the ``rtl`` check can read,
  and copies of the registers that fanned out across a lane.
- ``correlation.rst``: the flow's timing against the sign-off command's on
  one routed layout, and the layer values and margins that follow.
- ``closure.rst``: runs ``a60`` to ``b4``, setup by class, timing-driven
  placement, tie sharing, tree fanout, margins and the cost of the clock
  derates.
- ``views.rst``: the hand-off views and their read-back.
- ``release2.rst``: ``make signoff`` with the closure settings, and its
  verdict.
- ``release3.rst``: ``make signoff`` with the ECO stage, its two misses
  and run ``eco3``, which repairs them.
- ``regions.rst``: a placement region per lane (runs ``xreg_base``,
  ``xreg_lane_names`` and ``xreg_lane``), rejected.
- ``clock_tree.rst``: what makes the clock tree long, and clock gates
  cloned where their registers are far apart (runs ``xcts_base`` to
  ``xcts_try3``, and ``xclone``, routed).
- ``release4.rst``: ``make signoff`` on a clean clone of release 1.0, which
  rebuilt run ``eco3``'s layout and passed.
- ``saturation.rst``: the release 1.1 ECO (runs ``sat1`` and ``sat2``), its
  steps, frozen figures, new clock sinks and figures against release 1.0.
- ``area_by_kind.rst``: release 1.0's standard-cell area at placement and
  sign-off, split by kind of cell, and the cells of the release 1.1 ECO.
- ``release7.rst``: ``make signoff`` on a clean clone of release 1.1, which
  rebuilt both layouts and passed, and the release bars on its ECO.
- ``lowpower.rst``: release 1.2, a low-power layout of release 1.1's
  function (clock tree experiments ``lpcts_a`` to ``lpcts_j``, runs
  ``lp1`` to ``lp5``, clock layer probes ``lpgrt_m23`` and ``lpgrt_m24``,
  trunk ECO runs ``lptrunk_a`` to ``lptrunk_f``).
- ``release8.rst``: ``make signoff`` on a clean clone of ``64c0e97``, the
  three layouts side by side, and the pins that release 1.2's sign-off
  found moved.
- ``repair.rst``: the repair release (run ``rep1``), its two mends, their
  tests, its new layout and sign-off.
