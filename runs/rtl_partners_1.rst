RTL comparison of the top: the registers without a partner
==========================================================

The rtl check of sign-off compares the top's final netlist with the RTL register by
register. It first pairs each RTL register with a netlist register, then proves that
each pair has the same next state, and leaves to 64 random runs what it cannot prove.
On the third pass (run signoff_top_3, database ``6_final.odb`` of run top_route_3) it
failed with::

    fail registers: 3569 of 6447 registers' next states differ from the RTL: u_central_file.hit[0],
         u_central_file.hit[1], gen_feed[0].local_base[0], gen_feed[0].local_base[1], ... and 3564 more
    fail macros: 1 of 3677 macro inputs differ from the RTL: u_image.u_macro/clk
    note: 198 registers of the RTL have no partner: u_central_file.hit[7][2], u_central_file.hit[7][1], ...
    note: 198 registers of the final netlist have no partner: _50939_, _50940_, _50941_, _50942_, _50943_ ...

Its ``points.txt`` lists 3,567 unmatched and 2 differing registers, one undecided word
(``u_spine_context.gen_slot[2].writes_high``) and the 198 registers of each side.

The 198 registers
-----------------

We read the RTL as the check does (Yosys with ``read_slang``, ``proc``, ``flatten``,
``memory_map``) and looked up each of the 198 in the synthesized netlist
(``1_2_yosys.v`` of the third pass, the ``files.synth`` of that run). Every one is a
register that synthesis renamed, recoded, merged with an equal register, or cloned.

.. list-table::
   :header-rows: 1

   * - RTL registers
     - bits
     - in the netlist
     - cause
   * - ``u_central_file.hit[0..15][0..3]``
     - 64
     - ``u_central_file.hit[0..1][0..31]``
     - The 16 x 4 array is read as a memory, and synthesis merged its write ports into
       two 32-bit words.
   * - ``feed_base``, ``feed_stride`` and ``feed_wrap`` (32, 32 and 36 bits)
     - 100
     - ``u_control.feed_base`` and the others
     - Registers of ``u_control`` that drive output ports. The RTL side names them by
       the top's nets.
   * - ``stages[0..3]``
     - 4
     - ``u_control.stages[0..3]``
     - The same.
   * - ``u_control.state[0..1]`` and ``u_control.awake``
     - 3
     - ``u_control.state[0..2]``
     - The three-state machine is recoded one-hot, and ``awake`` is merged into
       ``gen_feed[0].local_rst_n`` (both load ``core_rst_n`` on every edge).
   * - ``gen_feed[0..3].u_feeder.issued_last``
     - 4
     - merged into ``gen_feed[k].u_feeder.tag1``
     - Equal registers, both cleared by reset and ``start`` and otherwise loaded with
       ``issue``.
   * - ``u_loader.tag1``
     - 1
     - merged into ``u_loader.read_phase``
     - Equal registers, both cleared by reset and otherwise loaded with ``issue``.
   * - ``u_spine_context.gen_slot[2].writes_high``
     - 22
     - the same 22 names
     - None in the netlists (see below).

The 198 netlist registers without a partner are the other side of the same table, plus
five clones that synthesis added: ``_50939_`` to ``_50942_`` share their D net with
``gen_feed[3..0].u_feeder.read_half`` and drive the select of each feeder's
``length[read_half]``, and ``_50943_`` drives the select of ``u_output``'s
``length[drain]``. Its D net differs from that of ``u_output.drain``, and ``sat
-prove`` in Yosys on the synthesized netlist (flops cut, kit cells from the TT
Liberty) shows the two equal for every register state.

The bit order of ``hit`` follows from the netlist. Each bit of
``u_central_file.hit[w][b]`` reaches the clock-gate enable of exactly one entry,
``gen_entry[8w + b/4]``, and its D input reads ``write_enable[b mod 4]`` and that
port's ``write_entry`` field, so netlist ``hit[w][b]`` is RTL ``hit[8w + b/4][b mod 4]``
for all 64 bits.

``gen_slot[2].writes_high`` has the same names, clock gate and structure on both sides
as the other 19 slots, which were paired. We found nothing in the netlists that sets
slot 2 apart.

None of the 198 is a fault. The same synthesis passes the check when the image SRAM's
clock is right (below), with every register paired and no note of a missing partner.

The 3,569 registers that differ
-------------------------------

We mapped the 3,569 names to 3,676 register bits of the RTL and traced each bit's next
state back to registers, ports and macro outputs. Every one of them is next to a
register without a partner:

.. list-table::
   :header-rows: 1

   * - differing register bits
     - count
   * - read a register of the RTL that has no partner, in their next state
     - 3,553
   * - are such registers themselves (``hit[0]``, ``hit[1]``, ``feed_*``, ``stages``,
       ``u_control.state``)
     - 114
   * - read the clone ``_50943_`` (``u_output.drain_left``)
     - 9

None of them is in the fan-out of the image SRAM's read data. In the comparison the
tiles and the SRAMs are black boxes, and the SRAM's ``rd_out`` reaches only 128
register bits over any number of cycles: ``u_loader.high_word``, the loader's context
word to the tiles, ``u_regport.read_hold`` and ``reg_rdata``. None of the 128 differs.
So the differences do not come from the SRAM's data reaching the loader, the tiles and
the central file, as the pending row had it. They come from registers that lost their
partners. Of the 2,887 partnered bits that do not differ, 249 also read such a register.

What the SRAM's clock does
--------------------------

The final netlist differs from the synthesized one only at ``u_image.u_macro/clk``
(equiv in run signoff_top_3 proved all 6,660 registers and 99 outputs and failed only
that pin). Two runs of the check on the same synthesis show that this pin alone breaks
the pairing:

- ``signoff run signoff/cgra_top.toml --only rtl -D stage=3_place`` on the third pass's
  placed database, before the clock tree: rtl passes, no register without a partner.
- A copy of the routed ``6_final.odb`` with only ``u_image.u_macro/clk`` moved from
  ``clknet_3_6__leaf_reg_clk`` to ``clknet_leaf_71_clk_regs`` (an OpenROAD
  ``disconnect``/``connect``, nothing rerouted), ``--only rtl,equiv -D stage=6_mended``:
  both pass.

========================================  ===================  ====================  =========================
rtl check                                 6_final (run         3_place, same pass    6_final, SRAM clock moved
                                          signoff_top_3)                             to a ``clk`` leaf
========================================  ===================  ====================  =========================
registers                                 3,569 of 6,447       6,774 of 6,774        6,774 of 6,774 proved
                                          differ               proved
clocks, resets                            6,447 proved         6,762 proved          6,762 proved
macros                                    1 of 3,677 differs   3,677 proved          3,677 proved
registers without a partner               198 each side        none                  none
equiv (final against synthesized)         macro ``clk``        not run               passes, 6,660 registers
                                          differs
========================================  ===================  ====================  =========================

How a clock pin of a black box stops the pairing is the check's own business and is
not shown here. The RTL is unchanged, and so is the configuration: no ``[[retimed]]``
or other setting applies, since nothing was moved across registers.

What this means for the next pass
---------------------------------

With ``flow/top/cts_post.tcl`` keeping each SRAM on its own clock's leaves, the rtl
check should pass on the rebuilt top with its present configuration, and the rows
``cgra_top:rtl:registers``, ``cgra_top:rtl:macros`` and ``cgra_top:equiv:macros`` should
then have nothing under them. This is shown on a hand-mended copy only, which keeps
the old route of the clock pin, so the rebuilt top must still be checked in full.
The workload runs and passes on the mended copy's final netlist in the power check (run
power_workload_1). Not run on the copy: gatesim, crossings and the four-state reset check.
