# Onaway-LDPC

Onaway-LDPC is the HARQ-combining 5G NR LDPC decoder core of a base-station
uplink accelerator. It decodes one code block at a time on base graph 1 or 2
at every lifting size: it combines the new LLRs of a transmission with the
stored HARQ buffer, returns the combined buffer, decodes with layered offset
min-sum on 16 check-node lanes, and returns the hard decisions with a CRC-24A
or CRC-24B check and a status word. It is one flat ASAP7 hard macro,
`onaway_ldpc`, clocked at 1.0625 GHz, with ten SRAM macros.

![routed layout](doc/layout_routed.png)

The design is **not signed off**. Release 1.1 (`doc/release-1.1.rst`) is
run 022's layout, the fourth closure attempt (runs/022_fourth_chain.rst):
the RTL of 8670b65, the flow of 947c209 through the detailed route, and
the ECO of 8ccf458. The outline is fixed (die 356.40 x 255.96 um,
91,224 um², aspect 1.39; see the specification's "RTL freeze" and the
floorplan note). The RTL froze at c4f14ec and changed since for timing
reports and for faults that the bench shows, as the specification
records: only control registers keep a synchronous reset (5600ba4,
31a8663), two high-fanout selects are copied per four lanes, the core
reset leaves its synchronizer from eleven equal registers (981a33e), the
deep clock-gate enables and the combiner's head select are computed a
cycle early from registers (5686bc2 to f915b32), the stall is loaded in
nine copies (70adf10), and three faults of release 1.0 are mended
(c86206b, 62982ae, 2bc35ed), each with a bench run that fails on the
RTL before its mend (`lap_gap`, `len_err`, `busy_held`).

Run 022 answers release 1.0's failing classes in the flow: M5 straps at
the row ends beside the macros, an own clock buffer for registers far
from their leaf, an own buffer at every `scan_out`, a global-route stage
that repairs slew with a 34% margin and hold in every mode from that
mode's own constraints, and a capture mode that leaves `scan_en` free,
so that its tree to the SE pins of the registers and clock gates is
timed against the 10 ns test clocks at every corner. The ECO on the
extracted route found setup met and one hold miss, which it closed by
Vt swaps that keep every wire (the capture register to RVT and its leaf
clock buffer to SLVT).

The whole sign-off run on run 022's final database (`make signoff`,
6,601 s at eight jobs, started at bd191e9) read:

```
SIGNOFF FAIL onaway_ldpc (not signed off): 26 passed; failed: electrical; open: sdc; not applicable: frozen, antenna, rebuilt, levels, faults, record
```

Slack passed every item of every mode and corner (func setup +20.9 ps
at SS, hold +0.5 ps at FF), ir 2.33% on VDD and 2.14% on VSS, clocks
(slew 44.0 ps at TT, port registers within 28.1 ps of the mean), rtl
(7 of 7), LVS, the deck and the routing check. Electrical failed on four
items, each of which needs a new cell and so a new route:

- **slew** at SS in func, shift and capture: one pin,
  `u_decoder.g_lane[2].u_lane.d_v2c[0]_reg/D`, at 326.9 ps against 320
  ps, the only load of a net that a BUFx3 repair buffer drives from
  about 163 um away (295.3 ps at TT);
- **port_buffers**: `scan_in[10]` is wired straight to its chain's first
  register. The scan insertion joins 13 of the 16 `scan_in` ports so,
  and the hold repairs put a delay cell behind 12 of those 13 but not
  this one; the flow gives each `scan_out` a buffer of its own but not
  `scan_in`.

The four items stand in `signoff/pending` with their figures, keyed by
item, so that any other miss fails the run; the rows that named release
1.0's items are gone, and rtl's tool row with them, since rtl passed.
A run of those two checks alone with the new list (`signoff run
--only electrical,sdc`, 3,454 s, on the same final database) read both
OPEN; no whole run has read the new list.

In shift and capture `scan_en` reaches registers and clock gates on both
test clocks, and its arrival against one clock at the other clock's pins
passes no synchronizer. The SDC bounds those arrivals by one 10 ns test
period. That is over the locked limit on the longest `set_max_delay`
(0.9412 ns, the func crossing bound), which the sdc check holds in every
mode; no bound under it can hold there, since the scan-enable tree alone
takes about 1.7 ns at SS. The two items (`onaway_ldpc:sdc:limits/shift`,
`limits/capture`) stand in `signoff/pending`, with their twins for the
early run.

The picture shows run 022's final database (6_final.odb, the database of the
whole sign-off run above), streamed without metal fill by `make layout-snapshot`: M2 to M7 by colour, with the ten macros as the
open rectangles. The placed layout of run 022 is in
`doc/layout_placed.png`. Release 1.0 (`doc/release-1.0.rst`) is run 021's
layout; its stages, sign-off runs and views are in
`runs/021_third_closure.rst`, the trials toward run 022 in
`runs/022_trials.rst`, the comparison of global-route parasitics with
extraction in `runs/020_correlation.rst`, and the ECO route's pace in
`runs/020_eco_route_grt_repair.rst`. Scripts that the chain no longer
runs stay in the tree: release 1.0's global-route stage,
`flow/post_grt.tcl`, runs at c233bd6, and the tree stage's move of
gate-enable launch registers, `flow/gate_enables.tcl`, at 05451bc. The
ECO route (`make eco-route`, `flow/eco_route.tcl`) is a target outside
the chain.

## Targets and results

Figures come from the whole sign-off run on run 022's final database
(RTL 8670b65, ECO 8ccf458) unless a row says otherwise. Run records are
in `runs/`, the run table in `runs/runs.csv`.

| Target | Limit | Result | Run | State |
|---|---|---|---|---|
| Core cycles, BG1 Z = 384, core layers per iteration | at most 2,000 | 1,943 | bench `+test=workload`, whole sign-off run, run 022 | met |
| HARQ-out cycles, full BG1 Z = 384 buffer | at most 1,584 | 1,584 | bench `+test=workload`, whole sign-off run, run 022 | met |
| Bench runs on RTL | all pass | 16 of 16 items, 12 runs (among them `lap_gap`, `len_err` and `busy_held`, which fail on f915b32) | whole sign-off run, run 022 | met |
| Gate-level bench on the synthesized netlist | all pass | 24 of 24 items, from four start states | whole sign-off run, run 022 | met |
| Probe build (internal checks of the second review, write-back latency, stall copies) | all pass | 12 of 12 runs; 219,558 write-backs checked, worst exactly d + 10; every stall copy equal to the OR on 136,824 stalled cycles | `make check-probes`, 8670b65 | met |
| Coverage, lines / branches | 90% / 90% | 98.06% / 96.70% | whole sign-off run, run 022 | met |
| Mutants caught, all modules / control | 85% / 70% | 86.7% / 85% (26 of 30, 17 of 20) | whole sign-off run, run 022 | met |
| Control outputs known after each reset | no X | pass | `make check-reset-x`, in `make signoff` after the run | met on RTL |
| Final netlist against the RTL (`rtl`) | proved | 7 of 7 items: 234 of 234 outputs, 29,499 of 29,505 registers' next states proved, no difference in 64 random runs of 20,000 cycles | whole sign-off run, run 022 | met |
| Final netlist against the synthesized one (`equiv`) | proved | 6 of 6 items, 29,437 of 29,437 registers | whole sign-off run, run 022 | met |
| Standard cells | about 50,000 | 123,582 after synthesis, 151,694 in the final layout | whole sign-off run, run 022 | open |
| Synthesized size against the locked 100,000 | at most 1.5 times | 113,695 cells, buffers and ties aside (1.14 times) | whole sign-off run, run 022 | met |
| Macro area | at least 27,300 um² | 27,328 um² | whole sign-off run, run 022 | met |
| Outline | 53% start, about 1.4:1 | 356.40 x 255.96 um, 59.6% in the final layout | whole sign-off run, run 022 | met |
| Setup at SS, 941.2 ps, after the clock tree | WNS 0 | -40.7 ps after the worst-path repair (placement parasitics), on the transposer's queue and the check store's staged reads | run 022, tree stage log | met later, after global routing |
| Hold at FF, after the clock tree | WNS 0 | +4.5 ps with 4,304 delay cells at a 5 ps margin | run 022, tree stage log | met before routing |
| Global routing | no overflow | 0 overflow, 27.35% of resources, 1.81 m of wire | run 022 | met |
| Timing with global-route parasitics, after the repair | setup 0, hold margins by class | setup +17.3 ps func, +174.3 ps shift and capture; hold +7.6 ps in every mode with the class margins met; design rules met at a 34% slew margin; 7,115 cells in 61 min at 12 threads | run 022 `flow/post_grt_next.tcl` (947c209) | met |
| Detailed routing | clean | 0 router violations after pass 6 (first pass 40,541), 2 h 14 min at 14 threads, peak 44.3 GiB; routing check 6 of 6 (0 opens, shorts and rule violations) | run 022 `make route`; whole sign-off run, run 022 | met |
| Timing of the final layout, every mode at SS, TT and FF | WNS 0 | 54 of 54 items: func setup +20.9 ps at SS (`u_decoder.u_check.in_placed[218]_reg/D`), test modes +194.0 ps; hold +2.4 ps at SS (`scan_in[10]`), +0.5 ps at FF (`u_combiner.staged[85]_reg/D`) | whole sign-off run, run 022 | met |
| Whole sign-off run | SIGNOFF PASS | SIGNOFF FAIL: 26 passed, electrical failed (4 items), sdc open (2 rows) | `make signoff` on run 022's final database, 6,601 s at 8 jobs | open |
| LVS, DRC deck, routing check | pass | lvs 7 of 7, drc 3 of 3 (258 rules), routing 6 of 6 | whole sign-off run, run 022 | met |
| Static IR drop per rail | at most 3% | 2.33% VDD (16.3 mV), 2.14% VSS (15.0 mV) | whole sign-off run, run 022 | met |
| Clock slew at TT / port registers' skew | 60 ps / within 47.06 ps of the mean | 44.0 ps, 0 of 29,437 pins over / 28.1 ps at SS, 25.4 ps at TT, 31.9 ps at FF, 0 of 833 over | whole sign-off run, run 022 | met |
| Slew, capacitance and ports' buffers | 320 ps, 23.04 fF, every port buffered | 1 pin at 326.9 ps at SS in each mode (295.3 ps at TT); capacitance 17.6 fF worst; `scan_in[10]` without buffer | whole sign-off run, run 022 | open |
| Constraints, exceptions, crossings | as locked | constrained 26 of 26, exceptions 3 of 3 (15 exceptions, each with its reason), crossings 10 of 10; sdc 31 of 33, `limits/shift` and `limits/capture` listed | whole sign-off run, run 022 | open (sdc rows) |
| Power | none set | 124.2 mW at TT on the workload (sign-off); 120.6 mW at SS under the workload's activity and 244.9 mW at default activity, each with the macros' 35 mW (`make own-figures`) | whole sign-off run, run 022; own figures on run 022's final database | recorded |
| Port timing against the budgets, func | slack at least 0 | worst +58.1 ps setup (`harq_in_*` inputs) at SS, +4.3 ps hold (`harq_in_*` inputs) at FF | `make port-timing` on run 022's views | met |
| Hand-off views read back | every item | all pass except `desc_tready`'s clock-to-output arcs at both corners, 5.95 to 7.12 ps short in the models | `make views` on run 022's final database (8ccf458) | open |
| SLVT share of cells | at most 28% | 2.84% (4,302 of 151,694 cells), RVT 1 cell | `make check-vt`, in `make signoff` after the run | met |
| Keep-out, pin sides, macro orientation, tracks and gaps, layers, scan | as planned | pass on the final database | `scripts/check_floorplan.tcl`, in `make signoff` after the run | met |
| Scan shift through all 16 chains | every bit | pass on the final netlist (29,437 flops, lengths 322 to 1,941, 7,812 shifts, 57 s) | `make check-scan`, in `make signoff` after the run | met |

Open items stand in `signoff/pending`.

The cell count is well above the plan's 50,000. The two 384-entry
transposer buffers, the check store's read-ahead and write-behind buffers
and the lanes' delay lines hold about 29,000 flops. `LANES` stays at 16,
since eight lanes would double the core-layer cycles past the 2,000-cycle
limit. The locked sign-off size is 100,000 cells with a margin of 1.5,
which the synthesized netlist meets.

Known weaknesses:

- The flow gives `scan_in` ports no buffer of their own: the scan
  insertion joins 13 of 16 to their chain's first register directly, and
  only the hold repairs' delay cells stand between 12 of them and their
  register. `scan_in[10]` has none, fails the electrical check's
  port_buffers item, and carries the layout's worst hold at SS (+2.4 ps,
  after the ECO's Vt swaps). Giving each `scan_in` a buffer at its port,
  as `flow/scan_out_buffers.tcl` does for `scan_out`, needs a new
  placement and route.
- One pin, `u_decoder.g_lane[2].u_lane.d_v2c[0]_reg/D`, reads 326.9 ps
  of slew at SS against 320 ps: a BUFx3 repair buffer drives it alone
  over about 163 um. The global-route stage's design repair, with its 34%
  slew margin, left it; its figure at the global route was not read.
- `desc_tready`'s output buffer sits beside its logic about 111 um from
  the pin, so the timing models, which lump that wire as a load, read its
  clock-to-output arcs 6 to 7 ps short (the views' read-back fails them).
  Every `scan_out` arc matches since run 022's port buffers.
- Detailed routing takes most of a sitting: 2 h 14 min at 14 threads
  under jemalloc in run 022 (3 h 10 min in run 021, 5 h 1 min when run
  021 was built again on a slower machine). The commonest first-pass
  markers are M2 end-of-line keep-out, and AO221x1 draws 1.5 markers a
  cell, about five times the scan flops (runs/021_third_closure.rst). Its
  peak is 44.3 GiB of the machine's 47.2 (run 022), so nothing heavy can
  run beside it, and the ECO route, whose first pass passed 44 GB at 12%
  on run 019's route, does not fit at all. The route must start with
  timing met, and the ECO only swaps Vt.
- Setup after the tree misses by 40.7 ps in run 022. The repair after
  global routing meets it at the global route's estimate (+17.3 ps),
  and extraction after the route read +20.9 ps, so in run 022 that
  estimate was not optimistic on the worst path; run 020 had found it
  about 36 ps optimistic.
- The combine pass keeps one beat a cycle at Z = 128 and at every lifting
  size from 160 up. It is slower at Z = 144 (594 beats in 632 cycles at
  BG1), at the smaller sizes with 16 lanes (264 beats in 316 cycles at BG1
  Z = 64), and it runs at about P/16 beats a cycle with fewer lanes. These
  figures come from the bench of `make bench-rates` run at all 51 lifting
  sizes on RTL f915b32 (specification, "Measured rates"). No target bounds
  it.
- Over all 51 lifting sizes in the same run, a repeated lap of new LLRs
  takes up to 21.4 cycles a beat at the port (BG1 Z = 18), and
  `harq_in_tready` stays low for up to 313 cycles at a stretch while HARQ
  in is taken (BG1 Z = 2).
- Seven mutants survive, and each is listed as a miss. Five are reasoned,
  not proved, to be invisible at the ports. Survivor 90 differs from the
  design only from a start state of zeros, which the mutant check does not
  use; from its start of ones no port sequence reaches the one word it
  changes (0 of 4,046 such words in `make check-probes`). Survivor 94
  differs only in a queue-full stall behind an extension edge, which an
  exhaustive search of the bank sets that the table rule allows never
  raises (`make check-queue-reach`). The search is a model of the write
  queues, held against the RTL's stall positions, not a proof on the RTL
  (runs/mutants_first.rst).
- The ECO swaps LVT to SLVT on failing setup paths, LVT to RVT for hold
  misses of up to 10 ps, and a capture register's clock buffers to SLVT
  for a hold miss that no data cell can close, on the extracted route,
  which keeps every wire. Up to run 021 its SLVT and RVT steps skipped
  every cell with a bus bit in its name, which the database spells with
  escaped brackets (mended at 8ccf458). An RVT swap gained at most 23 ps
  of hold on run 019's 50 worst extracted hold paths and closed none of
  them (run 020), so larger hold misses can be closed only before the
  route.
- The tree stage's estimates read hold 22 to 36 ps and setup 58 to 70
  ps better than extraction on the mean (run 020), mostly from the clock.
  Hold margins are therefore set after global routing, by class, and the
  tree keeps 5 ps.
- The tree builder clocks each clock gate by its own insertion delay
  ahead of its registers (139.9 ps on average over run 021's 50 worst),
  which made gate enables release 1.0's worst setup paths. The RTL
  computes the deep enables a cycle early from registers and loads the
  stall in nine copies; in run 022's final layout the worst setup path at
  SS ends at a data register (+20.9 ps).
- The global-route stage's hold repair reroutes each delay cell's nets on
  the global route and rechecks the whole routing grid, so thousands of
  delay cells take over an hour in one mode (runs/022_trials.rst).

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review, floorplan, own checks |
| `rtl/` | SystemVerilog, one module per file |
| `models/` | simulation models of the three SRAM macros (a write replaces the word) |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model, table generator, vector generator |
| `tests/cases/` | generated vectors and table image, bad inputs of the own checks |
| `constraints/` | SDC for the modes `func`, `shift` and `capture` |
| `flow/` | synthesis, floorplan, power grid, scan, placement, clock tree, routing and hand-off view scripts on OpenROAD-flow-scripts |
| `scripts/` | the block's own checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table and records |

## Tools

The project needs the installed `signoff` command (its sign-off), OpenROAD
and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator 5, Icarus Verilog, KLayout, GNU make and Python 3
with `py3gpp` 0.6.0 (for the model and the vectors). The route stages run
the router under jemalloc, from Debian's `libjemalloc2`. Only SIGNOFF PASS
is a sign-off.

## Test command

```
make ci
```

`make ci` regenerates the vectors and compares them with the committed ones
(and once more against a planted change), then runs, six jobs at a time:
`signoff run signoff/onaway_ldpc.toml --only lock,design,bench,coverage,mutants`,
the probe build and the four-state reset check with their planted faults,
and the CI variant of the flow through placement followed by the floorplan,
scan and Vt checks with their planted faults and `signoff run --early` on
the placed database. `.ci/run` installs what it needs and calls it.

The CI variant (`FLOW_VARIANT=ci`, `flow/ci.mk`) has the normal synthesis
and floorplan but places without the timing-driven rounds, stops global
placement at 20% overflow, and leaves out the repair after it and the
improvement pass of detailed placement. Its results and stamps are kept
apart from the normal build. Every check that CI runs reads this placement:
unconstrained endpoints, constraints that match nothing, illegal macros and
unconnected supplies in the early run, and the floorplan script's targets.
Slack, wire length, repair buffers and bin density of a placement are not
judged in CI and are left to `make signoff`, which places with the normal
settings. `.ci/run` passed in a clean clone of 4f5063a with an empty HOME
in 2,041 s (34 minutes), at the default job counts. Its bench passed 16 of
16 items, coverage read 99.45% of lines and 98.90% of branches, and the
mutants 26 of 30 and 17 of 20 with the seven survivors listed below. The
mutant check took 2,021 s of the run.

## Vectors

`make vectors` regenerates every committed vector and table image in
`tests/cases/` from the bit-exact model (`model/`) and fails on a file that
differs, is missing or is not committed. Each case is six files,
`NAME.count.hex` (blocks and beats per stream), `NAME.desc.hex` (one 64-bit
descriptor a block), `NAME.llr.hex` and `NAME.hin.hex` (128-bit input beats),
`NAME.hout.hex` (expected HARQ-out beats) and `NAME.dec.hex` (expected
decision words, with the status word flagged by a leading 1). `table.hex`
and `table_banks.hex` are the base-graph table images loaded over APB.

To check a netlist or another implementation, build the testbench
`tb/onaway_ldpc_tb.sv` (with `tb/axis_out_check.sv`) around it in place of
the RTL and run it with the plusargs that `design.json` lists under
`bench`, such as `+test=playback` (the cases `bg1_sizes`, `bg2_sizes`,
`harq` and `lanes` in turn; `+case=` takes one case or a comma list) or
`+test=directed +seed=3 +table=table_banks`; `+cases=` points it at another
folder of vectors. The testbench loads the table over APB, drives the
descriptor, LLR and HARQ-in streams from the files, and compares both
output streams beat by beat. Another testbench can read the same files in
the same way. The `directed` run also plays alone each block whose new
LLRs fill only core columns, among them one at every lifting size (case
`core_sizes`), and holds its `CORE_CYCLES` to the bounds that the
specification gives under "Throughput", so a wrong lane split shows at
the register even where the decoded bits are right.

## Hand-off views and sign-off

`make views` writes the hand-off views of a routed database
(`VIEWS_DB`, the final database by default) into `build/views/`: the GDS,
the abstract LEF (supply pins on M7, closed on M1 to M7 except the keep-out
below M6), Liberty timing models for the slow and the fast corner (each
from a session of its own, from the func SDC without its driving cells and
output loads), the netlist without physical-only cells, the extracted
SPEF, and one SDC for each mode (func, shift, capture), which is the
project's own SDC read in that mode. Every session that writes or reads
the views must hold RVT's LEF and RVT's Liberty at its corner. The
read-back compares the LEF's pins, size and obstructions with the
database, the LEF pins with the GDS pin shapes, and the netlist's cells
with the GDS cells, reads the SDC files back for clock uncertainty on pins
and against the project's SDC, times the netlist with each mode's SDC and
the SPEF at each corner, and compares every setup, hold and
clock-to-output arc of both models with flat timing within 5 ps. A
missing, empty or unreadable view fails the target, and
`make views-check-bad` plants thirteen faults that the read-back must
name. The views of run 022's final layout were made and read back at
8ccf458: every item passed except the four clock-to-output arcs of
`desc_tready`, whose long output wire the models carry as a lumped
load, and `make views-check-bad` saw the read-back fail on every planted
fault of those views. The layout is not signed off, so they serve trial
integration only. `make port-timing` times each port group from the
views. The integration notes (`doc/integration.rst`) give what the top
needs.

`make signoff` rebuilds every result from a clean checkout, runs the full
sign-off and then the floorplan check and the own checks on the final
database. Open items stand in `signoff/pending`. It has run whole on run
014's layout (2 h 56 min at eight jobs, runs/015_flow_fixes.rst) and on
run 021's final layout (2 h 34 min at eight jobs, runs/021_third_closure.rst)
and on run 022's (6,601 s at eight jobs, the routing check alone 6,151 s,
runs/022_fourth_chain.rst).
