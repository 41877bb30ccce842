Design review
=============

The plan was reviewed before design work in one round of three independent
passes. Each pass had only the requirements and the plan, and each hunted
one kind of failure: ordinary operation, limits and mode changes, and the
budgets. The passes worked concrete cases through the plan and reported only
faults they could show. The plan was fixed as the table says.

A second round read the plan again, once the RTL was running, and raised six
cases. Each got a directed test against the design as it then stood. Two
held for the plan and stand in the table as R9 and R10. The other four were
already answered by the design:

* A full posterior write queue takes the macro from the due read, so its
  stall lasts one cycle and the queue always drains.
* V2C is ``sat8`` of the difference in the arithmetic, the lanes and the
  model. Only the edge pipeline's table left it out, and now states it.
* The single-record read-ahead fetches a record at most one row group before
  use, long after the record's last write.
* A full first lap ends just before the first received column, so it never
  rewrites a column-aligned staged beat.

The probe build at commit 4ad7515 (below) gave these figures over the
twelve bench runs. Write queues raised 323 queue-full stalls (in
``bg2_sizes``, ``harq``, ``stop``, ``backpressure`` and ``directed``), each
of one cycle, and no decoder stall other than the output FIFOs' lasted more
than 6 cycles. 1,859 V2C values were saturated at +127 against a negative
old message and 1,747 at -127 against a positive one, each equal to
``sat8`` of its difference. Of 73,598 record reads, none was of a word
whose write-back was still queued, including BG2 with the core layers alone
at Z = 2, 3, 4, 5, 6 and 8 under output holds. In the bench run
``directed``, BG1 at Z = 15 with E = 990 from RV 1 and from RV 3, the second
combined with the first, matches the model's HARQ-out buffers and
decisions.

These figures were recomputed and found to close: 624 of 768 posterior
words, 415,488 of 479,232 check-store bits, about 43 kbit of table, 1,940 to
1,947 cycles for BG1's core layers at Z = 384 without stalls, the SRAM read
paths (240 ps derated plus 55 ps setup), the port paths (about 490 ps in,
533 ps HARQ out, 443 ps decisions), the pin counts on each edge, and the
strided word and rotation formulas.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Reads A, B, C with the stall decided while C is on ``rd_out``. A
       capture register that never freezes overwrites B with C and then
       loads X, because ``ce_in`` was low; the lanes see A, C, X. Freezing
       the capture register alone loses C.
     - high
     - The capture register freezes with the pipeline, and a one-word skid
       register on each macro read path catches the word that returns in
       the first stall cycle and gives it back in order.
     - Bench run ``stall`` (random output backpressure, small blocks back to
       back) and ``workload`` checked against the model; an assertion in
       ``check_lane`` that no X enters a lane.
   * - R2
     - Bank A's write queue is full and a fifth write arrives. If the stall
       freezes every SRAM enable, the queue never drains and the stall
       repeats for ever. A read-ahead miss in the check store deadlocks the
       same way.
     - high
     - The stall freezes only the enables that frozen stages drive (reads,
       queue pushes). Queue drains and the check store's read-ahead and
       write-behind keep running. The specification states this reading of
       "every SRAM enable".
     - Bench runs ``stall`` and ``workload`` with a watchdog; the
       ``STALL_CYCLES`` count printed by the workload run.
   * - R3
     - BG1 at Z = 384, extension columns: a 128-bit staged read is four
       whole 39-bit words and an 80-bit extension write is three, so the
       combine pass needs 7 accesses a beat on 6 macros and HARQ out takes
       about 1,750 cycles against 1,584.
     - high
     - Extension staging and the extension region are packed in 16-bit
       slices across the 234-bit row of the six macros, 13 of the 14 slices
       of one row access a beat.
     - ``FIGURE harq_cycles`` of the ``workload`` run, held to 1,584 by a
       sign-off goal.
   * - R4
     - "At most half a layer's posterior columns in one bank" has no
       solution for BG2: rows 4, 19 and 15 (columns 0, 1, 10 and 11) force
       a contradiction, and an exhaustive search finds no assignment.
     - high
     - At most ``floor(d/2)`` of a layer's edges in one bank, ``d`` counting
       the extension edge, and BG1's neighbouring columns 2 to 25 in
       different banks for the in-place combine.
     - ``model/table_gen.py`` asserts both rules for both graphs; BG2 runs
       in the bench (``bg2_sizes``, ``harq``); ``FIGURE core_cycles``.
   * - R5
     - With the sink always ready, a registered ``tready`` reaches the core a
       cycle late, so each beat is shown twice or ``tvalid`` drops every
       other cycle, and HARQ out takes 3,168 cycles.
     - high
     - The output register loads on ``!tvalid || tready`` from the pin; a
       short FIFO's registered fill level is the backpressure that raises
       ``stall``.
     - ``FIGURE harq_cycles``; bench run ``backpressure`` counting beats on
       both sides.
   * - R6
     - A block is mid-way through ``llr`` and ``rst_n`` falls just before an
       edge. ``llr_tready`` (a flop) is still 1, the source completes the
       transfer, and the port register resets on that edge, so the beat is
       lost.
     - medium
     - Both reset edges pass through the synchronizer, the reset tree is
       driven from a register, and every input ``tready`` is gated by that
       registered reset.
     - Bench runs ``reset_core`` and ``reset_apb``: each reset alone at
       several phases in mid-traffic, beats counted on both sides, an access
       in the first cycle after reset.
   * - R7
     - Three posterior banks do not fit in one column: 3 x 84 um = 252 um
       against a die about 214 um tall.
     - high
     - Two stacks of two (banks 0 and 1; the table over bank 2), pins facing
       east, and a south channel about 40 um high.
     - First floorplan and placement, with the layout picture and the
       floorplan check in CI.
   * - R8
     - The kit's SRAM models OR a write into the old word, so every rewrite
       (posterior each layer, records each iteration) reads back wrong in
       the project's own simulations, which do not get sign-off's
       correction.
     - medium
     - The SRAM wrappers come with the project's own overwrite models,
       named as each macro's model for sign-off.
     - Every bench run and the project's own simulations use those models.
   * - R9
     - BG1 with every extension layer active and one extension-parity LLR
       received at -127 with the wrong sign. Its stored ``X`` is -15 and a
       C2V reaches only 14, so the extension row fails in every iteration
       and a block that has decoded runs to ``max_iter``.
     - medium
     - The early stop tests the core rows alone. An extension row is always
       met by its degree-1 bit, so core decisions that meet the core checks
       are a codeword's. A flip anywhere in the iteration still fails it.
     - Bench run ``directed``: two BG1 Z = 16 blocks at 8 dB with one and
       two opposed extension LLRs stop after 2 of 8 iterations, status
       compared with the model.
   * - R10
     - ``rst_n`` alone after beat 600 of 1,584 LLR beats. A source that keeps
       running offers beat 601 after the reset, and the core takes the rest
       of the old block as the next block's data. Nothing said who ends an
       open packet.
     - medium
     - A core reset ends every open packet. The stream neighbours discard
       the remainders before release, and the core starts each stream at the
       next block's beat 0.
     - Bench run ``directed``: core resets with the LLR source stopped in
       mid-packet, with HARQ in and HARQ out stopped in mid-packet, and with
       the decision sink stopped after two beats. The next block is checked
       against the model.

A fourth review read the closure plan after run 021, with runs 020 and
021, the repair, ECO and route scripts, the SDC and the ASAP7 Liberty. Its
findings cover the flow, not the RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The repair after global routing sets its hold margins as clock
       uncertainty on about 31,000 capture clock pins and then sets them to
       0 ps. A pin value replaces the clock's values, and a pin with only a
       hold value has no setup value, so those pins lose the SDC's 28 ps and
       8 ps. The route's SDC carries the pin values to the ECO.
     - high
     - The ECO times each mode from the project SDC alone and fails if the
       SDC it hands on carries a pin value. The global-route stage sets both
       values on its pins and removes them before it writes its SDC.
     - ``make eco``: its extract step reports the worst paths with the
       route's SDC as loaded and after the pin values are removed, and the
       stage runs ``scripts/check_sdc_uncertainty.py`` on its own SDC.
       ``make check-sdc-pins-bad`` sees the check fail on a planted pin
       value. Run 021's route: +1.6 ps with the route's SDC, -26.4 ps with
       the pin values unset, and the whole sign-off run read the same
       -26.4 ps (``runs/021_third_closure.rst``). Run 022's global-route
       stage checks the SDC it hands on (``PASS grt_sdc: no pin-level
       clock uncertainty``), and ``scripts/check_sdc_uncertainty.py``
       passes on its ``5_1_grt.sdc`` (4 commands, 2 clocks). On run
       022's route the route's SDC and the project SDC read the same
       (setup +20.9 ps, hold -5.1 ps before the ECO's swaps), and the
       whole sign-off run read setup +20.9 ps (``runs/022_fourth_chain.rst``).
   * - E2
     - Setup repair after global routing stopped at +10.9 ps against its
       35 ps target (854 endpoints, the iteration bound), so hold repair
       never had the margin the plan assumed.
     - medium
     - Read why the repair stopped and fix the endpoints that held it at
       their cause. Count SLVT at the global route and log the hold cost of
       the swaps.
     - The fourth chain's global-route stage and its trial on run 021's
       global-route database. Run 022 (947c209): setup repair from
       -78.2 ps to two endpoints under 35 ps, the hold cost of its 1,034
       SLVT swaps logged (6.56 ps on average, 40.05 ps at most), 4,301
       SLVT cells after the rounds; one clock-gate enable,
       ``_174108_/ENA``, stays at +17.3 ps under the margin, its cause
       not read. After extraction setup reads +20.9 ps at SS in func, and
       the whole sign-off run passes every setup item.
   * - E3
     - Extraction reads hold up to 28 ps worse than the global route on
       the worst endpoints, and the ECO's RVT swap closes misses of 10 ps at
       most. The buffer budget applies per call, so three modes can add 15%.
     - high
     - Hold repair may spend setup down to 0 ps and an SLVT-only pass
       restores the margin. The stage fails on an endpoint below 0 ps in
       any mode, lists those below their class margins, and holds one cell
       budget for the whole stage.
     - The fourth chain's global-route stage: run 022 met the class
       margins in every mode with 5,937 delay cells, hold +7.6 ps with
       global-route parasitics. After extraction one hold miss was left
       (``scan_in[10]``, -5.1 ps at SS), which the ECO closed by Vt
       swaps, and the whole sign-off run passes every hold item (+0.5 ps
       at FF). Run 021's ECO closed none of the test-mode hold misses (shift -60.3 ps,
       capture -64.0 ps), and its whole sign-off run read -63.9 ps.
   * - E4
     - The flow's test-mode timing changes only case analysis on the func
       SDC, so the reset ports' hold in shift and capture is never timed.
     - medium
     - Each test mode is timed from its own SDC, in the ECO and at the
       global route.
     - ``make eco``: shift and capture sessions on the project SDC of each
       mode (tried on a copy of run 021's tree database, where ``presetn``
       reads -76.8 ps of hold in shift). On run 021's route they read
       -60.3 ps in shift and -64.0 ps in capture, and the whole sign-off
       run -63.9 ps from ``presetn`` in both. At run 022's global route
       each test mode is timed and repaired from its own SDC: hold +7.6 ps
       in shift and capture, reset ports included; the whole sign-off run
       on run 022's final layout passes hold in both test modes at SS, TT
       and FF (+0.5 ps worst).
   * - E5
     - A lost build turns a sign-off sitting into a full chain of about
       8 h through the stamps, past the six-hour landing.
     - medium
     - Each sitting first checks its stamps and the database it starts
       from, and routes only if they are missing.
     - ``make stage-state``, which names the first stage that would run.
       On run 021 it found the build current through the global route
       before the route's sitting, and through the ECO before the final
       stage's, so neither sitting rebuilt.

The probe build of the testbench (``make check-probes``) binds internal
checks into the decoder, because the sign-off bench may not reach inside the
design. It runs every bench run and fails when a write queue's stall lasts
two cycles, when a stall other than the output FIFOs' lasts over 64 cycles,
when a V2C differs from ``sat8`` of its difference, or when a record word is
read while a write-back to it is still queued. It also fails when no run
reaches a queue-full stall or a saturated V2C at either limit.
``make check-probes-bad`` plants one fault for each check and passes only
when each fails with its own message. Neither target is part of ``make ci``
yet.

Notes that are not faults:

* Yosys ``clockgate`` skips registers coded reset-first. A gated bank with a
  synchronous reset is coded so that the reset acts with the enable
  (``if (rst || en) q <= rst ? '0 : d;``), or ``stall`` drives thousands of
  enable multiplexers instead of a few hundred gate enables. Since commit
  5600ba4 most storage has no reset and is coded ``if (en) q <= d;``.
* The stall net reaches every macro's ``ce_in``, which sits at the top of
  each macro: about 350 um from source to the farthest enable, estimated at
  500 to 600 ps at SS against about 800 ps. It is the first path read after
  each placement.
* The SRAMs need 50 ps of hold in their views, which costs hold
  buffers on about 1,000 macro inputs.
