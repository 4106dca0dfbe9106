r14 Register match without blanket exceptions
=============================================

Up to r12 the [[retimed]] table of signoff/evp.toml named every register
of u_window and u_common_mode, so both units rested on random runs. This
record gives the registers that the match really fails on, found on the
r12 layout (commit 32648f4) with ``signoff run ... --only rtl``.

1 Run without the table
-----------------------

A copy of signoff/evp.toml without any [[retimed]] entry failed::

    FAIL  rtl          5 of 6 items passed, 104 s
            fail registers: 464 of 7640 registers' next states differ from the RTL: u_common_mode.group_carry_q[10], ...
            note: 45 registers of the RTL have no partner: u_window.meta_row_good[4], u_window.meta_tag[3], u_window.meta_valid[3], cm_valid, ...
            note: 45 registers of the final netlist have no partner: u_common_mode.row_good_line[10], ..., u_common_mode.tag_line[13], ...

The points of that run are listed below by register group.

.. list-table::
   :header-rows: 1
   :widths: 44 12 12 12 12

   * - Registers
     - Differ
     - Unmatched
     - RTL only
     - Netlist only
   * - u_window.partial_b_s3, partial_c_s3
     - 256
     - 0
     - 24
     - 24
   * - u_window.ev_energy
     - 0
     - 128
     - 0
     - 0
   * - u_window.meta_valid, meta_tag, meta_row_good, counted_s1
     - 0
     - 4
     - 15
     - 15
   * - u_common_mode.valid_line, tag_line, row_good_line, cm_valid, cm_tag, cm_row_good
     - 30
     - 0
     - 6
     - 6
   * - u_common_mode.group_sum_q, group_carry_q, group_count_q
     - 46
     - 0
     - 0
     - 0

Undecided points (u_regs.event_count, range_count, u_window.peak_s1,
u_common_mode.product_sum_q) rest on the random runs and do not fail.

2 Cause
-------

Every failing register belongs to an array declared from 1 or 2, or reads
one. The carry-save operands hold bits ``[SUM_BITS-1:1]`` and
``[SUM_BITS-1:2]``, and the delay lines run over stages ``[1:CENTER]`` and
``[1:META_DEPTH]``. The match names the RTL's elements from 0 (for example
``u_window.meta_valid[0]``, which the RTL does not declare) while synthesis
keeps the declared numbers, so each register is paired with its neighbour.
It also names the last common-mode stage by the port that it drives
(``cm_valid`` against ``u_common_mode.valid_line[13]``). No two registers of
the RTL hold equal content here, so the specification needs no entry for
that. Declaring the arrays from 0 would let the match pair them, but the
RTL is frozen, so the exceptions are narrowed instead.

3 Result
--------

Three [[retimed]] entries, one for each group and its reason, now name
these registers alone (commit 48837c4)::

    PASS  rtl
            note: not a full proof: 2 of 23873 compare points rest on 20000 random cycles (u_common_mode.group_carry_q[0], u_common_mode.group_carry_q[1])

The layout netlist is still proved equal to the RTL by make equiv.
