cull_unit: every register of the top proved against the RTL
===========================================================

The third sign-off run left the top's ``rtl`` check open, with 1,739 of
6,489 registers and 480 of 2,192 macro inputs not proved. The check could not
pair 297 registers of the RTL with flops of the flat netlist::

    note: 297 registers of the RTL have no partner: u_hiz_buffer.read_tiles[2][2], u_hiz_buffer.read_tiles[2][1], ...
    note: 307 registers of the final netlist have no partner: clknet_0__35007_, _66119_, _66120_, ...

The check pairs an RTL register with the netlist flop of the same instance or
output net name and compares their next states. The 297 registers, sorted by
what synthesis had done to them:

.. list-table::
   :header-rows: 1

   * - Registers without a partner
     - Count
     - In the synthesized netlist
   * - ``u_hiz_buffer`` back_data, merge_data, back_tiles, back_address,
       read_address, merge_tiles
     - 176
     - arrays packed four words to one
   * - ``u_hiz_buffer`` entry_depth, entry_quad, entry_tag, entry_tiles
     - 37
     - arrays packed eight words to one
   * - ``u_event_counters`` count_low, count_high, carry
     - 34
     - arrays packed four words to one
   * - ``u_hiz_buffer`` read_invalid, compare_invalid
     - 6
     - merged, since all four lanes hold the same bit
   * - ``u_survivor_merge`` queue_lanes0[0], queue_lanes1[0]
     - 2
     - removed, constant 1 once written
   * - read_tag, read_tiles, response_cull, slice_idx_valid,
       slice_pos_valid, idx_batch, allocate_count, the input buffers' stored
     - 42
     - kept under their own names

Cause
-----

Most of it comes from ``opt_mem_widen``, which the memory pass of Yosys's
``synth`` runs. The slang front end gives the RTL's unpacked arrays to Yosys
as memories, and in the top that pass widened 16 of them. The flow's log is
quiet, so its generic synthesis steps ran on its canonical RTLIL with the
log on::

    Widening base width of memory u_hiz_buffer.back_data in module cull_unit by factor 4.
    Widening base width of memory u_hiz_buffer.entry_depth in module cull_unit by factor 8.
    Widening base width of memory u_event_counters.count_low in module cull_unit by factor 4.
    Performed a total of 16 transformations.

The flops are then named after the wide word. Banks 0 to 3 of ``back_data``
become ``back_data[0][0]`` to ``back_data[0][255]``, and bank 4 takes the names
that bank 1 has in the RTL. The check paired those names, and bank 4 and the
netlist's copy of bank 1 were left over::

    differs registers u_hiz_buffer.back_data[1][0]
    only in the RTL: u_hiz_buffer.back_data[4][0]
    only in the final netlist: u_hiz_buffer.back_data[0][64]

The registers and macro inputs that these flops feed could not be proved
either. The slice's arrays are not widened (0 transformations in the same run
on its RTLIL), and its check passes.

With the arrays mapped one register per word, 20 RTL registers still had no
partner, and 849 registers and 12 macro inputs were still not proved. These
come from registers that the RTL keeps twice, which synthesis merges or
removes.

- In ``hiz_buffer``, ``read_invalid`` and ``compare_invalid`` hold the same
  value in all four lanes, and ``read_valid[s]`` is written exactly like
  ``request_credit[s]`` (cleared by reset, else ``served[s]``).
- In ``survivor_merge``, ``select_a`` is always ``select_b`` rotated back by
  one slice, because both are reset and stepped together. Synthesis merged each
  bit of one with a bit of the other. The four order queues' registers (508)
  and their register files' read and write enables were reported behind them.
- Bit 0 of ``queue_lanes0`` and ``queue_lanes1`` is 1 whenever it is written,
  and synthesis removed both flops.

Fix
---

- Synthesis: when ``SYNTH_MAP_ARRAYS`` is 1, the flow's synthesis script maps
  every array to one register per word before generic synthesis, so the memory
  passes never see the arrays. The top's flow settings set it. The slice's do
  not, so its synthesis is unchanged.
- RTL (``hiz_buffer``, ``survivor_merge``): the second copies are removed.
  There is one ``read_invalid`` and one ``compare_invalid`` flop for all
  lanes, the compare stage takes its valid from ``request_credit``,
  ``select_a`` is wired from ``select_b`` rotated, and the output queue keeps
  only each entry's second-lane flag. After reset the behaviour is the same,
  and the netlist already had these flops merged.

Either change alone is not enough. With the RTL changed and the stock
synthesis, the check's pairing did worse than before.

Results
-------

The first row is the third sign-off run itself. The others are runs of the
``rtl`` check with ``synth`` and ``odb`` of the sign-off configuration pointed
at that synthesis and its ``1_synth.odb``.

.. list-table::
   :header-rows: 1

   * - Netlist
     - RTL registers without partner
     - Netlist flops without partner
     - Registers not proved
     - Macro inputs not proved
   * - Seventh build, final (third sign-off run)
     - 297
     - 307
     - 1,739 of 6,489
     - 480 of 2,192
   * - Seventh build, synthesized
     - 297
     - 284
     - 1,737 of 6,488
     - 477 of 2,192
   * - Arrays mapped, RTL of 53d041b
     - 20
     - 8
     - 849 of 6,780
     - 12 of 2,192
   * - RTL changed, stock synthesis
     - 1,438
     - 1,449
     - 1,125 of 5,354
     - 522 of 2,192
   * - Arrays mapped, RTL changed
     - 0
     - 0
     - 0 of 6,787
     - 0 of 2,192

The last run::

    PASS  rtl          6 of 6 items passed, 120 s
    registers 6787 of 6787 registers' next states proved equal to the RTL
    macros 2192 of 2192 macro inputs proved equal to the RTL

The new synthesized netlist has 6,783 flops, down from 6,794. Besides the four
``read_valid`` flops, the seven unnamed flops of the old netlist are gone.
It has 38,498 cells, up from 37,916, and 5,059.1 um2 of standard cells, up
from 5,042.3 um2 (the synthesis report). Synthesis infers 103 clock gates of
104 in both. In the same run, design, bench (12 runs), coverage (lines 100%,
branches 99.7%), mutants (30 of 30, and 18 of 20 in control), gatesim (24 of
24) and size pass on the changed RTL and the new netlist. The project's
assertion run also passes all 12 runs on the changed RTL.

Not checked
-----------

- The top was not rebuilt. The seventh build's layout still carries the old
  synthesis's names, so the ``rtl`` check on its final netlist stays as in
  the third run. The rows ``cull_unit:rtl:registers`` and
  ``cull_unit:rtl:macros`` stay in the pending list until a rebuilt top
  passes. Equivalence, scan, timing and layout of the new netlist were not
  run.
- Here the check took the synthesized netlist as the final one. The
  structure check fails on that stand-in, as expected for a netlist without
  scan or supply pins: 16 scan outputs are constant, the slices' supply pins
  are undriven, and no lockup latch matches its entry. This says nothing
  about the design.
- The slice was not synthesized again, and the four-state reset simulation
  was not run on the new netlist.
