Run rep1: the repair release
============================

The repair release is release 1.1 with two faults of its function mended:

- The ring's copy of the status stopped refreshing while ``rst_n`` was
  low, so a snapshot read during a held core reset showed the counts from
  before the reset (``0x0002000800080002`` in the case below) where the
  interface specification asks for the reset values within 1 us. The core
  side of the status handshake, the request synchronizer and the
  acknowledge in ``gzc_ring``, was reset by the core reset, so the core
  never answered while the reset was held. The same cause let a core reset
  in the middle of a refresh tear one snapshot, which was found by
  reasoning and which no test shows. Both sides
  of the handshake are now reset by the ring reset alone, which a third
  ``gzc_reset_sync`` (``u_ring_reset_core_sync``) releases in the core
  clock domain.
- At ``CANDIDATES`` = 4, a turnaround that started from results already
  waiting ran at 12 cycles a pixel instead of 8, and pixel 31's last
  descriptor left about 400 cycles after the marker. The generator's record
  write scheduler always took record word 0 first, so word 0 of pixel p+1
  could take the store slot that word 1 of pixel p was waiting for, and
  each pixel then took three slots of the two it has. The scheduler now
  writes, of two words ready for the same macro, the one that became ready
  first (``word_older``).

The changes are ``repair/rtl.patch`` on release 1.1's sources and
``repair/tb.patch`` on its testbench (``make repair-src``).

Tests
-----

Two tests were added to the testbench, each of which fails on release 1.1's
RTL with the repaired bench (``make repair-bench-before``):

- the ``core_reset`` run ends with a phase that runs two frames with one
  reserved event and one dropped hit per lane, holds ``rst_n`` low, and
  from 2 us on reads two snapshots. On release 1.1's RTL:

  .. code-block:: text

     ERROR ... [status in core reset] status frames: expected 0, got 2
     ERROR ... [status in core reset] status dropped_hits: expected 0, got 8
     304900.0 ns: snapshot 0002000800080002, loaded 5250 ns after rst_n fell
     repair-bench-before: core_reset failed on release 1.1's RTL, as it must

  The repaired RTL reads ``snapshot 0004000000000000`` there.
- ``turnaround_owed``, run at ``CANDIDATES`` = 4 on a copy of the sources
  whose ``gzc_pkg`` sets ``CANDIDATES_DEFAULT`` to 4 (``make
  repair-bench-c4``), since the sign-off bench takes no parameter and
  already has twelve runs. It runs 12 frames with two zoom passes on every
  lane, holds ``dscN_ready`` low in random runs during the coarse
  turnaround, and gives pass 1 no hits, so that 48 pass 1 markers transfer
  with descriptors still owed. It checks every descriptor against the
  bench's model, the 20 and 300 cycle bounds counted from the marker or the
  last owed descriptor, and the port's reopening within 340 cycles (2.5 us).
  On release 1.1's RTL:

  .. code-block:: text

     ERROR ... [owed turnaround, frame 1] lane 3 turnaround unfinished 300 cycles after its last owed descriptor, 102 of 128 descriptors sent
     ERROR ... lane 3 port still closed 341 cycles after its marker (bound 340)
     repair-bench-before: turnaround_owed failed on release 1.1's RTL, as it must

  On the repaired RTL: ``48 pass 1 turnarounds, 41 with pixels 30 and 31
  owed at the marker`` and ``turnaround worst first 20, last 260 cycles,
  port reopened within 264``.

``make repair-bench`` (``signoff run signoff/chehalis_gzc_repair.toml
--only lock,design,bench,coverage,mutants``, at ``a3f870b``) passed every
one of its checks: the twelve runs in 23.2 s, 97.7% of lines and 97.9% of
branches, 28 of 30 mutants and 18 of 20 in control logic caught, and the
bench figures of release 1.1 (2,000 hits per 1,000 cycles, 18 and 266
cycles). A planted fault that puts the handshake back on the core reset
(``tests/cases/repair_faults/status_core_reset.patch``) is caught by the
``core_reset`` run. At ``CANDIDATES`` = 3 the owed turnaround passed on
both RTLs.

Netlist
-------

Both changes reach the netlist at ``CANDIDATES`` = 2: the reset
synchronizer adds two flops, and ``word_older`` one flop in each lane's
generator, since synthesis cannot tell that record word 1 is never used
with two candidates. The repaired synthesis has 58,506 cells and 10,563
flops, against release 1.1's 58,351 and 10,557.

Layout
------

Run ``rep1`` synthesized the repaired RTL and laid it out with release
1.0's flow settings and release 1.1's pins (``lowpower/pins.tcl``), at 8
threads (``make repair-finish repair-eco FLOW_CORES=8``). The flow restarted
twice from synthesis while the testbench patch was being written, because
``make repair-src`` rewrote the sources with new dates and the flow's
finishing stage checks its whole chain of inputs by date. ``repair-src``
now synchronizes the copy by content. The second restart was stopped at
placement, and the routed stages of the pass before it, whose inputs had the
same content, were dated again by hand and finished.

The clock tree step put in 2,451 hold buffers and global routing 436 more,
detailed routing ended with no violation, and the timing ECO stage read
+0.034 ns of setup and -0.023 ns of hold on the sign-off extraction. It
buffered one far register clock pin, put in 15 hold buffers and rerouted 32
nets, again with no violation.

Sign-off
--------

``signoff run signoff/chehalis_gzc_repair.toml --record`` on the ECO's
result:

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  slack        39 of 39 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed, 4565 s
   PASS  faults       6 of 6 items passed
   SIGNOFF PASS chehalis_gzc_repair: 31 passed; not applicable: rebuilt, levels, record

.. list-table:: Sign-off figures, release 1.1 (run ``release7``) and run ``rep1``
   :header-rows: 1

   * - Figure
     - Release 1.1
     - ``rep1``
   * - Setup slack, slow / typical / fast (ns)
     - +0.207 / +1.849 / +2.436
     - +0.032 / +1.921 / +2.457
   * - Hold slack, slow / typical / fast (ns)
     - +0.054 / +0.072 / +0.031
     - +0.092 / +0.079 / +0.028
   * - Power at the workload (mW)
     - 66.84
     - 66.31
   * - Clock network / SRAMs / flops / logic (mW)
     - 26.1 / 23.3 / 13.5 / 3.8
     - 25.66 / 23.28 / 13.55 / 3.81
   * - Cell area (mm2)
     - 1.2814
     - 1.2812
   * - IR drop, worst rail
     - 0.193%
     - 0.177%
   * - Clock slew, worst register pin (ps)
     - 102.6
     - 131.1
   * - Mean ``clk`` arrival, slow / typical / fast (ns)
     - 2.781 / 1.799 / 1.256
     - 2.861 / 1.852 / 1.293

The frozen check found no change of ports, pins, pin order or outline
against release 1.1's database. The six planted faults, among them the
status handshake put back on the core reset, were caught. The own checks
passed and failed on their bad inputs: scan shift through 8 chains of
10,563 flops, the four-state reset check, the floorplan check on the placed
and routed layouts, the grid current at 60.7% of the limit at worst (a
Metal1 segment off any wire, judged at the minimum width), and the views
with their read-backs. No release run has been made of this layout.
