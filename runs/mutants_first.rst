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

After the reset rule
--------------------

Commit 31a8663 took the synchronous reset off the storage that is written
before it is read. On that RTL the mutant check drew the five survivors
explained above, now at ``check_store.sv:90`` (``rps``),
``lane_packer.sv:43``, ``check_store.sv:648`` (``!ext_wr_last``),
``check_store.sv:935`` and ``desc_intake.sv:181``, and two new ones in
control logic:

* 90, ``check_store.sv:648``: the enable ``rst || eq_push`` of
  ``ext_prev_open`` stuck at 0
* 94, ``check_lane.sv:78``: the enable of lane 2's ``a_ext`` stuck on, so
  that the register also loads while the decoder is stalled

We built each by hand in a copy of the RTL outside the tree and ran the
twelve bench runs on it from a start of all ones, as the check does. Both
passed every run. We found no test at the ports that catches either in the
check as it is run, and added none. The reasons below are read from the RTL
and backed by the runs named. They are not proved.

Mutant 90
~~~~~~~~~

With its enable stuck, ``ext_prev_open`` keeps its start value. The
check's run commands for these mutants carry ``+verilator+rand+reset+1``,
which starts every register at one. A flag held at 1 differs from the real one
only after a reset and after a column's last word. The next extension word
then has word number 0, which follows on only from a stored word number of
31. A stored word number is at most 23, and before the first word the
stored column is 63, which no extension column reaches.

From a start of zeros the flag stays at 0, no extension word follows on,
and each packer row keeps only the slices of the last word written to it.
From that start our mutant failed all twelve runs, the workload run with:

::

  [43878.831 ns] ERROR harq_out of block 0 took 2771 cycles for 1584 beats with the sink ready
  [127942.911 ns] ERROR dec beat 0 of block 0: got 317b1a2bfa76ef0a tuser 0 tlast 0,
                  expected 357b1a2bfa76ef0b tuser 0 tlast 0

So 90 is not equivalent. The bench cannot set the start state of registers
inside the design, and the check as run does not see it.

Mutant 94
~~~~~~~~~

``a_ext`` is read only to zero the old C2V one stage later, and only a
core edge after the first iteration uses that value. In a stall the mutant
register takes the flag of the edge in the read stage. The outputs can
therefore change only when a stall starts with lane 2 active (P of 4 or
more), a core edge in the capture stage and an extension edge in the read
stage. The extension edge is the last of its layer, so the capture stage
then holds a row group's last core edge.

* The read-ahead stall starts with a row group's first edge in the capture
  stage. Every layer has degree 3 or more, so the read stage then holds a
  core edge.
* No HARQ-out beat enters the output FIFOs while decoding, so ``out_full``
  can only hold the decoder from its first cycle and then falls for good.
* A queue-full stall follows a cycle in which the issue register reads the
  bank of a full queue. With the extension edge in the read stage, the
  cycle before that issued the extension edge, which reads no bank, so
  every queue drained a word in it. The queue must have held three words
  and taken a write-back in both cycles.

A probe of the real RTL, outside the tree, counted the stall starts in the
twelve runs and in 70 further blocks made with the model (each lifting size
with P of 4 or more on both graphs, E = N, so that every layer is active).
Queue-full stalls started only in layers of degree 10, and no stall
started with an extension edge in the read stage. A Python model of the
write queues without the read-ahead stall, also outside the tree, gave
queue-full stalls only at degree 10 and none in that position, for every
bank pattern that the table rules allow in an extension layer of degree 3
to 10. We therefore do not expect another valid table to reach it either.
The hand-built mutant also passed the 70 blocks, run from a start of zeros.

The probe build now counts these stalls as ``ext_behind_core_stalls``.
``make check-probes`` at commit 301074b passed with the count at 0 in all
twelve runs and 323 queue-full stalls.

To see the other side, we planted in a copy of the scheduler, outside the
tree, a one-cycle stall whenever an extension edge enters the read stage
behind a core edge. We built it with the probes bound in and ran the
twelve runs from a start of ones. The first row is ``make check-probes``
above:

===================  ==========================  ===========================
RTL                  Runs passed, of twelve      ``ext_behind_core_stalls``
===================  ==========================  ===========================
real                 12                          0
real with the plant  12                          530 to 11,088 a run
mutant 94            12                          not built with the probes
mutant with plant    9                           as with the plant alone
===================  ==========================  ===========================

With the plant, mutant 94 failed the ``harq``, ``backpressure`` and
``lanes`` runs, the first two on block 3 of the ``harq`` case:

::

  [74818.821 ns] ERROR dec beat 0 of block 3: got effd26685c25aad9 tuser 0 tlast 0,
                 expected effd26685c25a2d1 tuser 0 tlast 0

So the mutant shows once such stalls exist, and the probe counts them. The
design makes none in our runs, and the bench cannot raise a stall at that
point from the ports.

Sign-off rerun
~~~~~~~~~~~~~~

``signoff run signoff/onaway_ldpc.toml --only bench,mutants`` with four
jobs, at commit 26ef70d. Commit 301074b after it changes only the probe
build. The bench passed 16 of 16 items in 461 s and the mutant check
passed in 1,561 s with the same seven survivors:

=================  ==========  ==========  =================
Draw               Caught      Bar         Proved equivalent
=================  ==========  ==========  =================
all modules        26 of 30    26          3
control logic      17 of 20    14          0
=================  ==========  ==========  =================

Coverage was not rerun.

Survivors 90 and 94 at c8a5b62
------------------------------

We looked again for port stimulus that catches either survivor. The RTL is
that of 981a33e, unchanged at c8a5b62. Each mutant was built by hand in a
copy of the RTL outside the tree, with the probe build's Verilator options,
and the twelve bench runs were run on it one after another, from all ones
(``+verilator+rand+reset+1``) as the check starts them. The builds of the
real RTL and of mutant 94 had the probes bound in.

==================  ===========  ========================
RTL                 Start state  Runs passed, of twelve
==================  ===========  ========================
real                all ones     12
mutant 90           all ones     12
mutant 90           zeros        0
mutant 94           all ones     12
==================  ===========  ========================

From zeros, mutant 90 failed all twelve runs as before, the workload run
with the same first errors as above. In the runs of mutant 94 the probes
counted 0 ``ext_behind_core_stalls`` and 323 queue-full stalls in all.
Neither mutant can be told from the design at the ports from the check's
start state, so both stand as misses and no bench case was added for them.

Mutant 90
~~~~~~~~~

A core reset does not help. ``ext_prev_x`` and ``ext_prev_w`` keep their
values through it, but the transposer starts every extension column at
word 0, the first column after a reset included, and ends it on word
``q - 1`` with ``last`` set. The real flag is therefore low only in front
of a word 0, and word 0 follows on only from a stored word number of 31.
With ``q`` at most 24 a stored word number is at most 23, so 31 can only be
the start value, and from all ones the stored column is then 63. Extension
columns run from 0 to 41. In every state that the ports can reach from all
ones, the stuck flag and the real one give the same follow-on bit.

To check this in the runs, the probe build now counts the extension words
that are taken while the flag is low (``ext_words_after_close``) and those
of them that would follow on with the flag high (``ext_follow_after_close``).
The ``reset_core`` and ``directed`` runs reset the core in the combine
pass, in which the extension words are written. ``make check-probes`` at
a9ee74b passed 12 of 12 runs:

::

  totals: queue_full_stalls 323, ..., ext_behind_core_stalls 0, ext_words_after_close 4046, ext_follow_after_close 0
  PASS probes: 12 runs

The words taken with the flag low number 80 to 860 a run, and none of them
would follow on. ``make check-probes-bad`` at a9ee74b still failed each of
its four planted faults with the probe's own message.

Mutant 94
~~~~~~~~~

During decoding only ``out_full`` reaches the decoder from the ports. The
HARQ-out FIFO takes no beat after the combine pass and the decision FIFO is
empty until the readout, so ``out_full`` can only hold the first issue of a
block. Sink back-pressure, source gaps, APB traffic and core resets
therefore cannot place a stall inside a layer. The stalls inside a layer
follow from the block's parameters and the table alone.

Such a stall must be a queue-full stall raised by the first edge of the next
row group, because a read-ahead stall starts with a first edge in the
capture stage. The extension edge reads no bank, so every queue that holds a
word drains in the cycle it is issued. The queue therefore has to hold three
words and take a write-back in that cycle and the next. Those write-backs
come from two consecutive core edges of one row group in the bank of edge 0,
``d + 10`` cycles after their reads.

``tb/probes/queue_reach.py`` (c71ac5c) searches this exhaustively. For each
extension layer degree in the table image (3 to 10) it takes every bank set
that holds edge 0 and at most ``floor(d/2)`` edges, the bank rule of the
specification's "Posterior banks" section. Core layers have no extension
edge. The search allows any bubbles before a row group's first edge, any
stall cycles and any number of row groups, which covers more patterns than
the scheduler makes. No bank set reaches the stall. With one edge more a
bank than the rule allows, 58 sets reach it, from degree 3 up. ``make check-
queue-reach`` runs the search and ``make check-queue-reach-bad`` runs the
loosened rule, which must fail.

::

  degree 10:  163 bank sets with edge 0, at most 5 edges a bank, 0 reach the stall
  PASS queue-reach: no bank set raises a queue-full stall with the extension edge in the read stage

  degree 10:  219 bank sets with edge 0, at most 6 edges a bank, 30 reach the stall
  FAIL queue-reach: 58 bank sets raise a queue-full stall with the extension edge in the read stage

We held the search's timing against the RTL with a probe outside the tree,
in the twelve runs from all ones. All 299,327 write-backs came exactly
``d + 10`` advancing cycles after their reads. All 323 queue-full stalls
started with edges 2 and 3 of a row group of BG2 layer 3 (degree 10, no
extension edge) in the capture and read stages. The search's queue rules,
given that layer's banks and the regular issue order, raise the stall at
the same edge, in bank 1 of the default table and bank 2 of
``table_banks``, as the probe counted. With 9 or 11 cycles in place of 10
the search finds no such stall either.

The search is a model of the write queues read from the RTL, not a proof
on the RTL itself.

Not run
~~~~~~~

Nothing that the sign-off bench reads changed, so we did not rerun
``signoff --only bench,mutants``. The last run of it (four jobs, 2,022 s)
would take about an hour at two jobs. Coverage was not rerun either.
