# Onaway-LDPC

Onaway-LDPC is the HARQ-combining 5G NR LDPC decoder core of a base-station
uplink accelerator. It decodes one code block at a time on base graph 1 or 2
at every lifting size: it combines the new LLRs of a transmission with the
stored HARQ buffer, returns the combined buffer, decodes with layered offset
min-sum on 16 check-node lanes, and returns the hard decisions with a CRC-24A
or CRC-24B check and a status word. It is one flat ASAP7 hard macro,
`onaway_ldpc`, clocked at 1.0625 GHz, with ten SRAM macros.

![routed layout](doc/layout_routed.png)

The design is **not signed off**. The RTL is frozen at commit c4f14ec with
the outline fixed (die 356.40 x 255.96 um, 91,224 um², aspect 1.39, 53.5%
starting utilization; see the specification's "RTL freeze" and the
floorplan note). The first full pass has reached a GDS: run 014 took run
013's placement and tree through detailed routing, fill and the final
stage (runs/014_route.rst), and the whole sign-off run on it failed only on
what the dirty route and the tree leave open (runs/015_flow_fixes.rst).
The route is dirty by design of that pass: detailed routing stops after its
first iteration, which took 96 minutes at 14 threads and left 64,030
violations, since the repair iterations were on course for several hours
each at this size. The flow has since been changed for the register names,
the scan-enable buffering, the setup repair after the tree and the routing
layers, and no layout has been routed with those changes yet. The picture
shows the final GDS of run 014 (flow at e6d2aa2), M2 to M7 by colour, with
the ten macros as the open rectangles; the placed layout of run 013 is in
`doc/layout_placed.png`.

## Targets and results

Function figures come from the sign-off command's bench, coverage and
mutant checks at commit 6a2da5f (the RTL of the freeze with the bench of
the second review), layout figures from run 011 (RTL c4f14ec), unless a
row says otherwise. Every layout run is of the frozen RTL c4f14ec. Run 014
is the flow at e6d2aa2 (first-pass route and the whole sign-off run), run
015 the flow at ded2e87 through global routing. Run records are in
`runs/`.

| Target | Limit | Result | Run | State |
|---|---|---|---|---|
| Core cycles, BG1 Z = 384, core layers per iteration | at most 2,000 | 1,943 | bench `+test=workload`, 6a2da5f | met |
| HARQ-out cycles, full BG1 Z = 384 buffer | at most 1,584 | 1,584 | bench `+test=workload`, 6a2da5f | met |
| Bench runs on RTL | all pass | 12 of 12 | `signoff --only bench`, 6a2da5f | met |
| Probe build (internal checks of the second review) | all pass | 12 of 12 runs | `make check-probes`, 88219cd | met |
| Coverage, lines / branches | 90% / 90% | 97.98% / 97.13% | `signoff --only coverage`, 6a2da5f | met |
| Mutants caught, all modules / control | 85% / 70% | 86.7% / 95% (26 of 30, 19 of 20) | `signoff --only mutants`, 6a2da5f | met |
| Standard cells | about 50,000 | 135,403 after synthesis (135,716 in run 011) | run 015 | open |
| Synthesized size against the locked 100,000 | at most 1.5 times | 1.36 times | `signoff --only size`, run 010 netlist | met |
| Macro area | at least 27,300 um² | 27,328 um² | floorplan | met |
| Setup at SS, 941.2 ps, after the clock tree | WNS 0 | -154.14 ps, 2,175 endpoints (placement parasitics, repair of the worst path only); -54.03 ps with repair over every endpoint in run 013 | run 015 (flow at ded2e87), flow report | open |
| Hold at FF, after the clock tree | WNS 0 | +0.35 ps (11,252 hold buffers, against 5,225 in run 013) | run 015 (flow at ded2e87), flow report | met before routing |
| Global routing | no overflow | 0 overflow, 27.2% of resources, 1.78 m of wire, M2 demand 41% below run 013's | run 015 (flow at ded2e87) | met before detailed routing |
| Detailed routing | clean | first pass only: 64,030 violations (most on M2), 1.54 m of wire | run 014 (flow at e6d2aa2) | open |
| LVS (metal traced to the cell pins) | clean | 4,266 shorts, VDD to VSS among them | `signoff --only decks,logic`, run 014 | open |
| Setup / hold after routing, SS / FF, func | WNS 0 | -219.1 ps / -139.5 ps (extracted from the dirty route) | `signoff --only timing,layout`, run 014 | open |
| Equivalence, structure, crossings, size on the final netlist | pass | pass | `signoff --only decks,logic`, run 014 | met |
| Final netlist against the RTL (`rtl`) | proved | 6,196 of 26,508 registers not proved; 2,754 without a partner (memory flops renamed by synthesis) | whole sign-off, run 014 | open |
| Synthesized netlist of the new flow against the RTL (`rtl`) | proved | pass, 745 s | `signoff --only rtl` on `1_synth.odb`, run 015 | met before layout |
| Whole sign-off run | SIGNOFF PASS | FAIL: 21 checks pass; routing, drc, clocks fail (since listed as open items); rtl, lvs, slack, electrical open | `make signoff`, run 014 (2 h 56 min) | open |
| Routing and DRC deck | clean | 41,981 violations read back (17,022 M2 end-of-line keep-out); 14 of 17 deck rules broken | whole sign-off, run 014 | open |
| Clocks | pass | port skew 69.8 ps against 47.06 ps; clock slew 354.7 ps at TT on detoured leaf nets | whole sign-off, run 014 | open |
| Placement, grid, macros, parasitics, corners, power on the final database | pass | pass | `signoff --only timing,layout`, run 014 | met |
| SLVT share of cells | at most 28% | 0.77% after the clock tree (1,146 of 148,714) | `make check-vt`, run 011 third tree | met before routing |
| Outline | 53% start, about 1.4:1 | 356.40 x 255.96 um, 53.5% | run 011 | met |
| Keep-out, pin sides, macro orientation and tracks, layers, scan | as planned | pass at placement | `scripts/check_floorplan.tcl`, placement at 60d20ae | met at placement |
| Scan shift through all 16 chains | every bit | pass on the final netlist (29,225 flops, 94 s) | `make check-own`, run 014 final | met |
| Control outputs known after each reset | no X | pass | `make check-own`, run 014 final | met |
| Largest scan-enable net on the clock gates | no slew miss | 12 gates (99 in run 014, whose SE pins missed slew at 3.67 ns) | `runs/014_se_nets.tcl`, run 015 tree | met before routing |

Open items stand in `signoff/pending`.

The cell count is well above the plan's 50,000. The two 384-entry
transposer buffers, the check store's read-ahead and write-behind buffers
and the lanes' delay lines hold about 29,000 flops. Since commits 5600ba4
and 31a8663 only control registers carry a synchronous reset, and synthesis
of 31a8663 gives 125,011 cells (the specification's "Reset rule"). `LANES` stays at 16, since eight lanes would double the
core-layer cycles past the 2,000-cycle limit. The locked sign-off size is
100,000 cells with a margin of 1.5, which the synthesized netlist meets.

Known weaknesses:

- Clock arrivals at the registers spread by about 140 ps at the fast
  corner after the tree. Hold repair after the first tree of run 011 gave
  up at -124.8 ps. Reordering the chains by clock leaf and giving each
  macro a strong clock buffer two levels above its leaf brought the second
  tree's hold to +1.06 ps with 5,949 buffers (8,058 on the third), but the
  spread itself is untouched.
- The combine pass keeps one beat a cycle only with 16 lanes and q of 8 or
  more (Z = 128 and up). Below that it is slower, 264 beats in 316 cycles at
  BG1 Z = 64 and P/16 beats a cycle at fewer lanes (`make bench-rates` at
  bf3941e, in the specification's "Measured rates"). No target bounds it.
- Repeated laps of new LLRs take 8 cycles a beat or more, and
  `harq_in_tready` can stay low for long stretches while they are added.
- Four surviving mutants are reasoned, not proved, to be invisible at the
  ports, and one more (the check store's `rps`) only slows HARQ out at
  smaller Z, which no target bounds.
- CI takes 54 minutes (3,230 s at the last stop), against an aim of 20
  minutes, most of it in global placement.
- Detailed routing needs up to 48 GB of the machine's 47 (it swaps) and
  106 minutes for its first pass, which leaves 64,030 violations spread
  evenly over the logic (run 014). The first repair iteration was on
  course for about 3.5 hours, so no run has finished the repair
  iterations; the route stage stops after the first pass, and the layout
  is dirty (shorts, and timing read from detoured wires). The lower
  placement density and the channel blockages of run 013 did not speed
  the first pass, and cost 45 ps of setup before routing.
- Continuing the router on a routed database, to spread the repair over
  sessions, is no way out: on run 014's first pass the first iteration
  over the existing wires ran at a quarter of the first pass's speed and
  lost access points on nine pins (runs/015_flow_fixes.rst).
- The setup repair after the tree now works on the worst path only. Over
  every failing endpoint it stalled for an hour at -130.6 ps on a clock
  gate's enable, which is clocked 164 ps before its launching register.
- The tree stage of run 015 inserted 11,252 hold buffers, twice run 013's,
  for reasons not yet found; they add to the cells that detailed routing
  has to connect.
- Port registers' clock arrivals spread by up to 70 ps against the
  limit of 47 ps (run 014), a fault of the tree that is not yet worked on.
- The repair on the routed database with extracted parasitics
  (`flow/eco.tcl`) is written but has not run, and no stage calls it.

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
with `py3gpp` 0.6.0 (for the model and the vectors). Only SIGNOFF PASS is a
sign-off.

## Test command

```
make ci
```

`make ci` regenerates the vectors and compares them with the committed ones,
then runs two jobs side by side: `signoff run signoff/onaway_ldpc.toml --only
lock,design,bench,coverage,mutants` followed by the probe build and its
planted faults, and the flow through placement followed
by the floorplan check, the own checks (scan shift, reset X, Vt mix), each
of them once more on its planted bad input, and `signoff run --early` on the
placed database. `.ci/run` installs what it needs and calls it. It takes
54 minutes on the 15-core machine (the last stop's CI run), most of it in
global placement.

`make views` writes the hand-off views of a routed database into
`build/views/`: the abstract LEF (closed on M1 to M7 except the keep-out
below M6), Liberty timing models for the slow and the fast corner (each
from a session of its own, without the SDC's driving cell on `clk` and
`pclk`), the extracted SPEF, the netlist without physical-only cells, the
SDC and the GDS. The SDC sources the sign-off command's `sdc.tcl` for its
port budgets. All seven views were last written from run 014's final
database, whose route is dirty, so they are not for hand-off.

`make signoff` rebuilds every result from a clean checkout, runs the full
sign-off and then the floorplan check and the own checks on the final
database. Open items stand in `signoff/pending`. It has run whole once, on
run 014's layout, in 2 h 56 min with eight jobs, most of it in the routing
and deck checks (runs/015_flow_fixes.rst).
