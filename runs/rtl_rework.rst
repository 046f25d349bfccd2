RTL rework: register arrays and control fanout
==============================================

This change is made after the RTL freeze for two reasons from the reports.
The ``rtl`` check of the sign-off command could not read the RTL, and setup
at the slow corner misses by up to 1.14 ns in run ``release``, with a large
part of it on single control registers that fan out across a lane or the
die. The function is unchanged, and the testbench passes without any change.

Register arrays
---------------

Five arrays are written through one clock gate per entry: ``buffer_data``,
``record_data`` and ``word_data`` in each descriptor generator, and
``entry_header`` and ``entry_range`` in the result formatter. The
SystemVerilog reader infers a memory for each of them, which no Liberty file
holds (see run ``c4``). Each entry is now a register of its own inside the
generate block that holds its clock gate (``g_buffer[N].data``,
``g_record[N].data``, ``g_word[N].data``, ``g_entry[N].header`` and
``g_entry[N].range``). A packed array is assigned from the entries for the
read side. The clock gates are the same ``gzc_clock_gate`` instances as
before.

A read of the RTL with ``read_slang`` and without ``--no-implicit-memories``
inferred 14 memories before the change and none after it (``memory_collect``
then ``stat``, no ``$mem_v2`` cell).

Control fanout
--------------

Each copy below has the same inputs and enable as the register that it
duplicates. Every copy, and the original, is written in an ``always_ff``
block marked ``(* keep *)``, because yosys merges equal registers otherwise.
A ``keep`` on the variable alone does not prevent the merge, and several
equal bits of one register are also merged, so each copy that must survive
has a block of its own.

.. list-table::
   :header-rows: 1

   * - Unit
     - Register
     - Copies and their loads
   * - ``gzc_bank_ctrl``
     - ``write_pending`` (``bank_write`` in the netlist)
     - ``write_pending`` drives the bank port, and ``issue_blocked`` holds
       readout reads off the write slot.
   * - ``gzc_bank_ctrl``
     - ``s2_forward``, ``s2_valid_bit``
     - The originals drive the update path. ``g_stream[N].forward`` and
       ``g_stream[N].valid_bit`` drive bin N of the word stream to the
       finder.
   * - ``gzc_bank_ctrl``
     - ``s2_addr``
     - ``s2_addr`` stays with the update, the valid bits and the readout
       end, and ``stream_addr`` drives ``word_addr`` to the finder.
   * - ``gzc_bank_ctrl``
     - ``s2_bin``
     - ``s2_bin`` selects the bin to count and is used in the merge test,
       and ``update_bin`` places the new count in the write word.
   * - ``gzc_bank_ctrl``
     - ``capture_data``
     - ``capture_data`` feeds the event decode and the issue, and
       ``merge_data`` feeds a second merge test (``merge_update``) that
       selects the increment of the update.
   * - ``gzc_frame_seq``
     - ``current_copy``
     - ``g_current[N].current_copy`` for lane N, and lane 1's copy for the
       formatter. The enable bit is left out, because no consumer uses it.

Because every lane now takes its own current-frame copy, synthesis no
longer merges the registers that each generator derives from it (``step1``,
``step2``, ``guard_shift0``, ``guard_shift1``, ``margin1``, ``margin2``,
``place_offset0``, ``place_offset1`` and ``zoom_width``). The netlist of
run ``release`` had one set of them for all four lanes.

The finder's ``previous_word`` and ``stage_half`` were not changed.

Synthesis
---------

Run ``hrtl`` is ``make flow-synth FLOW_VARIANT=hrtl``. The counts are from
``reports/synth_stat.txt`` and, per register, from the flop names in
``results/1_2_yosys.v``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``base`` (frozen RTL)
     - ``hrtl``
   * - Cells
     - 54,468
     - 58,575
   * - Flops (``sg13g2_dfrbpq_1``)
     - 9,915
     - 10,549
   * - Clock gates (``sg13g2_slgcp_1``)
     - 209
     - 209
   * - Bank controller copies, four lanes
     - 0
     - 172
   * - Current-frame copy bits
     - 44
     - 176
   * - Generators' derived configuration bits
     - 110
     - 440

The cell counts are not comparable, because the flow settings in this tree
also keep ``sg13g2_buf_1`` out of synthesis, which run ``base`` did not
(7,757 ``sg13g2_buf_1`` in ``base``, 8 in ``hrtl``). The flop counts are not
affected by that. The 634 added flops are the 172 bank controller copies, 132 bits of
current-frame copies and 330 bits of derived configuration. Every copy was
found by name in the netlist: per lane 24 ``merge_data``, four
``g_stream[N].forward``, four ``g_stream[N].valid_bit``, one
``issue_blocked``, eight ``s2_addr`` beside eight ``word_addr`` and two
``update_bin``, and 4 x 44 ``g_current[N].current_copy``.

Sign-off checks
---------------

.. code-block:: text

   signoff run signoff/chehalis_gzc.toml --only lock,design,rtl,bench,coverage,mutants --out build/signoff/h-rtl-final

It passed ``lock``, ``design``, ``bench``, ``coverage`` and ``mutants``,
with the same figures as run ``release``, and left ``rtl`` open:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``lock``, ``design``
     - pass
   * - ``bench``
     - pass, 13 of 13 items, ``hits_per_kcycle`` 2,000, ``turnaround_first_cycles``
       18, ``turnaround_last_cycles`` 266
   * - ``coverage``
     - pass, 3 of 3 items
   * - ``mutants``
     - pass, 2 of 2 items, three survivors
   * - ``rtl``
     - open, no final database (below)

The survivors are listed so that the testbench can reach them:

.. code-block:: text

   note: survivor 19 (all): rtl/gzc_desc_gen.sv:261: bit 2 of 'buffer_count + 3'(stage1_valid) + 3'(stage2_valid)' stuck at 0 in '(buffer_count + 3'(stage1_valid) + 3'(stage2_valid)) < 3'(BUFFER_DEPTH)', in the logic of u_lane0.u_desc_gen.credit_ok (Yosys's $lt, pin A, bit 2 of 3)
   note: survivor 27 (all): rtl/gzc_bank_ctrl.sv:477: u_lane1.u_bank_ctrl.issue_blocked is never reset
   note: survivor 96 (control): rtl/gzc_finder.sv:343: u_lane1.u_finder.list[70] stuck at 1 in 'list[i].valid & !stage_first', in the logic of u_lane1.u_finder.stay_valid

The four-state check on the synthesized netlist (``make xcheck
FLOW_VARIANT=hrtl``) passed:

.. code-block:: text

   xcheck: 2479 cycles checked, 0 with an unknown control output, 256 descriptors sent
   xcheck: PASS

The ``rtl`` check compares the RTL with the final database of the named
run, and this tree has no ``build/flow/base/results/6_final.odb``:

.. code-block:: text

   OPEN  rtl          0 of 1 items passed, 0 s
           error run: files.odb: there is no file build/flow/base/results/6_final.odb

To see whether the check now reads the RTL, it was run on the database of
run ``eco`` with the register array change alone
(``-D variant=eco --only rtl --out build/signoff/h-rtl-eco``). Its reader
now reads the design, and the comparison runs. It fails on the renamed
array registers and on the registers that read them, because that database
was built from the frozen RTL, where the arrays were flattened into
``buffer_data[0]`` to ``buffer_data[95]`` and so on:

.. code-block:: text

   OPEN  rtl          4 of 6 items passed, 410 s
           fail registers: 2096 of 10737 registers' next states differ from the RTL: u_lane0.u_desc_gen.buffer_data[0], u_lane0.u_desc_gen.buffer_data[10], u_lane0.u_desc_gen.buffer_data[11], u_lane0.u_desc_gen.buffer_data[12], u_lane0.u_desc_gen.buffer_data[13] and 2091 more
           fail macros: 64 of 1540 macro inputs differ from the RTL: u_desc_store.u_sram1.u_macro/A_BM[0], u_desc_store.u_sram1.u_macro/A_BM[1], u_desc_store.u_sram1.u_macro/A_BM[2], u_desc_store.u_sram1.u_macro/A_BM[3], u_desc_store.u_sram1.u_macro/A_BM[4] and 59 more
           note: 32 registers of the RTL have no partner: u_desc_store.cap0_half[0], u_desc_store.cap1_half[0], u_lane3.u_finder.done_sum[4], u_lane3.u_finder.done_sum[3], u_lane3.u_finder.done_sum[2] and 27 more

Nearly every differing register in ``points.txt`` is one of the five arrays
or a register that reads them (``dsc_data``, ``ram0_write_data``,
``ram1_write_data``, ``fwd_*``, ``stage1_base``, ``stage1_kind``,
``res_tdata``). The exception is 40 bits of ``u_finder.final_result``, in a
unit that this change does not touch, which read ``done_sum``, whose low
bits have no partner in the netlist. That cause is likely but was not
confirmed. The check is therefore only meaningful on a database built from
this RTL, which has not been made.

Not done
--------

- No placement, routing or timing has been run on this RTL, so the effect on
  setup is not known.
- The ``rtl`` check has not been run on a layout of this RTL.
- The finder's ``previous_word`` and ``stage_half`` still drive their loads
  alone.

Constant registers
------------------

Run ``release2`` (``make signoff`` at ``292e471``) left the ``rtl`` check
open with these items:

.. code-block:: text

   fail registers: 40 of 11041 registers' next states differ from the RTL: u_lane0.u_finder.final_result[100], ... and 35 more
   fail macros: 64 of 1540 macro inputs differ from the RTL: u_desc_store.u_sram1.u_macro/A_BM[0], ... and 59 more
   note: 32 registers of the RTL have no partner: u_desc_store.cap0_half[0], u_desc_store.cap1_half[0], u_lane3.u_finder.done_sum[4], ... and 27 more

With ``CANDIDATES`` = 2, bits 96 to 105 of ``final_result`` are its
``index`` field, not the ambient sum as guessed above. In the netlist, the
register named ``final_result[96]`` is the index of the first list entry,
and its input cone holds no register for the tail group's index. The cause
is a set of registers that load a constant and have no reset. Synthesis
replaces each with its constant, while the check starts the RTL's copy from
any value, so every register that can load it differs. The registers are:

.. list-table::
   :header-rows: 1

   * - Register
     - Constant
   * - ``stage_tail.index``, ``stage_tail.right`` (finder)
     - bin 31, no right neighbour
   * - ``stage_half.valid``, ``stage_half.index[4:3]`` (finder)
     - a word always has a highest bin, and a half counts eight bins
   * - ``half_a.valid``, ``half_a.index[4:3]`` (finder)
     - loaded from ``stage_half``
   * - ``ram0_half``, ``ram1_half`` (generators), ``cap0_half``,
       ``cap1_half`` (store)
     - whole-word mask unless ``CANDIDATES`` = 3

Commit ``fac7b25`` keeps the registers but overrides those fields
combinationally, and the store takes a ``HALF_WRITES`` parameter
(``CANDIDATES`` = 3) that selects the stored mask. The function after the
first load is unchanged. The synthesized netlist has 10,541 flops in place
of 10,549; the eight are the zoom halves' valid bits, which synthesis had
kept.

Run ``rtlx`` is ``make flow-synth FLOW_VARIANT=rtlx`` at that commit, with
``1_synth.odb`` standing in as the final database, since the ``rtl`` check
reads only its netlist:

.. code-block:: text

   signoff run signoff/chehalis_gzc.toml -D variant=rtlx --only rtl,equiv --out build/signoff/rtlx
   PASS  equiv        6 of 6 items passed, 29 s
   FAIL  rtl          7 of 8 items passed, 343 s
           fail pending/*: nothing fails under the pending row chehalis_gzc:rtl:*: remove the row
           note: not a full proof: 165 of 34078 compare points rest on 20000 random cycles (u_desc_store.cap0_addr[0], u_desc_store.cap1_addr[0], u_lane0.u_desc_gen.g_buffer[0].data[1] and 162 more)

The only failure was the stale pending row, which was then removed. The
bench, coverage and mutant checks passed at the same commit
(``--only lock,design,bench,coverage,mutants``) with the same figures and
the same three survivors (19, 27 and 96). The check on the routed layout of
this RTL is part of run ``release3``.
