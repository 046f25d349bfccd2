Run c4: first synthesis and the candidate count
================================================

Runs ``c4``, ``c3`` and ``c2`` synthesized the top at 136 MHz with
``CANDIDATES`` set to 4, 3 and 2 (``make flow-synth FLOW_VARIANT=cN
CANDIDATES=N``). They decided how register arrays are synthesized and which
candidate count the design uses.

Register arrays
---------------

The first attempt of ``c4`` stopped in yosys's final check:

.. code-block:: text

   Warning: Cell chehalis_gzc.u_lane0.u_desc_gen.buffer_data is an unmapped internal cell of type $mem_v2.
   Warning: Cell chehalis_gzc.u_result_fmt.entry_header is an unmapped internal cell of type $mem_v2.
   ERROR: Found 14 problems in 'check -assert'.

Several register arrays (``buffer_data``, ``record_data`` and ``word_data`` in
each generator, ``entry_header`` and ``entry_range`` in the formatter) are
written through one clock gate per entry. yosys infers a memory for each of
them and then refuses to map it, because its write ports have different
clocks ("write clock 1 is incompatible with other clocks" on a small copy of
the pattern). The frontend now keeps every array as flops
(``SYNTH_SLANG_ARGS = --no-implicit-memories``). The design has no array that
should become a memory, since all ten memories are SRAM macros.

Cell counts
-----------

Counts are from ``reports/synth_stat.txt``, at the RTL of the same hour. The
column without buffers and ties is the one compared with the specification's
estimate, because ABC's buffers are removed at the floorplan.

.. list-table::
   :header-rows: 1

   * - Run
     - ``CANDIDATES``
     - All cells
     - Without buffers and ties
     - Flops
     - Clock gates
     - Area (mm2, with macros)
   * - ``c2``
     - 2
     - 54,495
     - 43,403
     - 9,827
     - 205
     - 1.367
   * - ``c3``
     - 3
     - 102,903
     - 48,934
     - 10,685
     - 225
     - 1.861
   * - ``c4``
     - 4
     - 113,404
     - 53,454
     - 11,519
     - 229
     - 1.983

``CANDIDATES`` = 2 comes nearest the estimate of 32,000 cells, and it is
still 36% above it. The flops alone are 24% above the plan's 7,900: the
finders hold 817 flops each at C = 2 and 1,175 at C = 4 (850 planned), and
the generators 636 to 790 (120 planned). Every flop that has no reset also
gets a ``sg13g2_tiehi`` on its reset pin at the floorplan (9,504 at C = 4),
because the kit has no flop without one.

Clock gates are ``sg13g2_slgcp_1`` only, both those of the RTL and those
inferred. No ``RM_IHPSG13_1P_256x64_c2_bm_bist`` appears in any netlist, and
synthesis now stops if one does.

Not checked: the per-unit cell split, because ABC renames the gates.
