Runs sat1 and sat2: the saturation ECO on release 1.0
=====================================================

Release 1.1 adds the ``saturated_lanes`` status field as an ECO on release
1.0's routed database (``doc/plan.rst``, section Release 1.1). Both runs
start from the ECO layout of run ``release5``, which is release 1.0's layout
rebuilt by ``make signoff`` at ``284d4d4`` (``runs/release4.rst``, section
Run release5), and both use the patched synthesis of ``make saturation-synth``
(58,341 cells against the release's 58,326, with 16 more registers). The
steps were run one at a time with ``make saturation-<step>
SAT_SOURCE=build/release/build/flow/eco/results FLOW_CORES=8``, and the
sign-off command with ``-D release=build/release/build/flow/eco/results``.

Run sat1
--------

The first layout was judged with ``--only logic,layout,timing,goals``. The
equivalence, ``rtl``, frozen, crossing and placement checks passed, and four
checks failed:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed
         131 of 62095 loaded nets have no or partial parasitics (unrouted or open?): sat_clock_net_7, ...
   FAIL  routing      5 of 6 items passed
         opens: 131 of 62095 signal nets open: sat_net_91229 (sat_91230/A2 on Metal1 ... does not reach sat_91229/Y), ...
   FAIL  electrical   11 of 19 items passed
         slew/func/slow_1p08V_125C: 1 pins over; worst u_lane0.u_bank.u_sram_hi.u_macro/A_DIN[14] 0.6008 ns (at most 0.5952)
         fanout/func/slow_1p08V_125C: 3 pins over; worst place29982/X 11 (at most 8), place29983/X 9 (at most 8)
   FAIL  slack        33 of 39 items passed
         hold/func/fast_1p32V_m40C: -0.070779 ns (at least 0), u_lane1.u_desc_gen.stage2_raw[12]$_DFFE_PP_/Q
         to u_lane1.u_bank_ctrl.bin_saturated$_DFFE_PN0P_/SCD; 8 of 21643 endpoints miss, by 0.2276 ns in all

Causes and fixes:

- The 131 open nets were the nets that the new cells drive. They were made
  in earlier sessions and had no wire and no guide, and the global router
  routes again only nets that it knows and sees change. The routing step
  now builds each never-routed net again, under its own name, after the
  router starts tracking changes.
- The ring's four AND-OR cells were tied to the ``ring_load`` buffer that
  drove their released neighbours, which already carried 8 loads. The
  repair step now moves a new load off a full released net to the nearest
  copy of the same signal with room, and where every copy is full, a new
  buffer takes the nearest released load and the new pin in that load's
  place (once, for ``frame_release``).
- The scan path from a gated lane register into a new flop missed hold by
  0.07 ns, because the gated branch arrives 0.25 ns before the new flop's
  leaf. Placement estimates read that path 0.13 ns better than the
  extraction, so the fix is made after routing: a step extracts the routed
  ECO at both corners, and each register input on a changed net that misses
  a 0.03 ns hold margin gets a delay cell.
- The write data bit that also feeds a compare gate slowed at its SRAM
  input. The same step gives the new loads of a net over its slew or
  capacitance limit a buffer beside the driver.
- The flow's own constraints showed a path from ``scan_en`` to a new ring
  register 1.7 ns over the crossing's maximum delay, because its scan enable
  came from a far branch of the tree. New flops now take the scan enable
  from nets that feed registers of their own clock.

Run sat2
--------

Run ``sat2`` is the ECO with those fixes, from the ``clock`` step on. The
full sign-off run on it, ``signoff run signoff/chehalis_gzc_saturation.toml
-j 8 -D release=build/release/build/flow/eco/results``, took 53 min:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 272 s
   PASS  equiv        6 of 6 items passed, 467 s
   PASS  lvs          10 of 10 items passed, 714 s
   PASS  rtl          7 of 7 items passed, 1778 s
   PASS  gatesim      24 of 24 items passed, 2154 s
   PASS  mutants      2 of 2 items passed, 2262 s
   PASS  drc          3 of 3 items passed, 3051 s
   PASS  faults       3 of 3 items passed, 114 s
   ERROR record       0 of 1 items passed, 0 s
         run: runs/signoff.csv has no row for chehalis_gzc_saturation: run once with --record, and commit it
   SIGNOFF FAIL chehalis_gzc_saturation (not signed off): 31 passed; failed: record; not applicable: rebuilt, levels

Every check but ``record`` passed. The same full run with ``--record``
followed on the same layout (53 min), passed the same 31 checks, and wrote
the configuration's 17 main figures into ``runs/signoff.csv``:

.. code-block:: text

   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS chehalis_gzc_saturation: 31 passed; not applicable: rebuilt, levels, record

The release bars then passed on the same layout at ``674ab19``, the commit
that holds those rows, from the working checkout beside the locked files
(43 min, ``-j 6``). The checkout also held uncommitted edits to documents
and to the ``test`` target, which the sign-off command does not read:

.. code-block:: text

   signoff run signoff/chehalis_gzc_saturation.toml -j 6 -D release=build/release5/build/flow/eco/results --release
   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1065 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS chehalis_gzc_saturation: 32 passed; not applicable: rebuilt, levels

At a release the DRC leaves the kit's extra rules out above 10,000 cells.
The plain runs above included them.

The ECO
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``add``
     - 16 registers, 98 cone cells, 4 AND-OR cells on the ring's shift stages 51 to 54
   * - ``place``
     - every new cell in free sites, no released cell moved (the step stops if one does)
   * - ``scan``
     - chains 3 to 7 gain 1, 6, 3, 2 and 4 flops
   * - ``clock``
     - 12 clock buffers: eight leaf twins, and for the ring's hold and
       mirror trees, whose leaves' inputs carried 8 loads, a twin of each
       tree's root buffer above them. Two scan enable twins, and every
       other reset and scan enable pin on a nearby net with room
   * - ``repair``
     - 4 ring loads moved to another ``ring_load`` copy, one ``frame_release`` split, one long net buffered
   * - ``route``
     - 446 nets routed again, 0 markers, one antenna round (2 diodes)
   * - ``fix``
     - 1 net's new loads behind a buffer, 4 delay cells on the new flops' scan inputs, 10 nets routed again

The ECO's own count (``7_8_cells_added.txt``) is 141 cells: 16 scan flops,
102 logic cells, 12 ``sg13g2_buf_16`` clock buffers, 4 ``sg13g2_buf_2``, one
``sg13g2_buf_4``, 4 delay cells and 2 antenna diodes. The frozen check's
figures:

.. code-block:: text

   cells_added 139   cells_moved 0   cells_removed 0   cells_resized 0   nets_rerouted 907

The frozen check counts 139 cells, two fewer than the ECO, which counts the
antenna diodes. It counts 907 nets rerouted, where the ECO routed 451
itself, because the detailed router also reroutes neighbours of the nets it
routes.

New clock sinks
---------------

Arrival of each new register's clock against the mean of the released
registers on the same clock, with the sign-off command's extraction, each
corner in a session of its own (``make saturation-clock-report``):

.. list-table::
   :header-rows: 1

   * - Registers
     - Clock
     - Slow (ns)
     - Offset, slow
     - Fast (ns)
     - Offset, fast
   * - ``bin_saturated``, lanes 0 to 3
     - ``clk``
     - 3.045 to 3.058
     - +0.122 to +0.136
     - 1.368 to 1.376
     - +0.048 to +0.056
   * - ``saturated_lanes[0:3]``
     - ``clk``
     - 3.165 to 3.166
     - +0.243
     - 1.430 to 1.433
     - +0.110 to +0.113
   * - ``status_hold[51:54]``
     - ``clk``
     - 2.967 to 2.973
     - +0.044 to +0.050
     - 1.365 to 1.366
     - +0.045 to +0.046
   * - ``status_mirror[51:54]``
     - ``ring_clk``
     - 1.213 to 1.220
     - +0.116 to +0.123
     - 0.561 to 0.566
     - +0.048 to +0.053

The means are 2.922 ns (slow) and 1.320 ns (fast) over the 10,369 released
registers on ``clk``, and 1.097 ns and 0.513 ns over the 172 on
``ring_clk``. Every new sink lies within the released registers' spread
(the sign-off command's skew figure is 0.66 ns), and none is on an SRAM tap.

Figures against release 1.0
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off command)
     - Release 1.0 (run ``release5``)
     - ECO (run ``sat2``)
   * - Setup, slow / typical / fast (ns)
     - +0.2065 / +1.8505 / +2.4374
     - +0.2071 / +1.8489 / +2.4362
   * - Hold, slow / typical / fast (ns)
     - +0.0317 / +0.0694 / +0.0309
     - +0.0540 / +0.0718 / +0.0305
   * - Shift mode setup, slow (ns)
     - +2.949
     - +2.945
   * - Clock slew, typical (ps)
     - 102.57
     - 102.58
   * - Static IR drop, worst rail
     - 0.193% (2.31 mV)
     - 0.193% (2.32 mV)
   * - Power, typical (mW)
     - 66.66
     - 66.84
   * - Cell area (mm2)
     - 1.2786
     - 1.2814
   * - Placed cells
     - 62,777
     - 62,918
   * - Wire length (mm)
     - 4,064
     - 4,093

The worst hold slack at the slow corner moved from +0.032 to +0.054 ns on
the same path, from ``u_lane2.u_bank_ctrl.bank_write_data[61]`` to
``A_DIN[29]`` of lane 2's upper SRAM. The register's output now also drives
the lane's saturation compare, so its net carries three loads in place of
two (22.96 against 20.09 fF in the slow corner's hold report), and the data
arrives 0.023 ns later:

.. code-block:: text

   release5  0.3631  2.9621 ^ bank_write_data[61]$_DFF_P_/Q   3.1932 arrival  0.0317 slack
   sat2      0.3782  2.9793 ^ bank_write_data[61]$_DFF_P_/Q   3.2166 arrival  0.0540 slack

The field
costs 0.17 mW at the workload, 0.12 mW of it in the clock network (26.12
against 26.25 mW).

Own checks on the ECO layout
----------------------------

All were run on the layout of run ``sat2``:

- ``make saturation-scan-shift``: every chain shifts with the ECO's lengths
  (1,481, 1,481, 1,481, 1,483, 1,487, 1,484, 1,484 and 176), which add up to
  the 10,557 scan flops that the clock network gives. On the bad copy with a
  skipped stage (``make saturation-scan-shift-bad``) it fails on chain 3 and
  on the total length.
- ``make saturation-floorplan-check``: pins, pin sides, keep-out, macros,
  routing layers and the eight chains pass. The placement's utilization
  target is not judged on a routed database. A later check on a copy with
  a Metal2 wire drawn into the keep-out (``make
  saturation-floorplan-check-bad``, added after these runs) fails and names
  the wire.
- ``make saturation-xcheck`` on the patched synthesis passes, and fails with
  the resets left unknown and with one control flop's reset removed.
- ``make saturation-current-check`` on the sign-off run's IR results: every
  segment and via within the kit's DC limits, 45.4% of the limit at worst
  (Metal1 off any wire, judged at the minimum width), as in release 1.0. It
  fails on the overloaded copy (``make saturation-current-check-bad``, 11
  failures).
- The hand-off views of the layout (``make views`` with the ECO's database,
  into ``build/views_saturation``) and their read-backs pass: GDS and LEF
  agree, the Liberty models match flat timing within 0.0003 ns, and the
  views' timing matches the sign-off slack in every mode and corner. Each
  read-back fails on its bad copy (missing label, wrong SIZE, moved arc,
  halved capacitance).

Area by kind
------------

The split of release 1.0's area growth from placement to sign-off is in
``runs/area_by_kind.rst``: of the 0.211 mm2 that the cells grow, the clock
tree takes 0.154 mm2 and hold repair 0.049 mm2. That is where a later power
and area recovery would start. The ECO adds 0.0028 mm2, split by kind in
the same record (section Release 1.1 ECO).

What was not run
----------------

The withdrawn-shape check was run over the whole build folder, where
it also found the bad-input netlist inside the copies that earlier ``make
signoff`` runs cloned under ``build/``, which a clean checkout does not
have. The ECO of these runs started from run ``release5``'s database in
place of the one that ``make signoff`` builds in the same checkout. Run
``release7`` (``runs/release7.rst``) did that from a clean clone and made
the same layout.
