Run ci: the bank update's bin select
====================================

Run ``ci`` is the flow of run ``base`` on a fresh clone of ``9cd30fd``,
made by ``make test`` with ``FLOW_CORES`` = 6 and ``CANDIDATES`` = 2. It is
the first placement of RTL that passes the testbench after the timing
changes of ``83f33f7``, ``5c57055`` and ``36fb1c6``.

Cause and fix
-------------

Commit ``83f33f7`` selected the hit's bin in the bank update with a variable
part-select (``base_word[s2_bin*16 +: 16]``, and the same form on the left of
the write-back). The Verilator bench passed, but the sign-off command's
mutant check failed its clean run on the RTL as Yosys reads it:

.. code-block:: text

   error run: with no mutant on, run test=workload of chehalis_gzc_tb does
   not pass on the RTL as Yosys reads it: BENCH FAIL (3528 errors), after:
   ERROR 20273.1 ns cycle 2756 [workload] lane 2 descriptor 0 of its
   turnaround: expected 0b505090, got 00000000

Synthesis reads the RTL the same way, so the netlists of runs ``base`` and
``t3`` carry that reading. Commit ``9cd30fd`` writes the select as constant
slices under a loop, which both tools read alike, and the mutant check then
passes. The same change shortened the bank update's placed path.

Results
-------

.. code-block:: text

   final |  80 | 1167 | 537 | 0 | 298 | +0.7% | -0.315 | -22.5 | ...
   worst slack max -0.317
   tns max -28.386
   check utilization of free area: ok 55.5% of 1.890 mm2 (target 52 +- 5)
   check_floorplan: every check passed

.. list-table::
   :header-rows: 1

   * - Figure
     - ``base`` (``36fb1c6``)
     - ``ci`` (``9cd30fd``)
   * - WNS (ns)
     - -1.27
     - -0.32
   * - TNS (ns)
     - -997
     - -28
   * - Worst path
     - bank pass index to update
     - bank pass index to update
   * - Utilization of the free area after repair
     - 55.6%
     - 55.5%

The worst setup path is still the bank controller's pass index into the
update register (-0.32 ns), and the SRAM data inputs miss hold by about
0.43 ns before the clock tree, as the plan expects. The run used 6 threads,
so it does not repeat run ``base``'s 8-thread placement exactly. Clock
tree, routing and hold repair were not run.

Run head
--------

Run ``head`` placed ``f3dfa66``, which adds the three changes measured in
run ``t3`` (bank decode and valid-bit lookup, finder result ready,
formatter lane grant) to ``9cd30fd``. At 6 and at 8 threads it gave the same
result, WNS -1.214 ns and TNS -182.8 ns, with the worst path from the bank
controller's forwarding flag into the finder's pair sums:

.. code-block:: text

   Startpoint: u_lane0.u_bank_ctrl.s2_forward$_DFFE_PP_
   Endpoint: u_lane0.u_finder.pair_high[15]$_DFFE_PP_
                                    -1.21   slack (VIOLATED)

Because run ``t3`` judged those changes on a netlist with the misread bin
select, and the corrected RTL without them placed at -0.32 ns, the changes
were backed out in ``5db6376``.

Run time of make test
---------------------

The specification aims CI at 20 minutes. Run one after the other, the steps
of ``make test`` and the release 1.1 bench (``saturation-bench``) took 1,968
s on eight cores. ``make test`` now runs them in two groups side by side,
each pinned with ``taskset`` to cores of its own, eight cores in all:

.. list-table::
   :header-rows: 1

   * - Group
     - Cores
     - Steps
   * - Benches
     - 2 to 7
     - ``bench``, then ``saturation-bench`` (its two sign-off runs)
   * - Flow
     - 0 and 1, ``FLOW_CORES`` = 2
     - ``flow-place`` in a make of its own, with ``model-test``,
       ``vectors-check``, ``macro-check-bad``, ``formal`` and
       ``formal-bad`` one at a time beside it. Then ``scan-shift-place``,
       ``scan-shift-bad``, ``early``, ``flow`` and ``xcheck``, two at a
       time, then ``xcheck-bad``.
   * - Last
     - any
     - ``macro-check``

The layout follows from four facts:

* The sign-off command starts one job per core it may use, and
  ``saturation-bench`` asks for six. A bench run that shares its core runs
  slower, and the mutant check counts a run that hangs as caught, so the
  benches keep six cores to themselves.
* The flow's makefile is not safe under ``-j``. The first try ran
  ``flow-place`` inside a ``make -j 4`` and stopped with
  ``No rule to make target 'build/flow/base/results/2_1_floorplan.sdc'``.
  Synthesis and placement therefore run in one make with ``-j 1``, and the
  later makes skip ``flow-synth`` and ``flow-place`` (``-o``), so the flow
  runs once and nothing else writes ``build/flow/base`` meanwhile.
* ``xcheck`` and ``xcheck-bad`` both write ``build/xcheck``, so they run one
  after the other.
* ``macro-check`` reads all of ``build``, so it waits for every other step.

No step of the old target ran twice. Its second ``flow-synth`` (for
``xcheck``) found synthesis up to date and took 1 s. Under ``-j`` it would
have synthesized a second time beside the placement, which the new layout
avoids.

Timings
~~~~~~~

Both runs were made on fresh clones with an empty ``HOME``, while other work
kept the machine's load average near 15. The serial run is ``taskset
--cpu-list 0-7 make test saturation-bench`` with the old ``test`` target at
``8b7a933`` (mean load 14.7). The side-by-side run is ``bash .ci/run`` at
``6c04d09`` with the new target (mean load 15.5). The two commits run the
same checks. Times are in seconds, and the side-by-side column gives start
and end from the start of ``make test``.

.. list-table::
   :header-rows: 1

   * - Step
     - Serial
     - Side by side
   * - ``model-test``, ``vectors-check``, ``macro-check-bad``
     - 3
     - 0 to 3
   * - ``formal``
     - 28
     - 3 to 38
   * - ``formal-bad``
     - 66
     - 38 to 133
   * - ``bench``
     - 246
     - 0 to 272
   * - ``saturation-bench``
     - 626
     - 272 to 949
   * - ``flow-place``, synthesis to placement
     - 609
     - 0 to 614
   * - ``flow-place``, placement checks
     - 38
     - 614 to 657
   * - ``scan-shift-place``
     - 135
     - 657 to 840
   * - ``scan-shift-bad``
     - 148
     - 657 to 840
   * - ``flow-check``, ``flow-check-bad``
     - 7
     - 840 to 850
   * - ``early``
     - 35
     - 840 to 945
   * - ``xcheck``
     - 8
     - 850 to 866
   * - ``xcheck-bad``
     - 17
     - 945 to 965
   * - ``macro-check``
     - 1
     - 965 to 966
   * - Total
     - 1,968
     - 966

The two groups end within 20 s of each other. Synthesis to placement took
614 s on two threads against 609 s on eight. Global placement was even
faster on two (233 s, 278 s of CPU time) than on eight (262 s, 696 s of CPU
time), because the extra threads mostly wait. The checks on the placed
design take longer side by side, since they share two cores. An earlier
layout with four cores for each group finished ``make test`` without
``saturation-bench`` in 902 s at ``c14a189``, but the two sign-off runs of
``saturation-bench`` would then have shared four cores between six jobs.

The final run, ``env -i HOME=$(mktemp -d) PATH=$PATH PDK_ROOT=$PDK_ROOT
FLOW_HOME=$FLOW_HOME PYTHON_EXE=$PYTHON_EXE bash .ci/run`` on a fresh clone
of ``933cfb0`` with the new target and ``.ci/run``, passed in 921 s while
the machine's load average was near 20:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 288 s
   PASS  mutants      2 of 2 items passed, 345 s
   scan_shift: PASS, 8 chains and 10541 scan flops of .../build/flow/base/results/3_place.odb
   check_floorplan: every check passed
   PASS  mutants      2 of 2 items passed, 280 s
   check_macros: PASS
   make test: every check passed
   ci: make test passed in 921 s

The same command on a fresh clone of ``4104a00``, which adds two phases
to release 1.1's bench and five proofs with their weakened runs, passed in
880 s with other runs on the machine:

.. code-block:: text

   formal: desc_gen_fetch prove_saturation proved in 1 s
   formal-bad: desc_gen_fetch bad failed in 1 s, as it must
   PASS  mutants      2 of 2 items passed, 358 s
   make test: every check passed
   ci: make test passed in 880 s

On a fresh clone of ``ac8c95d``, which adds release 1.2's group on cores
8 to 14 (its bench, coverage and mutants at five jobs, the half-word
testbench, its flow through placement on two threads and the checks on the
placed design), the same command passed in 998 s, with release 1.2's
development flow running on eight threads beside it:

.. code-block:: text

   lowpower-gate-check-bad: the check failed on the nested gate, as it must
   make test: every check passed
   ci: make test passed in 998 s

What this leaves open
~~~~~~~~~~~~~~~~~~~~~

The placement now runs on two threads where CI ran eight before, so the
database that ``early`` and the scan shift judge differs from an eight-thread
placement. Every check passed on it. The times depend on the machine's other
load, which no run controlled. The layout assumes that cores 0 to 14 exist,
and ``taskset`` fails the run on a machine with fewer.
