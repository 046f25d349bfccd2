Run release8: releases 1.0, 1.1 and 1.2 from a clean checkout
==============================================================

Run ``release8`` is ``make signoff FLOW_CORES=8`` on a clean clone of
``64c0e97``, started at 01:50 with an empty build folder. It is the first
clean run of the three layouts side by side: release 1.0 and its ECO stage
with release 1.1's ECO after them in one job, release 1.2's own flow and
ECO stage in another, then the three sign-offs with their own checks. A
first try at ``8dbee5a`` stopped at the floorplan within three minutes:
the stock flow's makefile, run under the parallel make, asked for a
stage's side SDC before the stage had written it (``No rule to make target
'build/flow/base/results/2_1_floorplan.sdc'``). Commit ``64c0e97`` runs
each flow serially inside its job.

.. list-table::
   :header-rows: 1

   * - Step
     - Done (UTC)
   * - Release 1.0 to GDS (``flow-finish``)
     - 02:55
   * - Release 1.2 to GDS (``lowpower-finish``) and its ECO stage
       (7 hold buffers, 14 nets rerouted)
     - 03:06 and 03:26
   * - Release 1.0's ECO stage (``flow-eco``)
     - 03:27
   * - Release 1.1's ECO (``saturation-eco``)
     - 04:09
   * - ``signoff run -D variant=eco`` (release 1.0)
     - 05:28 (DRC 4,410 s, with the kit's extra rules)
   * - ``signoff run signoff/chehalis_gzc_lowpower.toml`` (release 1.2)
     - 05:36

Release 1.1's sign-off started at 04:14 and was killed at 04:22 by the
kernel's out-of-memory killer, while three sign-offs and two trunk ECO
experiments of 4 to 5 GB each (``runs/lowpower.rst``) ran beside it on the
47 GB machine. Its own checks then ran on the missing results and failed
(``check_current``: the sign-off's ``ir`` folder was missing). Its
sign-off and own checks were run again in the same clone with ``make -j1
-k saturation-signoff-checks`` from 05:38, with nothing else changed (see
below).

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS chehalis_gzc-eco: 30 passed; not applicable: lock, frozen, rebuilt, levels
   SIGNOFF FAIL chehalis_gzc_lowpower (not signed off): 29 passed; failed: frozen, record; not applicable: lock, rebuilt, levels
   SIGNOFF PASS chehalis_gzc_saturation: 31 passed; not applicable: lock, rebuilt, levels   (run again, 05:38 to 06:47)

Release 1.0 passed with its ``record`` check (19 of 19 items) and DRC with
the kit's extra rules. Release 1.1, run again in the clone, passed with
``record`` (19 of 19), ``frozen`` (5 of 5), its five planted faults and DRC
with the extra rules (3,893 s); its power (66.835 mW), setup (+0.207 ns),
hold (+0.0305 ns), cell area (1.2814 mm2), wire length (4.093 m) and
synthesized cells (58,341) are run ``release7``'s. Since one of the three
sign-offs had to be run again by hand, this run is not the single clean
``make signoff`` that a release of all three asks for.

Release 1.2 failed two checks. ``frozen`` kept the ports and the outline,
but 324 of the 333 signal pins were in other places than release 1.1's,
and 314 in another order (``runs/lowpower.rst``, section Pins). ``record``
found no row for ``chehalis_gzc_lowpower`` in ``runs/signoff.csv``: none
can be written until a layout with release 1.1's pins is signed off. Every
other check passed, DRC and LVS among them, and the three planted faults
were caught by the workload run. Its figures, on a layout that is not the
one to release:

.. list-table:: Release 1.2 sign-off figures, run ``release8`` (release 1.1 from run ``release7``)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2, ``release8``
   * - Power at the workload, typical (mW)
     - 66.84
     - 42.31
   * - Clock network (mW)
     - 26.1
     - 11.62
   * - SRAMs (mW)
     - 23.3
     - 13.39
   * - Flops (mW)
     - 13.5
     - 13.39
   * - Logic (mW)
     - 3.8
     - 3.90
   * - Cell area (mm2)
     - 1.2814
     - 1.1698
   * - Setup slack, slow / typical / fast (ns)
     - +0.207 / +1.849 / +2.436
     - +0.154 / +1.893 / +2.448
   * - Hold slack, slow / typical / fast (ns)
     - +0.054 / +0.072 / +0.031
     - +0.098 / +0.064 / +0.030
   * - Static IR drop, worst rail
     - 0.193%
     - 0.086% (1.03 mV)
   * - Wire length (m)
     - 4.093
     - 4.018
   * - Mean ``clk`` arrival, slow / typical / fast (ns)
     - 2.781 / 1.799 / 1.256 (published)
     - 2.865 / 1.778 / 1.181

The three goals of release 1.2 passed on this layout: 42.31 mW (at most
55), 11.62 mW in the clock network (at most 16) and 1.1698 mm2 of cell area
(at most 1.2). The mean arrival is the sign-off's own figure; the
project's extraction of the same layout before the ECO stage gave 2.863,
1.777 and 1.180 ns.

Area by kind of release 1.2's layout (``scripts/cell_kinds.py`` on the
placed and the ECO database of the clone):

.. code-block:: text

   clock buffers and inverters       +2414     +0.0459     50.4%
   design repair buffers                +6     +0.0032      3.5%
   timing repair buffers              +165     +0.0032      3.5%
   hold buffers                      +2162     +0.0353     38.8%
   antenna diodes                     +584     +0.0032      3.5%
   cell area                                   +0.0911

The clock network is 2,414 cells and 0.0459 mm2 against the plan's 2,200
cells and 0.07 mm2 (area met, count not), where release 1.1 had 3,924
clock buffers. The hold buffers are 2,162 cells and 0.0353 mm2, against
release 1.1's 3,001.

Own checks
----------

Release 1.0's own checks and views all passed, and every bad input failed,
as in run ``release7``. On release 1.2's layout every own check passed and
every bad input failed but one: the grid current (19.8% of the Metal1
limit at worst), scan shift through the 8 chains and 10,602 flops, the
four-state reset check, the floorplan check on the routed database, the
nested clock gate check (16 nested gates, all in the descriptor
generators, none behind a configuration copy's gate), the withdrawn-shape
check and the views with their read-backs. The mean arrival check failed,
as expected of the trunk of cells (open item P3):

.. code-block:: text

   check_clock_mean: clk slow: 2.865 ns against 2.781 ns, +84 ps (over, 50 ps allowed)
   check_clock_mean: clk typ: 1.778 ns against 1.799 ns, -21 ps (ok, 50 ps allowed)
   check_clock_mean: clk fast: 1.181 ns against 1.256 ns, -75 ps (over, 50 ps allowed)
   check_clock_mean: FAIL

Release 1.1's own checks first ran on the killed sign-off's missing
results and failed. Run again with its sign-off in the clone (``make -j1 -k
saturation-signoff-checks``, 76 min, no target failed), every one passed and
every bad input failed: the new sinks' clock report (means 2.922 ns on
``clk`` and 1.097 ns on ``ring_clk`` at the slow corner, as in
``runs/saturation.rst``), grid current, scan shift (8 chains, 10,557
flops), the four-state check, the floorplan check on the routed layout
with its wire in the keep-out, the withdrawn-shape check and the views
with their read-backs.
