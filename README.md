# kirkbean-scm

kirkbean-scm is a 400 Gb/s shared-context message multiplexer for an HPC NIC. It takes message descriptors and 64-byte payload segments from the host queue block, keeps the messages of each sender and peer pair in sequence order, binds each pair to one of a small pool of transport contexts, and sends one 576-bit flit per 1.25 ns cycle to the transport engine. It is one flat hardened block in ASAP7 at 800 MHz, about 50,000 cells and 15 SRAM macros, in a 4:1 strip.

![routed layout of the block](runs/final.png)

![routed layout of the dense derivative, drawn to the same width](runs/final_dense.png)

The block (above, 300.186 by 74.520 um) is **signed off** and released as 1.0. The dense derivative `kirkbean_scm_dense` (below, 274.860 by 69.120 um, drawn to the same width) is the same frozen RTL, netlist and testbench in a 19,000 um2 outline for the two-port product, which carries two instances. It is **signed off** too, and is released as 1.1 beside the unchanged 1.0 block. One `make signoff` from an empty `build/` at commit ab464f7 (run `signoff_5`, `runs/signoff_5.rst`) built both from RTL to GDS and gave `SIGNOFF PASS` for each in the modes func, shift and capture at SS, TT and FF, and the project's own scripts passed on both in the same run; `signoff_8` (at 743840f, `runs/signoff_8.rst`) and `signoff_10` (at ddec48a, `runs/signoff_10.rst`) did so again with the same databases (SHA-256 fce42cf6 and 5fd206b6) and figures. The RTL is frozen at commit 170d09d.

ECO 1 (revision 1) adds `STATUS.credit_overflow`, the `CONFIG.revision` field and a fix of the credit count at 255 to both released layouts as a scripted ECO on their routed databases, with its RTL and testbench changes as patches in `eco/`. Both ECO databases are **signed off** and form release 1.2. One `make signoff` from an empty `build/` in a fresh clone of commit ddec48a (run `signoff_10`, `runs/signoff_10.rst`, 4 hours 0 minutes on 15 cores) built all four configurations from RTL to GDS, ECO 1 included, with no hand step, gave `SIGNOFF PASS` for each of `kirkbean_scm`, `kirkbean_scm_dense`, `kirkbean_scm_eco1` and `kirkbean_scm_dense_eco1` with the record compared, and the project's own scripts and `make handoff` passed on all four in the same run (28 of 28 steps). Its four databases are those of `signoff_5` and `signoff_7` (SHA-256 fce42cf6, 5fd206b6, e532c484 and 051ed368), so every figure below holds for it. The earlier attempt `signoff_8` (743840f) failed at the block's ECO build, where the two ECO builds synthesized side by side in one folder; that was fixed in 17821cb, and `signoff_9` ran the ECO half alone.

## Targets and results

Figures name the run that gave them. Runs are in `runs/` (table `runs/runs.csv`). Both columns come from `signoff_5`, on the final databases that `make signoff` built at commit ab464f7; `signoff_8` (commit 743840f) and `signoff_10` (commit ddec48a) gave the same databases and figures. The block's figures equal those of `signoff_3` (commit b5e5aa0, release 1.0), since the block's flow gives the same database.

| Target | Limit | Block 1.0 | Dense derivative 1.1 | Run |
|---|---|---|---|---|
| Throughput, workload run | at least 400 Gb/s | 409.3 Gb/s | 409.3 Gb/s | `signoff_5`, bench `test=workload` |
| First flit after its descriptor, uncontended | at most 9 cycles | 8 cycles | 8 cycles | `signoff_5`, bench `test=latency` |
| Setup at SS, func, extracted | slack at least 0 | +4.7 ps | +17.8 ps | `signoff_5` |
| Setup at SS, shift and capture | slack at least 0 | +942.8 ps | +947.1 ps | `signoff_5` |
| Hold at SS and FF, every mode | slack at least 0 | +0.6 ps at FF, +20.5 ps at SS | +0.6 ps at FF, +17.7 ps at SS | `signoff_5` |
| Clock insertion at SS, `core_clk` / `reg_clk` | at most 350 / 420 ps | 283.4 / 240.1 ps | 263.0 / 237.0 ps | `signoff_5`, own clock report |
| Core skew across flops | at most 80 ps | 50.9 ps at SS, 34.5 ps at FF | 36.6 ps at SS, 25.1 ps at FF | `signoff_5`, own clock report |
| SRAM clock pins against their launching and capturing flops | within the 80 ps skew window | all 26 pins within it (widest span 72.9 ps) | all 26 pins within it (widest span 76.7 ps, `u_staging.u_link.u_macro/wclk`) | `signoff_5`, own clock report |
| SLVT share of cells | at most 35% | 17.7% | 17.7% | `signoff_5`, own cell report |
| Hold buffers | under 10% of cell area | 2.64% (2,747 buffers) | 2.52% (2,618 buffers) | `signoff_5`, own cell report |
| Static IR drop per rail (estimate: SRAM power figures) | at most 3% | 1.81% sign-off; 2.05% own bump model | 1.71% sign-off; 2.20% own bump model | `signoff_5` |
| Die area | at most 22,370 um2 (block); at most 19,000 um2 (derivative) | 22,369.9 um2, 300.186 x 74.520 um | 18,998.3 um2, 274.860 x 69.120 um | `signoff_5`, `runs/rtl_freeze.rst`, `runs/dense_1.rst` |
| Utilization of the core at sign-off | none | 58.2% | 68.8% | `signoff_5` |
| Cells, `NUM_CTX` = 20 | about 50,000 | 44,554 logic cells, 54,725 placed | 44,554 logic cells, 54,598 placed | `signoff_5` |
| Slew on every pin | Liberty's limits | met in every mode and corner | met in every mode and corner | `signoff_5` |
| Routing, DRC, LVS | 0 violations, no error beyond a stock block's, clean | 0, pass, pass | 0, pass, pass | `signoff_5` |
| RTL line and branch coverage | at least 90% | 99.6% / 99.3% | 99.6% / 99.3% | `signoff_5` |
| Mutants caught, all / control | at least 85% / 70% | 100% / 95% | 100% / 95% | `signoff_5` |
| Scan shift through every chain, four-state simulation | pass | pass, pass | pass, pass | `signoff_5`, own scripts |

## ECO 1 (release 1.2)

Both columns come from `signoff_7` on the ECO databases that `make final ECO=eco1` built at commit 011a9ad from the final databases of `signoff_5`; `signoff_9` (the ECO half of `make signoff` at commit 17821cb) and `signoff_10` (the whole of `make signoff` from an empty `build/` at commit ddec48a) built the same databases with no hand step and gave the same figures; `runs/eco1_block.rst` and `runs/eco1_dense.rst` compare every figure with the release. Each ECO configuration has the same locked limits as its release, a `[frozen]` table against the released database and its own goals at twice the estimates of the specification's section ECO 1.

| Target | Limit or goal | Block ECO 1 | Dense derivative ECO 1 | Run |
|---|---|---|---|---|
| Setup at SS, func | slack at least 0 | +5.1 ps | +12.5 ps | `signoff_7` |
| Hold at SS and FF, every mode | slack at least 0 | +2.8 ps at FF, +20.6 ps at SS | +0.8 ps at FF, +17.9 ps at SS | `signoff_7` |
| Clock insertion at SS, `core_clk` / `reg_clk` | at most 350 / 420 ps | 283.9 / 241.3 ps | 263.0 / 237.4 ps | `signoff_7`, own clock report |
| Core skew across flops | at most 80 ps | 49.4 ps at SS, 33.7 ps at FF | 36.6 ps at SS, 25.7 ps at FF | `signoff_7`, own clock report |
| SRAM clock pins | within the 80 ps window | all 26 (widest span 72.9 ps) | all 26 (widest span 76.7 ps) | `signoff_7`, own clock report |
| SLVT share, hold buffers | at most 35%, under 10% | 17.8%, 2.62% | 17.8%, 2.50% | `signoff_7`, own cell report |
| Static IR drop per rail | at most 3% | 1.81% sign-off; 2.05% own bump model | 1.71% sign-off; 2.20% own bump model | `signoff_7` |
| Ports, pins, pin order, outline, released placement, clock tree | frozen | kept; 972 removed gates and 22 new flops listed as exceptions | kept; 973 removed gates and 22 new flops listed | `signoff_7`, frozen |
| Cells added / removed / resized / moved | at most 3,000 / 1,950 / 40 / 40 | 1,484 / 972 / 0 / 0 | 1,480 / 973 / 0 / 0 | `signoff_7`, goals |
| Nets routed again | at most 15,000 | 6,237 | 6,915 | `signoff_7`, goals |
| Throughput, first flit | at least 400 Gb/s, at most 9 cycles | 409.3 Gb/s, 8 cycles | 409.3 Gb/s, 8 cycles | `signoff_7`, bench |
| Slew, routing, DRC, LVS, equivalence with the patched netlist | as released | met, 0, pass, pass, pass | met, 0, pass, pass, pass | `signoff_7` |
| Scan shift through every chain, four-state simulation | pass | pass (chains of 1,067 to 1,082 flops), pass | pass (1,068 to 1,079), pass | `signoff_7`, own scripts |

## Status

Closed:
- Specification (`doc/plan.rst`, with sections on the dense derivative and ECO 1), interface (`doc/interface.rst`, with the revisions), review table (`doc/design_review.rst`, with the derivative's review D1 to D7 and ECO 1's E1 to E14), integration notes (`doc/integration.rst`), Murphi models (`make model`, outside CI) and the Python reference model.
- RTL of every unit at full size, frozen at 170d09d. After the freeze an RTL change needs a reason from a report, a review or a failing test.
- Testbench with eleven runs, passing on RTL and on the synthesized and final netlists of both layouts, with coverage and mutants in CI. No coverage exclusion is used. One control mutant survives (the descriptor register's load enable), and the specification's Verification section gives the argument that it changes no output.
- The flow from synthesis to GDS for the block and, with `VARIANT=dense`, for the derivative: scan stitching in 8 chains with a buffered scan enable tree, an SLVT clock tree built as the plan draws it, hold repaired in func, shift and capture after the tree, routing on M1 to M7 with no violation, a scripted ECO on the routed database in every mode at SS and FF, fill, GDS, DEF and the hand-off views (`make handoff`).
- Sign-off: `SIGNOFF PASS` for both configurations in `signoff_5` and again in `signoff_8` and `signoff_10`, with `signoff/pending` empty and both sets of figures within 2% of `runs/signoff.csv`, where `signoff_4` recorded the derivative's.
- The project's own checks (clock report, SLVT share, hold buffers, floorplan, chains and outline, scan shift through every chain, four-state simulation) passed on both in the same run.
- Release 1.2 from one run: `make signoff` from an empty `build/` at commit ddec48a (`signoff_10`, `runs/signoff_10.rst`) built and signed off all four configurations, ECO 1 included, with the own scripts and `make handoff` passing on all four (28 of 28 steps, 4 hours 0 minutes), and gave the databases of `signoff_5` and `signoff_7`.
- ECO 1 on both: patched copy with twelve bench runs (the new `credit_overflow` run among them), mutants of the patched RTL (the same single survivor), the ECO stage (`flow/eco1.tcl`), `SIGNOFF PASS` for both ECO configurations in `signoff_7`, own checks, scan shift and four-state simulation on both. `signoff_6` showed the released databases and figures unchanged. A changed patch reran the ECO stages alone: when `eco/eco1_rtl.patch` gained the credit count fix, make reran the source copy, the ECO synthesis and the ECO stages of both layouts, and the released stages' make ran nothing (their final databases kept SHA-256 fce42cf6 and 5fd206b6). With nothing changed, `make final views final-ir ECO=eco1` (and with `VARIANT=dense`) reran nothing and printed nothing, in 17 and 15 seconds.
- Interrupted runs: every stage writes its database under a temporary name and renames it when it has finished, so a stopped make leaves nothing that a later make takes as finished (`signoff_8` was stopped during an ECO route, and `signoff_9` reran that stage from its start). The restart of an ECO route that stops on DRT-1231 is part of `flow/eco1.sh` and `flow/eco.sh`; in `signoff_9` and `signoff_10` it routed the derivative's patch at its second attempt with no hand step.

Open:
- Releases 1.0 and 1.1 keep a fault of the credit count found by ECO 1's testbench: at 255 credits a return that meets a flit of its credit-rule cycle is dropped, so the count falls to 254. It needs a transport engine that has returned more credits than it was given. Revision 1 fixes it.
- The ECO's chains are unbalanced (block 1,067 to 1,082 flops, derivative 1,068 to 1,079), since each new flop joins the nearest chain of its domain, so test time grows by about 1.4%.
- `STATUS.credit_overflow` is set three cycles before the cycle of the lost return, when the block selects that cycle's flits; the interface document states this timing.
- Hold at FF is met by +0.6 ps in releases 1.0 and 1.1 and by +0.8 ps in the derivative's ECO 1 (+2.8 ps in the block's). A top that timed such a block flat found hold inside the block 4 to 6 ps worse than the block alone (the sign-off command's closing notes, ASAP7 at 20,000 cells and more), so a top that times this block flat may miss hold inside it; the block keeps no such margin.
- The block has no spare cells, so any later functional change is again an ECO on every layer, as ECO 1 was.
- In the derivative the link macro's write clock comes 67.5 ps ahead of its flops at SS, so its span of 76.7 ps is 3.3 ps inside the 80 ps window.
- The SRAM timing views are typical only (10% derate in the constraints), and the SRAM power figures are estimates, so the IR drop and power rest on them.
- Both releases carry the cell name `kirkbean_scm`, so one library holds one of them.

## Releases

Release 1.0 is the block: the database of `signoff_3` (commit b5e5aa0), with `SIGNOFF PASS` from `signoff run signoff/kirkbean_scm.toml --release` and nothing open (`runs/release_1_0.rst`). Release 1.1 adds the dense derivative: the database of `signoff_5` (commit ab464f7), with `SIGNOFF PASS` from `signoff run signoff/kirkbean_scm_dense.toml --release` (`runs/release_1_1.rst`). `make signoff` rebuilds both from a clean checkout and then writes the hand-off views into `build/handoff/` (block) and `build/dense/handoff/` (derivative), each checked on its way:

| View | File |
|---|---|
| layout | `kirkbean_scm.gds`, `kirkbean_scm.def` |
| scan-inserted netlist, the one sign-off judged | `kirkbean_scm.v` |
| scan chains, cell by cell | `scan_chains.rpt`, `scan_chain_cells.tsv` |
| abstract with pins, obstructions on M1 to M7 and the M8 and M9 supply stripes | `kirkbean_scm.lef` |
| timing models at SS and FF, against `clk` | `kirkbean_scm_slow.lib`, `kirkbean_scm_fast.lib` |
| extracted parasitics, one SPEF for both corners | `kirkbean_scm.spef` |
| self-contained constraints per mode | `kirkbean_scm_func.sdc`, `kirkbean_scm_shift.sdc`, `kirkbean_scm_capture.sdc` |
| timing per mode and corner, clock report, pin table | `reports/` |
| IR maps of VDD and VSS | `ir/` |

Release 1.2 is ECO 1 on both: the ECO databases of `signoff_7` (commit 011a9ad), which `signoff_9` and `signoff_10` (one `make signoff` from an empty `build/`) rebuilt with the same SHA-256 (e532c484, 051ed368), with `SIGNOFF PASS` from `signoff run signoff/kirkbean_scm_eco1.toml --release` and `signoff run signoff/kirkbean_scm_dense_eco1.toml --release` (`runs/release_1_2.rst`). `make handoff ECO=eco1` writes its views into `build/eco1/handoff/` and `build/dense/eco1/handoff/`; they differ from 1.0 and 1.1 in everything but the abstract, and `doc/integration.rst` says how (section ECO 1).

`make handoff` (or `make handoff VARIANT=dense`) alone rebuilds them from an existing final database and its sign-off report. `doc/integration.rst` is written for the chip integrator and has a section on the derivative. Excerpts of the reports are in `runs/handoff_*.txt` (block) and `runs/handoff_dense_*.txt` (derivative), with the IR maps in `runs/ir_*.png`.

## Using it

You need the tools of the machine image: OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3.11 with `venv`, and `signoff`, the sign-off command that this project is judged by. Only a `SIGNOFF PASS` from `signoff run signoff/kirkbean_scm.toml` (the block) or `signoff run signoff/kirkbean_scm_dense.toml` (the dense derivative) counts as signed off. The IR maps of `make handoff` need `matplotlib`, which make installs with its dependencies, pinned in `requirements.txt`, into a virtual environment in `build/venv` (`make python-env`). `rumur` (Debian) is needed for `make model` only.

| Command | What it does |
|---|---|
| `make test` | the landing checks that CI runs (about 18 minutes on 15 cores): lock, design, bench, coverage and mutants, the model tests, lock, design and bench of ECO 1 on its patched copy, and for both the block and the derivative the flow through placement, the early sign-off and the floorplan check |
| `make bench` | the testbench on RTL with Verilator, outside sign-off |
| `make model` | the Murphi models (about 4 minutes) |
| `make place` | synthesis through detailed placement, in `build/flow/` |
| `make signoff` | builds the block and the derivative from RTL to GDS side by side (8 and 7 threads), then ECO 1 on both, runs sign-off, the project's own checks and `make handoff` on all four, and fails unless all four verdicts are `SIGNOFF PASS` and every own check passes (4 hours 0 minutes on 15 cores from an empty `build/` in `signoff_10`; the host's speed moves it by a quarter of an hour or more); `SIGNOFF_PART=eco` runs the ECO steps alone on released databases that are already signed off |
| `make handoff` | collects and checks the hand-off views of the final database in `build/handoff/` (`doc/integration.rst`) |

Every back-end and hand-off target takes `ECO=eco1` for ECO 1, which applies the patches in `eco/` to a copy of the released RTL and testbench in `build/eco1/src`, synthesizes it, and patches the variant's released final database in `build/eco1/` or `build/dense/eco1/` (for example `make final ECO=eco1`, `make handoff VARIANT=dense ECO=eco1`). The patched sources, their synthesis and the changed cones are shared by both layouts: to build the ECO of both side by side, run `make eco1-cones` first, as `make signoff` does. Every flow target takes `VARIANT=dense` for the derivative, which builds in `build/dense/` from the block's synthesized and scan-swapped netlist in `build/flow/`, with its settings in `flow/settings_dense.tcl` and `flow/settings_dense.mk` (for example `make place VARIANT=dense`, `make final VARIANT=dense`, `make handoff VARIANT=dense`). `build/` is scratch and never committed. Each flow stage, the views, the IR analysis and the hand-off rerun only when the content of their inputs changes. A stage writes its database (and the views their timing models) under a temporary name and renames it once the stage has finished, so that a stopped run leaves nothing that a later make takes as finished and never removes the input of another stage.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `kirkbean_scm` |
| `tb/` | testbench (`kirkbean_scm_tb`) and the simulation models of the two SRAMs |
| `eco/` | the RTL and testbench patches of ECO 1, which make applies to a copy |
| `model/` | Python reference model and Murphi models |
| `constraints/` | SDC for the modes func, shift and capture, and for the timing models |
| `flow/` | ORFS synthesis settings and the project's own Tcl stages |
| `scripts/` | CI checks, the project's own target checks, scan shift and four-state simulations, IR analysis, layout picture |
| `signoff/` | sign-off configurations of the block and the derivative, the locked limits, open items |
| `doc/` | specification and notes (reStructuredText) |
| `runs/` | run table and records |
