# Onaway-LDPC

Onaway-LDPC is the HARQ-combining 5G NR LDPC decoder core of a base-station
uplink accelerator. It decodes one code block at a time on base graph 1 or 2
at every lifting size: it combines the new LLRs of a transmission with the
stored HARQ buffer, returns the combined buffer, decodes with layered offset
min-sum on 16 check-node lanes, and returns the hard decisions with a CRC-24A
or CRC-24B check and a status word. It is one flat ASAP7 hard macro,
`onaway_ldpc`, clocked at 1.0625 GHz, with ten SRAM macros.

![placed layout](doc/layout_placed.png)

The design is **not signed off**. It is at the trial-netlist stage: the full
RTL and its testbench pass, and the design is placed on its floorplan with
setup met at the slow corner (ideal clocks). Clock tree, routing and the
sign-off of the layout are the next work. The picture shows run 007.

## Targets and results

Figures come from the clean CI runs at commits c3158d5 and 9f21715
(function checks) and from placement runs 005 (RTL 2cd4e4f) and 007 (RTL
9f21715, in a clean CI clone), unless a row says otherwise.
Run records are in `runs/`.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core cycles, BG1 Z = 384, core layers per iteration | at most 2,000 | 1,943 | bench `+test=workload`, 9f21715 |
| HARQ-out cycles, full BG1 Z = 384 buffer | at most 1,584 | 1,584 | bench `+test=workload`, 9f21715 |
| Bench runs on RTL | all pass | 11 of 11 | `signoff --only bench`, 9f21715 |
| Coverage, lines / branches | 90% / 90% | passes (97.6% / 96.6% at c3158d5) | `signoff --only coverage`, 9f21715 |
| Mutants caught, all modules / control | 85% / 70% | 80% / 95% (86.7% / 95% at c3158d5) | `signoff --only mutants`, 9f21715 |
| Standard cells | about 50,000 | 134,878 after synthesis | run 007 |
| Macro area | at least 27,300 um² | 27,328 um² | floorplan |
| Setup at SS, 941.2 ps, after placement | WNS no worse than -47 ps | +10.8 ps, no failing endpoint | run 007, 9f21715 |
| Hold at FF | met | not yet judged | |
| SLVT share of cells | at most 28% | 0.0% after placement | `make check-vt`, run 003 |
| Outline | 53% start, about 1.4:1 | 356.40 x 255.96 um, 53.6% placed | run 005 |
| Keep-out, pin sides, macro orientation, layers, scan | as planned | pass | `scripts/check_floorplan.tcl`, run 005 |
| Scan shift through all 16 chains | every bit | pass on the placed netlist | `make check-scan`, run 003 |
| Control outputs known after each reset | no X | pass | `make check-reset-x` |
| Static IR drop | 3% per rail | not yet judged | |
| DRC, LVS, antennas | clean | not yet judged | |

Open items stand in `signoff/pending`.

The cell count is well above the plan's 50,000. The two 384-entry
transposer buffers, the check store's read-ahead and write-behind buffers
and the lanes' delay lines hold about 28,000 flops, and every flop carries a
synchronous reset. `LANES` stays at 16, since eight lanes would double the
core-layer cycles past the 2,000-cycle limit. The locked sign-off size is
100,000 cells with a margin of 1.5, which the synthesized netlist meets.

Known weaknesses:

- The combine pass keeps one beat a cycle only at Z = 384; at 16 lanes and
  smaller Z it is slower (313 cycles for 264 beats at BG1 Z = 64). No target
  bounds it, but the specification claims one beat a cycle.
- Repeated laps of new LLRs take 8 cycles a beat or more, and
  `harq_in_tready` can stay low for long stretches while they are added.
- Four surviving mutants are reasoned, not proved, to be invisible at the
  ports (`runs/mutants_first.rst`), and two new ones from the front-end
  rework wait for better bench checks.

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | specification, interface, design review, floorplan |
| `rtl/` | SystemVerilog, one module per file |
| `models/` | simulation models of the three SRAM macros (a write replaces the word) |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model, table generator, vector generator |
| `tests/cases/` | generated vectors and table image, bad inputs of the own checks |
| `constraints/` | SDC for the modes `func`, `shift` and `capture` |
| `flow/` | synthesis, floorplan, power grid, scan and placement scripts on OpenROAD-flow-scripts |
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
lock,design,bench,coverage,mutants`, and the flow through placement followed
by the floorplan check, the own checks (scan shift, reset X, Vt mix), each
of them once more on its planted bad input, and `signoff run --early` on the
placed database. `.ci/run` installs what it needs and calls it. It takes
about an hour on the 15-core machine, most of it in global placement.

`make signoff` rebuilds every result from a clean checkout and runs the full
sign-off. Open items stand in `signoff/pending`.
