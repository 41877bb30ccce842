First mutant runs
=================

``signoff run signoff/onaway_ldpc.toml --only coverage,mutants`` on a clean
clone of commit cdd59d1, six threads.

Coverage passed (lines and branches over 90%). The mutant check stopped
before drawing any mutant, because the unmutated design failed:

::

  ERROR mutants  0 of 1 items passed, 278 s
    error run: with no mutant on, run test=workload of onaway_ldpc_tb does not
    pass on the RTL as Yosys reads it: BENCH FAIL 12 errors in run workload,
    after: [41283.621 ns] ERROR harq_out beat 120 of block 0

Diagnosis
---------

The check reads the RTL with Yosys, writes it back as Verilog and simulates
that with Verilator. We wrote the design out the same way without
flattening and swapped one unit at a time back to its own RTL. Only
``block_control`` as RTL made the workload run pass again. Its line

::

  if (rst || state == RANKS) stage_slots[5*rank_col +: 5] <= ...;

is a write through a variable part-select. Yosys writes it as a masked
shift by a negative offset, ``d[$signed(-5*rank_col) +: 130]``. A
five-line test showed that Verilator returns 0 for every index above zero
there, while Icarus returns the right values. Beat 120 is the first beat
of column 7, the first column whose staging slot sits above bit 31 of
``stage_slots``.

Fix
---

Commit 417bc7a writes each slot through its own decoded enable. The bench
passed before and after. With it, the run at 417bc7a drew its mutants:

=================  ==========  ==========
Draw               Caught      Bar
=================  ==========  ==========
all modules        24 of 30    26
control logic      16 of 20    14
=================  ==========  ==========

The bench then gained checks for the survivors (commits 69c85c0, 71df00d,
29f16ef) and the ``lanes`` case (c3158d5). At 06e843b with the ``lanes``
run, 26 of 30 and 19 of 20 were caught. The survivors left, and why we
think no test at the ports can catch them (reasoned from the RTL, not
proved):

* ``lane_packer.sv:44``: a wrong fill count is written only on a block's
  final beat, and the next block's intake start clears it before any read.
* ``check_store.sv``, ``!rq_two`` stuck at 1: every queue entry stores
  ``rq_two = (rq_slot > 6)`` from the same value, so the term is always 1
  when ``rq_slot == 6``.
* ``check_store.sv``, ``ext_prev_open``: the next extension word never has
  the same column and the following word number after a column's last word.
* ``desc_intake.sv:181``: ``nb_last`` is wrong only in two cycles of the
  descriptor decode and while idle; no reader acts then.
* ``check_store.sv:89``, ``rps``: staging columns get spaced further apart
  at Z up to 128. Data is unchanged; HARQ out slows (313 to 496 cycles at
  BG1 Z = 64), which no target bounds.

After the front-end timing rework
---------------------------------

The clean CI run at 9f21715 caught 24 of 30 and 19 of 20. The rework of the
input ports and the column maps moved the draw and left two new survivors,
the synchronous reset of the HARQ-in port's beat slots (``axis_in_reg.sv:79``,
reset stuck at 0) and bit 48 of the column bank map (``column_map.sv:15``,
stuck at 0). Both wait for better bench checks and stand in
``signoff/pending``.
