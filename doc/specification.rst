Onaway-LDPC specification
=========================

Onaway-LDPC is the HARQ-combining LDPC decoder of a 5G NR uplink
accelerator. It decodes one code block at a time on base graph 1 or 2 at any
of the 51 lifting sizes, with layered offset min-sum on 16 check-node lanes.
It is one flat ASAP7 hard macro, ``onaway_ldpc``, clocked at 1.0625 GHz
(941.2 ps), with ten SRAM macros. The statement of work estimated about
50,000 standard cells. Synthesis of commit 31a8663 gives 125,011, of which
the transposer holds 14,316. The card carries sixteen copies. Ports,
registers and the visible behaviour are in the interface note; this document
gives the arithmetic that the reference model and the RTL share, and the
design that implements it.

We rely on TS 38.212 (sections 5.1, 5.3.2 and 5.4.2.1) for the code, the
rate matching and the CRC; on the diploma thesis "Hardware Acceleration of
Channel Decoding in Software Defined 5G Base Station" (sections 2.4 and 2.5)
for the encoding and decoding chain and the code-block offload with HARQ
combined input and output; and on the hi-STAR deliverable "FPGA accelerators
for 5G and DVB-S2X" (its LDPC decoder section) for the layered offset min-sum
datapath.

Block flow
----------

A block runs in five phases. Blocks never overlap in the stores.

1. Intake. The new LLRs are written, fillers skipped, into a natural-order
   staging area: systematic and core-parity columns in the posterior store,
   extension columns in the check store. The first lap is written whole
   beats through an aligner, one staged beat per cycle. Later laps
   (repetition) are added with saturation by read-modify-write at a lower
   rate.
2. Combine. The combiner walks the buffer in natural order, at most one
   beat per cycle: HARQ-in beat plus staged beat gives the combined beat,
   which goes to HARQ out and to the transposer. It marks each extension
   column that holds a non-zero combined LLR.
3. Distribute, in the same pass. The transposer turns each column into
   strided words: posterior words for the systematic and core-parity
   columns, 5-bit extension words in the check store's extension region.
4. Decode. Iterations of the active layers, up to the limit, with early stop.
5. Readout. The sign bits of the systematic columns are read from the
   posterior store, put back in natural order, checked by the CRC and sent as
   decision beats, then the status beat.

Columns
~~~~~~~

.. list-table::
   :header-rows: 1

   * - 
     - BG1
     - BG2
   * - base-graph rows (layers)
     - 46
     - 42
   * - columns
     - 68
     - 52
   * - systematic columns ``kb``
     - 22
     - 10
   * - core columns ``nc`` (systematic and core parity)
     - 26
     - 14
   * - extension columns ``ne``
     - 42
     - 38
   * - edges
     - 316
     - 197
   * - core layers
     - 0 to 3, degree 19
     - 0 to 3, degree 8 to 10

Layer ``l >= 4`` holds exactly one extension edge, to column ``nc + l - 4``,
with shift 0 at every lifting set. Columns 0 and 1 are punctured.

Decoding arithmetic
-------------------

This section is the bit-exact definition. The model in ``model/`` implements
it directly and the RTL must agree with it on every output bit.

Saturation
~~~~~~~~~~

``sat8(x)`` clamps to [-127, 127] and ``sat5(x)`` to [-15, 15]. An input LLR
of -128 is read as -127. Hard decision ``hd(x)`` is 1 when ``x < 0``.

Initial values
~~~~~~~~~~~~~~

Let ``C[p]`` be the combined buffer of the interface note, position ``p``
standing for codeword bit ``p + 2Z``. For codeword bit ``v = cZ + i``:

* core columns (``c < nc``): ``P[v]`` = 0 for ``c < 2``; +127 for a filler
  (``K' <= v < K``); else ``C[v - 2Z]``.
* extension columns: ``X[v] = sat5(C[v - 2Z])``.

Layer activation
~~~~~~~~~~~~~~~~

Layers 0 to 3 are always active. Layer ``l >= 4`` is active when its
extension column holds a non-zero ``C``. Inactive layers are skipped in every
iteration.

One layer
~~~~~~~~~

A layer has edges ``e = 0 .. d-1`` in ascending column order, so an
extension edge is last. Each row ``r`` (``0 <= r < Z``) of the layer is
processed as follows; rows of one layer touch disjoint variables, so their
order is free. The edge to column ``c`` with shift ``s`` (the table's shift
for the block's lifting set, reduced modulo Z) connects row ``r`` to
variable ``v_e = cZ + (r + s) mod Z``.

1. Old check-to-variable messages. In the first iteration ``c2v_old[e]`` = 0.
   Later, from the row's record (``min1``, ``min2``, ``idx``, stored signs
   ``sg[e]`` of the non-extension edges) and ``sg_ext = hd(X)`` of the
   extension edge when there is one: the total sign ``t`` is the XOR of all
   of them, the magnitude ``m[e]`` is ``min2`` when ``e = idx`` else
   ``min1``, less the offset 1 and not below 0, and
   ``c2v_old[e] = (t XOR sg[e]) ? -m[e] : m[e]``.
2. Variable-to-check messages. ``u[e] = sat8(P[v_e] - c2v_old[e])`` for a
   non-extension edge; ``u[e] = X[v_e]`` for the extension edge.
3. Search. ``a[e] = |sat5(u[e])|`` (0 to 15) and ``sg[e] = hd(u[e])``.
   ``min1`` is the least ``a``, ``idx`` the lowest ``e`` that holds it, and
   ``min2`` the least ``a`` over ``e != idx``. ``t`` is the XOR of all
   ``sg[e]``.
4. New messages. ``m[e]`` as in step 1 from the new ``min1``, ``min2`` and
   ``idx``, and ``c2v[e] = (t XOR sg[e]) ? -m[e] : m[e]``.
5. Update. ``P[v_e] = sat8(u[e] + c2v[e])`` for every non-extension edge.
   The extension edge is not updated.
6. Record. ``min1``, ``min2``, ``idx`` and ``sg[e]`` of the non-extension
   edges are stored for the next iteration.

Iterations and early stop
~~~~~~~~~~~~~~~~~~~~~~~~~

An iteration runs the active layers in ascending order. It passes when, for
every row of the core layers, the XOR of ``hd`` of the row's values
``P[v_e]`` after step 5 is 0, and no update in the iteration changed
``hd(P[v])`` of any core variable. If no flip happened, every row's test saw
the final signs, so a pass means that the core decisions meet every core
check.

The rows of the extension layers are not tested. Each holds one edge to a
degree-1 extension column, so whatever the core decisions are, exactly one
value of that column's bit meets the row. Core decisions that meet the core
checks are therefore the core of a codeword, and its information bits are
the decisions. Testing an extension row would instead judge the received
sign of its extension bit, which decoding never changes. A sign received
wrong at ``|X|`` = 15 could not be outweighed by a C2V of at most 14, and
the block would run to ``max_iter``.

Decoding stops after the first iteration that passes (``PARITY_OK`` = 1) or
after ``max_iter`` iterations (``PARITY_OK`` as the last iteration gave).

Decisions and CRC
~~~~~~~~~~~~~~~~~

Information bit ``i < K'`` is ``hd(P[i])``. ``CRC_OK`` is 1 when the
remainder of bits ``0 .. K'-1`` (bit 0 first) divided by the generator
polynomial is 0: ``gCRC24A`` = 0x1864CFB or ``gCRC24B`` = 0x1800063 of
TS 38.212 section 5.1.

Table image
-----------

The 256 x 256 table holds the edge list of both graphs with the shifts of
all eight lifting sets, generated by ``model/table_gen.py`` from TS 38.212
Tables 5.3.2-2 and 5.3.2-3 (read from the ``py3gpp`` package) and loaded over
APB at boot. ``tests/cases/table.hex`` is the image, one word per line,
bit 255 first.

.. list-table::
   :header-rows: 1

   * - Words
     - Contents
   * - 0
     - BG1 column directory: column ``c < 26`` at bits ``[6c+5:6c]`` =
       ``{slot[3:0], bank[1:0]}``.
   * - 1
     - BG2 column directory, columns ``c < 14``, same layout.
   * - 2 to 4
     - BG1 layer directory: layer ``l`` at word ``2 + l div 16``, bits
       ``[16m+15:16m]`` with ``m = l mod 16`` = ``{deg[4:0], 3'b0,
       start[7:0]}``, ``start`` being the layer's first edge word.
   * - 5 to 7
     - BG2 layer directory, same layout.
   * - 8 to 255
     - Edge words, three edges each, edge ``j`` at bits ``[85j+84:85j]``.
       Each layer starts on a new word, in layer order, BG1 first.

An edge holds ``column[6:0]`` at bits ``[6:0]``, ``bank[1:0]`` at ``[8:7]``,
``ext`` at ``[9]`` and the shift of lifting set ``i`` at
``[18+9i:10+9i]``; bits ``[84:82]`` are 0. Unused words and bits are 0.

Posterior banks
~~~~~~~~~~~~~~~

Each core column lives in one posterior bank at a ``slot`` (its rank among
the bank's columns), so column ``c`` word ``w`` is at address
``slot(c)*q + w`` of bank ``bank(c)``. The generator chooses banks so that
every layer has at most ``floor(d/2)`` of its edges in one bank, ``d``
counting the extension edge, and BG1's neighbouring columns 2 to 25 lie in
different banks (the combine pass reads one column's staged beats while
writing the previous column's strided words). It asserts both rules and at
most ten columns per bank; the search is exhaustive in column order with
backtracking.

Strided layout
--------------

For ``Z = a * 2^j`` (``a`` the lifting set's base, TS 38.212 Table
5.3.2-1) we use ``P = 2^min(j,4)`` lanes and ``q = Z/P`` words a column.
Lane ``k < P`` of word ``w`` holds variable ``w + kq`` of the column; lanes
``k >= P`` are 0. A row group is the ``P`` rows ``g + kq`` (``0 <= g < q``)
of one layer. An edge with shift ``s`` makes row group ``g`` read word
``(g + s) mod q``, rotated down by ``((g + s) div q) mod P`` lanes within a
group of ``P`` lanes: check lane ``k`` takes word lane
``(k + (g+s) div q) mod P``. This is the only grouping in which one
circulant edge touches exactly one word, so both stores use it. The
largest ``q`` is 24 (Z = 384).

Since ``q`` divides ``Z``, ``(g + s) mod q = (g + s0) mod q`` and the lane
rotation is ``(m0 + (g + w0) div q) mod P`` with ``w0 = s mod q`` and
``m0 = (s div q) mod P``. The scheduler works these out once per edge and
layer; within the layer it only adds ``g``.

Microarchitecture
-----------------

The RTL is SystemVerilog, one module per file in ``rtl/``, parameter
``LANES`` = 16. Resets are synchronous and reach only the registers named
under "Reset rule" below. Every SRAM output is
registered before any logic and every SRAM input comes from a flop, except
the ``ce_in`` of a frozen access, which is gated by ``stall`` at the macro.

.. list-table::
   :header-rows: 1

   * - Module
     - Job
   * - ``onaway_ldpc``
     - top: port registers, reset synchronizers, unit instances
   * - ``block_control``
     - phase sequencing of one block, block parameters
   * - ``desc_intake``
     - takes and checks the descriptor, works out ``K'``, ``N``, ``k0``,
       lifting set, ``j``, ``P``, ``q``; holds the next descriptor
   * - ``combiner``
     - intake aligner and staging writes, repetition read-modify-write,
       combine pass, HARQ-in and HARQ-out aligners, extension-column marks
   * - ``transposer``
     - natural-order column to strided words, 8-bit and 5-bit
   * - ``decoder``
     - the decode side: scheduler, posterior store, rotators, lanes and
       check store, with the ports of the table below
   * - ``scheduler``
     - table SRAM and its load port, column and layer directories, layer
       prefetch, shift reduction, edge issue, layer waits, ``stall``,
       iteration and early-stop control
   * - ``posterior_store``
     - three banks, write queues, skid registers, front-end port
   * - ``rotator``
     - 16-lane two-stage barrel rotator folding to 8, 4, 2 or 1 lanes,
       forward or inverse by parameter
   * - ``check_lane``
     - one check-node lane: V2C, search, C2V, update, delay line
   * - ``check_store``
     - six macros: record read-ahead and write-behind, extension region,
       extension staging
   * - ``decision_unit``
     - readout, natural-order serializer, CRC-24A/B, decision and status beats
   * - ``apb_regs``
     - APB registers and the handshake into the core domain
   * - ``axis_in_reg``, ``axis_out_reg``, ``stream_fifo``
     - port registers and the output FIFOs
   * - ``reset_sync``, ``sync_2ff``, ``toggle_sync``
     - reset synchronizer with its registered tree drivers, two-stage
       synchronizers
   * - ``sram_posterior``, ``sram_check``, ``sram_table``
     - SRAM wrappers around ``fakeram_256x128``, ``fakeram7_2048x39`` and
       ``fakeram7_256x256``

``models/`` holds the project's simulation models of the three macros, named
as the macros. A write replaces the word (the kit's models OR it into the old
one), and a cycle with ``ce_in`` low drives X on ``rd_out``. Synthesis reads
the macros as black boxes.

Reset rule
~~~~~~~~~~

Each domain's reset leaves its synchronizer (``u_core_reset`` for ``clk``,
``u_apb_reset`` for ``pclk``), and every reset in the domain is synchronous
to it. The APB reset leaves from one register. The core reset leaves from
eleven equal registers (commit 981a33e), each driving one group of units:

.. list-table:: Copies of the core reset
   :header-rows: 1

   * - Copy
     - Units
   * - 0
     - transposer and the top's own status registers
   * - 1
     - APB registers (their ``clk`` side)
   * - 2
     - block control
   * - 3
     - combiner
   * - 4
     - HARQ-out bus stage, FIFO and port register
   * - 5
     - decision unit and the decision bus stage, FIFO and port register
   * - 6
     - descriptor, LLR and HARQ-in port registers and descriptor intake
   * - 7 to 10
     - decoder: its own registers and the rotators, the scheduler, the
       check store, the posterior store and the lanes

Synthesis of commit 981a33e (run 017) gave 125,031 cells. Since commit 5600ba4 a register
keeps the reset only where its value could be used before the logic first
writes it. Storage that is always written before it is read has none.

.. list-table:: Registers that keep the reset
   :header-rows: 1

   * - Class
     - Registers
   * - state
     - the state registers of the block control, descriptor intake, stager,
       decision unit, scheduler prefetch and APB access sequence, the
       combiner's HARQ phase and the core's table-ready state
   * - valid bits
     - the valid bits of the lanes, the posterior read stages and the edge
       tags, the bus stages' valid, ``ext_wr_valid`` and ``drain_ext``
   * - counters
     - FIFO, queue and port-register indices and counts, beat counters, the
       24-cycle quiet window, ``BLOCKS``, ``CRC_FAILS``, ``CORE_CYCLES`` and
       the stall count
   * - output port registers
     - ``tvalid`` and payload of the HARQ-out and decision port registers,
       and the registered ``tready`` of every input port
   * - APB registers
     - ``CTRL``, ``TABLE_ADDR``, ``TABLE_DATA``, the response registers, both
       handshake toggles and the synchronizer stages between the domains
   * - check store open flags
     - ``stg_prev_open`` and ``ext_prev_open``, which the first staging or
       extension word of a block reads
   * - SRAM controls
     - ``ce``, ``we`` and the frozen flag in front of every macro
   * - word selects
     - the posterior store's ``c_sel`` and its four copies

.. list-table:: Registers without reset
   :header-rows: 1

   * - Unit
     - Registers
   * - transposer
     - the two-entry beat queue, the fill and drain buffers, the column
       registers of both buffers, ``lane_on`` and the four copies of
       ``q_pick``
   * - check store
     - the row capture, the descriptor, record-write and request queues, the
       read-ahead and write-behind buffers, the staging and extension queues
       and their last positions, the packer's input stage and ring, the
       stream rows and the staged response
   * - check lanes
     - the held record, every datapath and delay-line stage, the search
       results and their copy for the record, the parity
   * - posterior store
     - write-queue addresses and data, capture registers, the read stage's
       bank and address, the front-end read data
   * - rotators
     - both stages
   * - decoder
     - the payload fields of the edge tags (their valid bits keep the reset)
   * - scheduler
     - the table capture, the directory word and the edge lists of the
       prefetched and the current layer
   * - stream units
     - FIFO slots, input port-register slots, bus-stage data, the
       combiner's reorder slots, head beat and packed beat, the packer's
       output beat, the stager's held beat and write data, the aligner's
       output, the decision unit's sign array and word tags
   * - store requests
     - bank, address and data of the requests that the combiner, stager,
       transposer and decision unit make of the stores (their enables and
       valid bits keep the reset)
   * - SRAM wrappers
     - address and write-data registers in front of every macro

The check store's stream entry flags, the combiner's ``pop`` and the block
control's ``take_due`` have no reset of their own. Each is loaded every
cycle with a value that the reset forces to 0 in the cycle it acts.

The lane packer's part beat and fill count and the lane aligner's parts
have no reset either. They are cleared at the start of every block. The two
reset synchronizers have no reset, because they are its source.

A register without reset is safe because it is written before it is read,
and until that first write no path leads from it to a port, a decision or a
memory enable. Each one is loaded under a valid bit, a state or an enable
that keeps the reset, and its value is used only while that qualifier is
set. ``lane_on`` and ``q_pick`` are loaded every cycle from the block
parameters, which are stable from ``dir_load`` on. An SRAM address or
write-data register reaches its macro only with ``ce``, which is reset.
Payload leaves the block only through the output port registers, whose
payload is reset to 0.

``q_pick`` (the transposer's tap choice) and ``c_sel`` (the posterior
store's word select) are kept as one copy per four lanes, marked ``keep``
so that synthesis does not merge them. Each copy drives the taps or the
word select of four lanes only. The drain buffer has no reset, but its load
and shift selects are gated by the reset (commit 31a8663). Without the gate
the two selects are complements, and synthesis maps each of the 3,072
buffer bits to a multiplexer of two or three cells instead of one AO22.

.. list-table:: Synthesis before and after the rule
   :header-rows: 1

   * - Netlist
     - Cells
     - Core reset loads
   * - run 015 (RTL c4f14ec)
     - 135,403
     - 14,430
   * - commit 5600ba4
     - 127,718
     - 1,971
   * - commit 31a8663
     - 125,011
     - 1,969

The figures are those of the two commits' messages. The transposer came to
16,950 cells at 5600ba4 and 14,316 at 31a8663.

On the RTL of commit 31a8663, which the later commits up to bf3941e leave
unchanged, the four-state reset check (``make check-reset-x``) passed in
both reset orders, and the testbench runs ``rates`` and ``reset_core``
passed with Verilator's random initial values. The other bench runs were
not repeated on this RTL for these figures.

Stores
~~~~~~

.. list-table::
   :header-rows: 1

   * - Store
     - Macro
     - Count
     - Use at BG1, Z = 384
   * - posterior
     - ``fakeram_256x128``
     - 3
     - 624 of 768 words
   * - check
     - ``fakeram7_2048x39``
     - 6
     - 415,488 of 479,232 bits, plus staging
   * - table
     - ``fakeram7_256x256``
     - 1
     - 214 of 256 words

The check store's six macros form rows of 234 bits: row ``r`` is address
``r`` of every macro, macro ``m`` holding bits ``[39m+38:39m]``. Extension
data is packed in 16-bit slices, 14 to a row (bits 223:0). Records are
packed in 39-bit words that rotate through the macros.

.. list-table:: Check-store regions
   :header-rows: 1

   * - Region
     - Rows
     - Layout
   * - extension region
     - from 0
     - column ``x = c - nc`` starts at row ``x * rpc``, ``rpc =
       ceil(5q/14)``; word ``w`` is slices ``5w .. 5w+4`` counted from that
       row; lane ``k`` at bits ``[5k+4:5k]`` of the 80-bit word
   * - records
     - from ``ne * rpc``
     - word ``W`` (counted from the region's start) in macro ``W mod 6``,
       row ``ne*rpc + W div 6``; row group ``g`` of layer ``l`` at
       ``W = base(l) + g * nw(l)``, ``nw(l) = ceil(16 (13 + dn(l)) / 39)``,
       ``base`` summed over all earlier layers, active or not
   * - extension staging
     - from 1024
     - column ``x``, staged beat ``t`` is slices ``8t .. 8t+7`` from row
       ``1024 + x * rps``, ``rps = ceil(8 * ceil(Z/16) / 14)``

A record's vector is ``min1`` of lanes 0 to 15 (bits 63:0, 4 bits a lane),
then ``min2`` (127:64), ``idx`` (207:128, 5 bits a lane), then 16 sign bits
per non-extension edge, edge ``e`` at ``[208+16e+15:208+16e]``. At BG1,
Z = 384, the records take 8,976 words and the extension region 378 rows,
which end at row 1,874. The staging area overlaps only the records, which
overwrite it once decoding starts; it never overlaps the extension region.

Columns 0 and 1 are written with zero words at the start of the intake
phase. Staging in the posterior store is in place: column ``c``'s staged beat ``t``
(LLRs ``16t .. 16t+15`` of the column, column-aligned) is at the address of
its word ``t``. ``ceil(Z/16) <= q`` for every Z.

Decoder ports
~~~~~~~~~~~~~

``block_control`` drives the block parameters, stable from ``dir_load``
until the status beat: ``bg``, ``z[8:0]``, ``ils[2:0]`` (lifting set),
``plog[2:0]`` (log2 P), ``q[4:0]``, ``nb[4:0]`` (ceil(Z/16)),
``kprime[13:0]`` and ``max_iter[4:0]``. Everything else of the decoder is
below. Latencies are in ``clk`` cycles; every output is a flop.

.. list-table::
   :header-rows: 1

   * - Signals
     - Dir.
     - Meaning
   * - ``tbl_req``, ``tbl_we``, ``tbl_addr[7:0]``, ``tbl_wdata[255:0]``
     - in
     - table write or read, only while no block runs
   * - ``tbl_ack``, ``tbl_rdata[255:0]``
     - out
     - one-cycle pulse when done; read data valid with it
   * - ``dir_load``
     - in
     - pulse at block start: read the block's column directory
   * - ``dir_valid``, ``col_bank[51:0]``, ``col_slot[103:0]``
     - out
     - column ``c``'s bank at ``[2c+1:2c]``, slot at ``[4c+3:4c]``
   * - ``pst_rd_en``, ``pst_rd_bank[1:0]``, ``pst_rd_addr[7:0]``
     - in
     - front-end posterior read; not while decoding
   * - ``pst_rd_data[127:0]``
     - out
     - read data, exactly four cycles after ``pst_rd_en``
   * - ``pst_wr_en``, ``pst_wr_bank[1:0]``, ``pst_wr_addr[7:0]``, ``pst_wr_data[127:0]``
     - in
     - front-end posterior write, to a bank other than a read in the same
       cycle; not while decoding
   * - ``stg_wr_valid``, ``stg_wr_x[5:0]``, ``stg_wr_t[4:0]``, ``stg_wr_data[127:0]``, ``stg_wr_merge``, ``stg_wr_last``
     - in
     - staging beat ``t`` of staging slot ``x`` (see "Staging"); ``merge`` = 0
       packs beats in arrival order and writes whole rows (a column's
       beats arrive in order); ``merge`` = 1 keeps the rest of the row;
       ``last`` flushes
   * - ``stg_wr_ready``
     - out
     - beat taken
   * - ``stg_rd_valid``, ``stg_rd_x[5:0]``, ``stg_rd_t[4:0]``
     - in
     - staging read request
   * - ``stg_rd_ready``
     - out
     - request taken
   * - ``stg_rsp_valid``, ``stg_rsp_data[127:0]``
     - out
     - responses in request order; never held back, at most four requests
       outstanding
   * - ``ext_wr_valid``, ``ext_wr_x[5:0]``, ``ext_wr_w[4:0]``, ``ext_wr_data[79:0]``, ``ext_wr_last``
     - in
     - extension word ``w`` of column ``x``, words of a column in order;
       ``last`` on a column's last word
   * - ``ext_wr_ready``
     - out
     - word taken
   * - ``dec_start``, ``ext_active[41:0]``
     - in
     - pulse: decode the block; bit ``x`` marks extension column ``x``
   * - ``dec_done``, ``dec_iters[4:0]``, ``dec_parity_ok``, ``dec_layers[5:0]``, ``core_cycles[15:0]``
     - out
     - pulse at the end of decoding, with its results; the last posterior
       write has retired
   * - ``out_full``
     - in
     - registered: an output FIFO is at its threshold
   * - ``stall``
     - out
     - the stall, also used by the front end to hold issue
   * - ``stall_count[31:0]``
     - out
     - cycles with ``stall`` high since reset

Edge pipeline
~~~~~~~~~~~~~

One edge of one row group enters each cycle.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - issue
     - scheduler gives column, bank, word, rotation, first and last flags
   * - read
     - posterior bank read (218 ps in the macro's typical view, 240 ps with
       the 10% derate)
   * - capture
     - read data registered; freezes with the pipeline; a skid register per
       bank catches the word that returns in the first stall cycle and gives
       it back, in order, on release
   * - rotate 1, 2
     - forward rotator
   * - V2C
     - subtract old C2V from the record in 9 bits, saturate to ±127, keep
       this 8-bit V2C in the lane's delay line, saturate it to 5 bits for
       the search
   * - search
     - min1, min2, index, sign product
   * - C2V
     - after the row group's last edge: new C2V per edge, offset 1
   * - update
     - posterior = V2C + C2V, saturated to ±127
   * - rotate back 1, 2
     - inverse rotator
   * - write
     - bank write queue

From a word's read to its write-back takes at most ``d + 10`` cycles for a
degree-``d`` layer. The next layer's first read waits until every write of
the current layer has retired; this removes read-after-write hazards between
layers without a scoreboard. Within a layer each (column, word) is touched
once. The extension edge reads its 80-bit word from the check store's
extension stream instead of a posterior bank, enters the lanes at the V2C
stage with a zero old C2V, and is not written back.

The stall
~~~~~~~~~

One signal, ``stall``, is raised by the scheduler from registered conditions
only: a posterior write queue that would overflow, a check-store read that
its read-ahead buffer cannot serve, and the output FIFOs' registered fill
levels. In the cycle it is decided it freezes all sixteen lanes, both
rotators, the scheduler's issue stage and every SRAM enable that a frozen
stage drives: posterior, record and table reads, and pushes into the write
queues. We read "every SRAM enable" in this way. The write-queue drains and
the check store's read-ahead and write-behind keep running, because they are
what clears a stall; freezing them too would hold the stall for ever.

A frozen access has its ``ce_in`` gated by ``stall`` at the macro (flop AND
NOT ``stall``). The macro drives X on ``rd_out`` in a cycle whose ``ce_in``
is low, so the capture register freezes and the skid register holds the word
that a read issued just before the stall returns. ``stall`` is decoded from
flops in at most three gate levels and reaches the pipeline registers
through the enables of their clock gates. It never takes a second cycle on
its own: each condition is registered and clears within one cycle of the
drain that it waits for.

In the combine and readout phases the same signal only holds the issue of
new reads; the stages after issue never freeze there, so each output FIFO
holds two entries plus one for each stage between issue and the FIFO.

Write queues
~~~~~~~~~~~~

Each posterior bank has a queue of four words. Reads have priority; a
queue drains on cycles when its bank is not read. A push that would fill the
fourth entry while a read of that bank is issued raises ``stall`` in the
next cycle. The bank rule of the table keeps a layer's reads of one bank to
at most half its edges, so the queues drain within a row group.

Check store timing
~~~~~~~~~~~~~~~~~~

A record of ``nw`` words is read as ``ceil(nw/6)`` row accesses, one word
per macro each, rotated by ``W mod 6`` into place; writes are the same in
reverse. One row access of any kind is made per cycle. Per row group the
store reads the next record ahead, writes the last record behind, and reads
one extension word in an extension layer. The core layers (degree 19, 14
words) need six accesses in 19 cycles; extension layers of degree 3 need
about five accesses in 3 cycles and stall, which no cycle target counts.

In the combine pass an extension column costs 8 slices of staged read and
5 slices of extension write a beat, 13 of the 14 that one row access moves,
so the check store can take one beat a cycle. The rates that the pass
reaches are under "Measured rates".

Transposer
~~~~~~~~~~

The transposer holds two column buffers of 384 LLRs. One fills with
column-aligned beats (entry ``16t + i`` from lane ``i`` of beat ``t``)
while the other drains: each drain cycle shifts the buffer down by one entry
and lane ``k`` takes entry ``kq``, which gives word ``w`` on the ``w``-th
drain cycle. At P = 16 one beat in and one word out a cycle keeps pace.
Extension columns leave as ``sat5`` words.

A beat first waits in a two-entry queue beside the fill buffer, with its
row already decoded, so the combine stage drives one load a bit and sees a
registered ready. Whether the drain buffer loads a column or shifts follows
from registers alone, because a load needs a full column with the drain
idle or on its last word. Only the enable waits for the extension port's
ready.

Readout
~~~~~~~

For each systematic column the decision unit reads the ``q`` words, keeps
the 16 sign bits of each in a 16 x 24 array, and sends the column's bits in
natural order, one a cycle (bit ``i`` is lane ``i div q`` of word
``i mod q``), into the CRC and the 64-bit beat register.

Posterior banks in the pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank's enable, write enable, address and data are registers next to
the macro. They are loaded every cycle with one access: a front-end access,
a queue drain, or the decode read that is due (from the issue register, or
while stalled the read held in the read stage). The front-end read data is
registered once more after the bank's capture register, so ``pst_rd_data``
follows ``pst_rd_en`` by four cycles.

A queue holds four words: three registers and the macro's write register.
When a push finds the three registers full while a read of the bank is due,
the drain takes the macro from the read and ``stall`` is raised for the next
cycle, in which the read is frozen. Without this the frozen read would keep
the macro and the queue could never drain.

Each bank has two capture registers. A returning word goes to the one that
the capture stage is not holding, so the word that returns in the first
stall cycle waits beside the frozen one and moves on at release. The two
registers share the roles of capture and skid register.

Check-store arbitration
~~~~~~~~~~~~~~~~~~~~~~~

The check store makes one row access a cycle. In order of priority:

#. a merge write-back, in the cycle its rows return
#. a packer row write
#. a record write
#. a merge read
#. a record or extension read for the read-ahead
#. a staged-row prefetch

The scheduler sends one descriptor for each row group (record row and
rotation, ``nw``, whether the record is read, extension row and slot) into a
two-entry queue, one row group ahead of issue. The read-ahead fetches the
head descriptor into a single buffer once the lanes have taken the previous
record, so a record is read at most one row group before its use. Its
previous version was handed over when the same row group was searched an
iteration earlier, with at least one layer wait and two whole layers in
between, so the read never overtakes that record's write. The lanes take the
record when the row group's first edge is in the capture stage, and
``stall`` is raised for that cycle if the buffer will not be ready. The
record's address then waits in a four-entry queue until the lanes hand over
the new record, in the cycle that the row group's last edge is searched.
Because writes come before reads, a record is written within ``ceil(nw/6)``
cycles, which is never more than the layer's degree, so the write-behind
needs no stall of its own. Sign bits past the last non-extension edge are
written as zero.

The read-ahead, the write-behind and the table prefetch keep running while
stalled. Only the frozen stages and the posterior reads stop.

Staged beats and extension words
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Staged beats and extension words enter two-entry queues, so
``stg_wr_ready`` and ``ext_wr_ready`` are registers and one word a cycle is
taken. With ``merge`` = 0 the packer places each beat's slices into a row
register of 14 slots and writes the row when it fills. Slots that no beat
supplied are written as zero. A beat follows on when it is the next beat of
the same column, in the same queue, after a beat without ``last``. Any
other beat first flushes the open row, in the same cycle when it does not
fill a row itself, and ``last`` flushes the partial row. Extension words are
packed the same way. With ``merge`` = 1 the beat's rows are
read and written back with its eight slices in place, about one beat in four
cycles, after any open row has been flushed.

Staged reads are served from a stream of five prefetched rows that runs on
sequentially across columns. A request whose rows are behind the stream or
more than one row ahead restarts it there, and rows that a request skips
are dropped. Every staging write empties the stream, which then refills
from row 1024, and no staged read is served while a staging write is queued
or in progress. With its rows in the stream a request is answered two
cycles after it is taken. The stream is idle while decoding.

The five rows stay where they land, in a ring of registers with a head
pointer and a free pointer. Every row that the stream reads is written at
the free entry when it returns, even one that a restart or a flush has
dropped. The free entry never holds a row in use, because the stream
holds at most four rows while a read is in flight. Each entry's write
enable is therefore a register set a cycle ahead from the access pipeline.

Issue and layer control
~~~~~~~~~~~~~~~~~~~~~~~

The layer prefetch reads the layer directory, skips inactive layers and
reduces each edge's shift with three restoring dividers. A table word of
three edges takes 14 cycles: its read, three cycles of table latency, nine
of division and one to store it. The prefetch spends four more cycles
between layers. It holds one prefetched layer and starts on the next when
the issue stages take it, which they do as soon as the current layer has
been issued. The new layer's first edge waits in the issue register until
every write of the previous layer has retired and is read in the cycle
after the last write. An iteration ends when the prefetched layer is layer
0 of the next iteration and three cycles have passed with no write in
flight, so that the last parity and flip results are in.

A core layer of degree ``d`` spans at most ``d*q + d + 10`` cycles from
its first read to its last write when nothing stalls. The next core layer,
of degree ``d'``, is read from the cycle after that, unless its prefetch of
``w = ceil(d'/3)`` table words takes longer, so the first reads of
consecutive core layers are at most ``max(d*q + d + 11, 14*w + 4)`` cycles
apart. Each stall cycle adds at most one cycle. At small ``q`` the prefetch
sets the pace: at ``q = 2`` the first reads of BG1's core layers are 102
cycles apart instead of 68.

``CORE_CYCLES`` counts from the cycle in which layer 0's first read is made
to the cycle in which layer 3's last write is made.

A table request is taken on ``tbl_req`` when none is in progress and is
answered by ``tbl_ack``, so a requester may pulse ``tbl_req`` or hold it
until ``tbl_ack``. ``dir_valid`` rises when the directory has been read and
falls on the next ``dir_load``. ``stall`` equals the OR of the two condition
registers and ``out_full`` in every cycle. It is loaded in nine copies
from the next values of those three, one for each group of four lanes,
the posterior store, the tag line, the rotators, the scheduler and the
units outside the decoder.

Staging
~~~~~~~

The intake walks the new LLRs from the first received column, skips the
fillers and wraps at ``N``, and writes them as column-aligned beats. Every
lap starts at a column boundary, so the first lap is written as whole beats.
It ends at the last received position before the first received column,
fillers skipped, so the first lap writes each staged beat once and never
returns to the beat that it began with.
The later laps are added by read-modify-write, one beat at a time, which
takes eight cycles a beat in the posterior store and more in the check
store. Over both stores the measured cases took up to 21.4 cycles a beat
at the port (see "Measured rates"). A staging write carries ``last`` on a column's
last beat and on the block's last new LLR. A merge beat always carries
``last``.

A core column is staged in place in its posterior bank only if that bank
differs from the banks of the two columns before it. The combine pass reads
column ``c`` while the transposer is still writing column ``c - 1`` and the
last few words of column ``c - 2``, because a column's words can only leave
once its last beat is in. The other core columns from column 4 on are
staged in the check store. With the current table these are BG1 columns 6,
7, 10, 12, 13, 14, 20, 22, 24 and 25. Columns 2 and 3 stay in place.

Check-store staging slots ``x`` are given out in column order, the core
columns staged there first and then the extension columns, so the combine
pass reads the staging rows in ascending order. BG1 uses at most 52 slots,
rows up to 1,752 at Z = 384.

The combine pass starts eight cycles after the last staging write has been
taken, and ``dec_start`` follows the transposer's last word by four cycles.

Combine pass
~~~~~~~~~~~~

Staged reads are issued in natural order into eight reorder slots. Each
answer lands in its own slot, and the combine stage takes the slots in
order. It starts once six slots are in use, which covers the difference
between the posterior latency (four cycles) and the staging latency (two
cycles and more), so a change of store costs no cycle later in the pass.

Issue is held by ``stall``, by a staging read that has not been taken, by
eight slots in use, and by a posterior read to the bank that the transposer
writes in the same cycle. The combine stage is held by an empty head slot,
by HARQ in, by the transposer and by the HARQ-out FIFO.

A position counts as received when it lies between the first received
column and the position after the last new LLR, in circular order, or
whenever the new LLRs covered a whole lap. The first received column is
``k0 / Z + 2``, or column ``kb`` when that column starts inside the fillers.

One aligner serves the new LLRs during intake and HARQ in afterwards. HARQ
in is taken once the intake is done, so ``harq_in_tready`` can stay low for
a while after the last new-LLR beat.

The aligner holds up to three beats and takes a new one whenever it holds
32 lanes or fewer, so its refill and the port's pop come from registers and
never wait for the consumer. It offers a beat, from a register already
shifted into place, when it holds 16 lanes or its input has ended. While
the input keeps up it never holds fewer, and a short beat at a column end
waits at most until the next refill.

Output paths
~~~~~~~~~~~~

Each output stream crosses the die in a free-running bus stage and then
enters a FIFO next to its port register. A FIFO raises its registered flag
at two entries. The combine stage stops at the HARQ-out flag and the
serializer at the decision flag, and ``out_full`` is the registered OR of
the two flags.

.. list-table::
   :header-rows: 1

   * - Stream
     - Stages after the hold
     - FIFO depth
   * - HARQ out
     - combine register, packer, bus stage, one packer flush
     - 6
   * - decisions
     - beat register, bus stage
     - 5 (one spare)

A block's decision beats start only after its last HARQ-out beat has been
taken at the port.

Each input port has a two-entry register and a registered ``tready``. The
descriptor port has one entry, which is the descriptor holding register. A
beat is written where the write index points and stays there, so the load
enable is the pin's ``tvalid``, ``tready`` and the index, and a pop moves
only the read index.

Block sequence
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Ends when
   * - descriptor decode
     - sizes checked and ``K' div Z`` found by subtraction, at most 24 cycles
   * - directory
     - ``dir_valid`` after ``dir_load``
   * - slot ranks and column bases
     - 26 cycles
   * - zero columns 0 and 1
     - ``2q`` words written
   * - intake
     - every new LLR staged
   * - combine and distribute
     - every beat combined and every word written
   * - decode
     - ``dec_done``
   * - HARQ out
     - the last HARQ-out beat taken at the port
   * - readout
     - the status beat loaded into the decision port register

While the slot ranks are given out, the block control also works out each
core column's first posterior address, slot times ``q``, so the stream
units look it up instead of multiplying. The stream units keep registered
copies of the descriptor's sizes and look up a column's store, slot, bank
and address as they enter it.

An invalid descriptor goes from decode straight to its status beat. A block
ends when its status beat is loaded into the decision port register.
``BLOCKS`` and ``CRC_FAILS`` change then, and an invalid descriptor counts
as a block with ``CRC_OK`` = 0. ``CORE_CYCLES`` takes the value of the last
decoded block. A descriptor is taken when it enters the descriptor port
register, and its block starts when the block control moves it on to the
descriptor decode. ``STATUS.BUSY`` is high while a descriptor has been taken
and its block has not ended, which includes a descriptor held in the port
register.

Registers and resets
~~~~~~~~~~~~~~~~~~~~

An access completes with ``apb_pslverr`` and read data 0 when:

* the address is not listed
* it writes ``ID``, ``STATUS`` or a counter, or reads ``TABLE_CMD``
* it writes ``TABLE_CMD`` with a value other than 1 or 2, or while
  ``CTRL.RUN`` or ``STATUS.BUSY`` is set
* it reaches a core register while ``STATUS.CORE_RESET`` is set

APB registers answer after one wait state. A core register access toggles a
request into ``clk``, where its data is taken only after the synchronized
toggle, and the answer comes back the same way. The core also refuses a
table command while its own ``BUSY`` or its synchronized ``RUN`` is set. The
table request is held until ``tbl_ack``.

For 24 core cycles after the core leaves reset, ``STATUS.CORE_RESET`` stays
set, no descriptor is taken and no core request is served. The window makes
even the shortest core reset (``rst_n`` low for four ``clk`` edges) visible
in ``pclk``. At its end the core takes the request toggle as served, so a
request abandoned by the reset is dropped and not replayed. Likewise core
accesses wait four ``pclk`` cycles after an APB reset, while the core drops
any request that the reset abandoned.

``CTRL`` keeps its value across a core reset. The core's table-ready state
is cleared by the reset and set again only by a write of ``CTRL`` with
``TABLE_OK`` = 1 made after ``rst_n`` rises, whatever value ``CTRL`` held.
Each such write toggles a mark in the APB domain. The core takes the mark
as it stands during its first three cycles out of reset and sets the state
on the next change, so neither the kept value nor a write made while
``rst_n`` is low counts. Because the mark passes two synchronizer stages, a
write counts only when the ``pclk`` edge at which it acts comes after the
fourth ``clk`` edge from the rise of ``rst_n``. Descriptors are taken while
``RUN``, ``TABLE_OK`` and this state are all set, and not before the
24-cycle window has ended.
The testbench run ``reset_core`` checks each of these cases.

Every input ``tready`` is its flop gated by the registered reset. The
output registers keep ``tvalid`` and their beat until the edge at which the
logic resets.

Throughput
----------

At Z = 384 each edge costs 24 cycles an iteration. BG1's four core layers
have 76 edges, so 1,824 cycles, plus four layer waits of about ``d + 10`` =
29 cycles, give 1,940 cycles. The limit is 2,000, which leaves 60 cycles an
iteration for stalls. The HARQ-out stream of a full BG1 buffer at Z = 384 is
1,584 beats at one a cycle.

At every lifting size the layer timing under "Issue and layer control"
bounds ``CORE_CYCLES``. The core layers have degree 19 in BG1 (seven table
words each) and 8, 10, 8 and 10 in BG2 (3, 4, 3 and 4 words). Without
stalls, ``CORE_CYCLES`` is at least ``q`` times the core edges and at most
the sum of the first-read gaps of layers 0 to 2 and layer 3's span. At BG1
Z = 28 (P = 4, q = 7) that is 532 to 651 cycles. A block whose new LLRs
all fall in the core columns (RV 0, no HARQ in, ``E + F`` at most ``24Z``
for BG1 or ``12Z`` for BG2) decodes layers 0 to 3 alone, so every stall of
its decode falls in them, and the rise of ``STALL_CYCLES`` over the block
bounds its stall cycles. The testbench run ``directed`` plays each such
block of its cases alone, among them one at every lifting size (case
``core_sizes``, one iteration each), and checks ``CORE_CYCLES`` against
these bounds.

Measured rates
~~~~~~~~~~~~~~

``make bench-rates`` runs both graphs at twelve lifting sizes. Each size
has a first transmission with E = N and a retransmission (RV 2, HARQ in)
with E = round(1.3 N), whose new LLRs wrap into later laps. Every source
offers and every sink is ready throughout, so the times are the core's own.
The run below was made at commit bf3941e, which holds the RTL of commit
31a8663 and the testbench of commit f8cc662. The first-lap and HARQ-out
columns are those of the first transmission, and the retransmission gave
the same HARQ-out figures at every size. The ``harq_in_tready`` and
later-lap columns are those of the retransmission.

.. list-table:: Measured rates, ``make bench-rates`` at commit bf3941e
   :header-rows: 1

   * - BG
     - Z
     - P
     - q
     - First lap, beats in cycles
     - HARQ out, beats in cycles
     - ``harq_in_tready`` low, cycles in stretches
     - Longest stretch
     - Later laps, beats
     - Cycles a later-lap beat
   * - 1
     - 8
     - 4
     - 2
     - 33 in 60
     - 33 in 127
     - 255 in 29
     - 161
     - 9
     - 15.78
   * - 1
     - 15
     - 1
     - 15
     - 62 in 65
     - 62 in 934
     - 887 in 56
     - 71
     - 19
     - 12.05
   * - 1
     - 16
     - 8
     - 2
     - 66 in 66
     - 66 in 128
     - 157 in 59
     - 86
     - 19
     - 11.16
   * - 1
     - 24
     - 8
     - 3
     - 99 in 129
     - 99 in 228
     - 257 in 61
     - 120
     - 29
     - 17.24
   * - 1
     - 32
     - 16
     - 2
     - 132 in 132
     - 132 in 177
     - 145 in 41
     - 89
     - 39
     - 13.56
   * - 1
     - 36
     - 4
     - 9
     - 149 in 196
     - 149 in 582
     - 522 in 66
     - 88
     - 45
     - 18.18
   * - 1
     - 64
     - 16
     - 4
     - 264 in 264
     - 264 in 316
     - 154 in 42
     - 89
     - 79
     - 14.54
   * - 1
     - 104
     - 8
     - 13
     - 429 in 461
     - 429 in 846
     - 514 in 100
     - 89
     - 128
     - 16.05
   * - 1
     - 128
     - 16
     - 8
     - 528 in 528
     - 528 in 528
     - 103 in 2
     - 89
     - 158
     - 14.90
   * - 1
     - 208
     - 16
     - 13
     - 858 in 858
     - 858 in 858
     - 103 in 2
     - 89
     - 257
     - 15.17
   * - 1
     - 256
     - 16
     - 16
     - 1056 in 1056
     - 1056 in 1056
     - 103 in 2
     - 89
     - 316
     - 15.20
   * - 1
     - 384
     - 16
     - 24
     - 1584 in 1584
     - 1584 in 1584
     - 103 in 2
     - 89
     - 475
     - 15.26
   * - 2
     - 8
     - 4
     - 2
     - 25 in 44
     - 25 in 95
     - 216 in 21
     - 146
     - 7
     - 11.71
   * - 2
     - 15
     - 1
     - 15
     - 47 in 49
     - 47 in 694
     - 677 in 41
     - 86
     - 14
     - 9.93
   * - 2
     - 16
     - 8
     - 2
     - 50 in 50
     - 50 in 96
     - 141 in 43
     - 86
     - 14
     - 9.79
   * - 2
     - 24
     - 8
     - 3
     - 75 in 97
     - 75 in 185
     - 215 in 49
     - 105
     - 22
     - 16.36
   * - 2
     - 32
     - 16
     - 2
     - 100 in 100
     - 100 in 141
     - 141 in 35
     - 89
     - 29
     - 12.90
   * - 2
     - 36
     - 4
     - 9
     - 113 in 148
     - 113 in 438
     - 414 in 50
     - 88
     - 34
     - 17.74
   * - 2
     - 64
     - 16
     - 4
     - 200 in 200
     - 200 in 237
     - 139 in 35
     - 89
     - 59
     - 14.22
   * - 2
     - 104
     - 8
     - 13
     - 325 in 349
     - 325 in 638
     - 410 in 74
     - 89
     - 97
     - 15.76
   * - 2
     - 128
     - 16
     - 8
     - 400 in 400
     - 400 in 400
     - 102 in 2
     - 88
     - 119
     - 14.75
   * - 2
     - 208
     - 16
     - 13
     - 650 in 650
     - 650 in 650
     - 103 in 2
     - 89
     - 194
     - 15.07
   * - 2
     - 256
     - 16
     - 16
     - 800 in 800
     - 800 in 800
     - 103 in 2
     - 89
     - 239
     - 15.12
   * - 2
     - 384
     - 16
     - 24
     - 1200 in 1200
     - 1200 in 1200
     - 102 in 2
     - 88
     - 359
     - 15.21

We read the table as follows:

- First lap. The aligner writes one staged beat a cycle. A column of Z
  LLRs takes ceil(Z/16) staged beats against Z/16 beats at the port, so
  the port runs below one beat a cycle where 16 does not divide Z (99
  beats in 129 cycles at BG1 Z = 24).
- Combine. The transposer drains one word of P lanes a cycle, so the pass
  can leave at most P/16 HARQ-out beats a cycle. In this run it reaches one
  beat a cycle at Z = 128 and above, all with P = 16. Below P = 16 it came
  out 1% to 9% above P/16, since the window runs from the first HARQ-out
  beat to the last and leaves out part of the drain, except at Z = 24
  (0.43 and 0.41 beats a cycle against 0.5). With P = 16 and a small q it
  falls short as well: 132 beats in 177 cycles at BG1 Z = 32 and 264 beats
  in 316 cycles at BG1 Z = 64. We have not traced these three shortfalls.
- HARQ in. The first HARQ-in beat was taken 3 cycles after the last
  new-LLR beat in every case. At Z = 128 and above, ``harq_in_tready`` was
  then low for 102 or 103 cycles in two stretches, the longer of 88 or 89
  cycles. At the smaller sizes it was low for 139 to 887 cycles in 21 to
  100 stretches, the longest of 71 to 161 cycles. Only blocks with later
  laps were measured with HARQ in.
- Later laps. A repeated beat took 9.8 to 18.2 cycles at the port.

``make bench-rates`` on RTL f915b32 gives the same table. The same bench,
run with its two blocks at every one of the 51 lifting sizes on that RTL,
gave the following:

- Combine. One HARQ-out beat a cycle at Z = 128 and at every size from 160
  up. Z = 144 (q = 9) gave 594 beats in 632 cycles at BG1 and 450 beats in
  484 cycles at BG2.
- HARQ in. The longest ``harq_in_tready`` stretch was 313 cycles at BG1
  and 238 cycles at BG2, both at Z = 2.
- Later laps. A repeated beat took at most 21.4 cycles at the port, at
  BG1 Z = 18. It took fewer than eight cycles, down to 4.0, only at Z = 3
  to 5, where a block has three to five later-lap beats.

No target bounds these rates except the HARQ-out target at BG1 Z = 384,
which the run meets with 1,584 beats in 1,584 cycles.

Timing plan
-----------

* Every SRAM output is registered before any logic; every SRAM input comes
  from a flop next to the macro.
* The rotators are two stages each. The lane arithmetic is split so that no
  stage holds more than one 8-bit add and one compare.
* ``stall`` is decoded from flops in at most three gate levels and buffered
  as a tree; it is the first path checked after each placement.
* Port paths use a register at the port. The HARQ-out and decision buses
  cross the die through one pipeline stage in the south channel.
* Clock gates are inferred for every register bank with an enable (Yosys
  ``clockgate`` with ``ICGx1_ASAP7_75t_R``, test enable on ``scan_en``). A
  gated bank with a synchronous reset is coded so that the reset acts with
  the enable (``if (rst || en) q <= rst ? '0 : d;``), or the gate is not
  inferred.
* After the clock tree a gate is clocked by its own insertion delay ahead of
  its registers (179 ps on average over run 019's 50 worst enables), so an
  enable must reach its gate from a register with little logic between.
  The deep enables are computed a cycle early from the next values of
  their terms (see "RTL freeze").

RTL freeze
----------

The RTL is frozen at commit c4f14ec (20 December 2026), the RTL of the
first full pass of the flow (run 011). The outline is fixed with it:

- die 356.40 x 255.96 um, 91,224 um², aspect 1.39;
- core 352.08 x 251.64 um, 88,598 um²;
- 53.5% starting utilization of cells and macros as the netlist enters
  placement (47,433 um²).

The floorplan note derives these figures. A later change to the RTL needs a
reason from a report, a review or a failing test, named in its commit.

Commits 5600ba4 and 31a8663 changed the RTL after the freeze, for the
timing paths of run 014 through the core reset, ``q_pick`` and ``c_sel``
and for run 015's cell count, as their messages state. They changed the
reset rule and duplicated the two selects, and left the outline as it was.
Commit 981a33e followed for run 016's tree report, whose worst paths
started at the single core reset register (1,969 loads behind seven buffer
levels). The core reset now leaves ``reset_sync`` from eleven equal
registers, one for each group of units, which all take the same
synchronized value in the same cycle.

The next changes answer run 019's tree-stage report of clock-gate enables.
The tree clocks each gate by its own insertion delay ahead of its
registers, 179 ps on average over the 50 worst enables, and those enables
failed by up to 58.1 ps through up to fifteen cells. Each deep enable is
now computed a cycle early from the next values of its terms, so that the
gate takes it from a register. No unit's ports change their cycle timing.
The bench passed after each change with 1,943 core-layer and 1,584
HARQ-out cycles, as before.

- Commit 5686bc2 (stream of staged rows, worst enable -58.1 ps from
  ``st_next``). The five rows no longer shift. They stay in a ring, and
  each entry's write enable is a register set from the access pipeline
  (see "Staged beats and extension words").
- Commit a7de294 (combiner pop, -51.9 ps from ``head``). ``pop`` is a
  register loaded with the next cycle's pop. Its terms enter as next
  values: the next head's ``slot_done``, ``popping``, ``armed``, the
  aligner's valid, the transposer's ready and the HARQ-out FIFO's flag.
  The last three are brought out of their units as next-value ports, so a
  full FIFO or a busy transposer still holds the pop in the cycle it is
  decided.
- Commit 357b900 (descriptor take, -34.6 ps from the descriptor port's
  count). The block control registers the take from the next idle state,
  the port's next valid and the next quiet flag. The synchronized ``RUN``
  stays a gate input, because its next value is the synchronizer's first
  stage, which must drive nothing but the second.
- Commit 5ebc584 (check-store macro registers). After the first three
  changes the synthesized netlist showed the stream-read grant reaching
  the gates of the check-store macros' address and data registers through
  16 cells, against 14 on the previous RTL. The address register now loads
  every cycle and the data register on every write, which the macro reads
  only with ``ce``.
- Commit f915b32 (combine data). The same run's list of deepest data paths
  put 64 of the 100 worst non-enable endpoints on paths from ``head`` into
  the transposer's beat queue and the packed HARQ-out beat (up to
  -71.5 ps, 16 cells). The head slot's beat is now a register loaded from
  the slot of the next head, so the slot select leaves the adders. No
  latency changes.

The enable depths before and after are in the run record "Clock-gate
enables a cycle early (run 020)".

Four commits followed release 1.0 (run 021). Its sign-off run failed
setup by 26.4 ps on clock-gate enables of the lanes, reached from the
check store's ``ra_stall`` register through the stall's OR and an
eight-cell buffer tree. Commit 70adf10 loads the stall in nine copies from
the next values of its three terms, each copy driving one group of units,
which takes those enables to four cells on the synthesized netlist. No
cycle changes, and a probe compares every copy with the OR in every
cycle. Commits c86206b, 62982ae and 2bc35ed mend three faults that the
bench's runs ``lap_gap``, ``len_err`` and ``busy_held`` show: a lap that
ends inside its last staged beat, LEN_ERR carried into later blocks, and
BUSY with a held descriptor.
