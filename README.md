# kirkbean-scm

kirkbean-scm is a 400 Gb/s shared-context message multiplexer for an HPC NIC. It takes message descriptors and 64-byte payload segments from the host queue block, keeps the messages of each sender and peer pair in sequence order, binds each pair to one of a small pool of transport contexts, and sends one 576-bit flit per 1.25 ns cycle to the transport engine. It is one flat hardened block in ASAP7 at 800 MHz, with about 50,000 cells and 15 SRAM macros in a 4:1 strip of 300.186 by 74.520 um. A dense derivative in a 274.860 by 69.120 um outline serves the two-port product. ECO 1 (revision 1) adds a status bit, a revision field and a credit count fix to both layouts, and ECO 2 (revision 2) mends the credits and the AXI4-Lite port after a reset of both domains or a power-up, and the move of a pair at `STALL_THRESHOLD` 0xFFFF.

![routed layout of the block](runs/final.png)

## Targets and results

The release columns come from run `signoff_5` (commit ab464f7), the ECO 1 columns from run `signoff_7` (commit 011a9ad) and the ECO 2 columns from run `signoff_12` (commit 8147aaf), unless a cell names another run. Run `signoff_10`, one `make signoff` from an empty `build/` at commit ddec48a, rebuilt the first four databases with the same SHA-256, so their figures hold for it too. The block's figures also equal those of `signoff_3`, the run of release 1.0. Run records are in `runs/`, with the table `runs/runs.csv`.

| Target | Limit | Block 1.0 | Derivative 1.1 | Block ECO 1 | Derivative ECO 1 | Block ECO 2 | Derivative ECO 2 | Measured by |
|---|---|---|---|---|---|---|---|---|
| Throughput, workload run | at least 400 Gb/s | 409.3 Gb/s | 409.3 Gb/s | 409.3 Gb/s | 409.3 Gb/s | 409.3 Gb/s | 409.3 Gb/s | bench |
| First flit after its descriptor, uncontended | at most 9 cycles | 8 | 8 | 8 | 8 | 8 | 8 | bench |
| Setup slack at SS, func / shift and capture | at least 0 | +4.7 / +942.8 ps | +17.8 / +947.1 ps | +5.1 / +940.8 ps | +12.5 / +946.8 ps | +4.7 / +941.3 ps | +0.8 / +945.2 ps | sign-off |
| Hold slack at FF / SS, every mode | at least 0 | +0.6 / +20.5 ps | +0.6 / +17.7 ps | +2.8 / +20.6 ps | +0.8 / +17.9 ps | +2.5 / +20.5 ps | +1.5 / +18.5 ps | sign-off |
| Clock insertion at SS, `core_clk` / `reg_clk` | at most 350 / 420 ps | 283.4 / 240.1 ps | 263.0 / 237.0 ps | 283.9 / 241.3 ps | 263.0 / 237.4 ps | 285.5 / 243.0 ps | 268.0 / 239.8 ps | own scripts |
| Core skew across flops, SS / FF | at most 80 ps | 50.9 / 34.5 ps | 36.6 / 25.1 ps | 49.4 / 33.7 ps | 36.6 / 25.7 ps | 50.8 / 41.3 ps | 41.0 / 28.1 ps | own scripts |
| Widest span of the 26 SRAM clock pins and their flops | within the 80 ps window | 72.9 ps | 76.7 ps | 72.9 ps | 76.7 ps | 72.9 ps | 76.7 ps | own scripts |
| SLVT share of cells | at most 35% | 17.7% | 17.7% | 17.8% | 17.8% | 18.0% | 18.0% | own scripts |
| Hold buffers | under 10% of cell area | 2.64% | 2.52% | 2.62% | 2.50% | 2.61% | 2.49% | own scripts |
| Static IR drop per rail, estimate, sign-off / bump model | at most 3% | 1.81% / 2.05% | 1.71% / 2.20% | 1.81% / 2.05% | 1.71% / 2.20% | 1.81% / 2.05% | 1.71% / 2.21% | sign-off / own scripts |
| Die area | at most 22,370 um2 (block), 19,000 um2 (derivative) | 22,369.9 um2 | 18,998.3 um2 | 22,369.9 um2 | 18,998.3 um2 | 22,369.9 um2 | 18,998.3 um2 | sign-off |
| Utilization of the core | none | 58.2% | 68.8% | 58.4% | 69.0% | 58.6% | 69.3% | sign-off |
| Logic cells / placed cells | about 50,000 | 44,554 / 54,725 | 44,554 / 54,598 | 44,693 (`signoff_10`) / 55,237 | 44,693 (`signoff_10`) / 55,105 | 44,616 / 55,620 | 44,616 / 55,482 | sign-off |
| Slew, routing violations, DRC, LVS | Liberty's limits, 0, no error beyond a stock block's, clean | met, 0, pass, pass | met, 0, pass, pass | met, 0, pass, pass | met, 0, pass, pass | met, 0, pass, pass | met, 0, pass, pass | sign-off |
| Line / branch coverage of the RTL | at least 90% | 99.6% / 99.3% | 99.6% / 99.3% | 99.6% / 99.3% (`signoff_10`) | 99.6% / 99.3% (`signoff_10`) | 100% / 100% | 100% / 100% | sign-off |
| Mutants caught, all / control | at least 85% / 70% | 100% / 95% | 100% / 95% | 100% / 95% (`signoff_10`) | 100% / 95% (`signoff_10`) | 100% / 95% | 100% / 95% | sign-off |
| ECO cells added / removed / resized / moved, nets routed again | at most 3,000 / 1,950 (ECO 1), 2,200 (ECO 2) / 40 / 40, 15,000 | n/a | n/a | 1,484 / 972 / 0 / 0, 6,237 | 1,480 / 973 / 0 / 0, 6,915 | 1,456 / 1,073 / 0 / 0, 6,980 | 1,453 / 1,076 / 0 / 0, 8,211 | sign-off |
| Scan shift through every chain, four-state simulation | pass | pass, pass | pass, pass | pass, pass | pass, pass | pass, pass | pass, pass | own scripts |

The IR figures rest on the specification's SRAM power estimates. Each ECO kept the ports, pins, outline, placement of every cell of the layout it was made on and the clock tree, apart from the removed gates and the new flops (22 in ECO 1, 20 in ECO 2) that sign-off's frozen comparison lists as exceptions.

## Status

All six configurations are signed off. Run `signoff_10` (`runs/signoff_10.rst`) ran `make signoff` once from an empty `build/` in a clean clone of commit ddec48a and gave `SIGNOFF PASS` for the first four, with the project's own checks, scan shift, four-state simulation and `make handoff` passing on all four. Run `signoff_12` (`runs/signoff_12.rst`), the ECO 2 part of `make signoff` (`SIGNOFF_PART=eco2`) at commit 8147aaf, gave `SIGNOFF PASS` for both ECO 2 configurations with the same scripts and `make handoff` passing on both. Its `build/` was built by make from empty on a new machine in the same session, and its released and ECO 1 databases have the SHA-256 of `signoff_10`. The RTL is frozen at commit 170d09d, the ECOs change it only through `eco/`, and `signoff/pending` is empty.

| Configuration | Release | SHA-256 of the final database |
|---|---|---|
| `kirkbean_scm` | 1.0 | fce42cf6 (`signoff_10`, `signoff_12`) |
| `kirkbean_scm_dense` | 1.1 | 5fd206b6 (`signoff_10`, `signoff_12`) |
| `kirkbean_scm_eco1` | 1.2 | e532c484 (`signoff_10`, `signoff_12`) |
| `kirkbean_scm_dense_eco1` | 1.2 | 051ed368 (`signoff_10`, `signoff_12`) |
| `kirkbean_scm_eco2` | 1.3 | 4a88ff16 (`signoff_12`) |
| `kirkbean_scm_dense_eco2` | 1.3 | 73773eed (`signoff_12`) |

Open items:
- No one `make signoff` from an empty `build/` has yet covered all six configurations. `signoff_12` signed off ECO 2 alone, and did not run the sign-off of the four earlier configurations again.
- Releases 1.0 to 1.2 keep two faults that revision 2 mends. After both resets together, or a power-up, the contexts can hold a credit count other than `INIT_CREDITS`, and at power-up the AXI4-Lite port can show a response. At `STALL_THRESHOLD` 0xFFFF no pair moves. The integration notes (ECO 2) say how to avoid them. Releases 1.0 and 1.1 also drop a credit return that meets a flit at 255 credits, which revision 1 mends.
- The derivative's ECO 2 meets setup at SS by +0.8 ps, on a token decision path that ECO 2 did not change. The cause of the fall from +12.5 ps was not found (`runs/eco2_dense.rst`).
- The ECOs leave the chains unbalanced (1,067 to 1,088 flops in the block's ECO 2, 1,068 to 1,084 in the derivative's), so test time follows the longest chain, about 2% over release 1.0.
- `STATUS.credit_overflow` is set three cycles before the cycle of the lost return, as the interface document states.
- Hold at FF is met by +0.6 ps in 1.0 and 1.1, +2.8 and +0.8 ps in the ECO 1 databases and +2.5 and +1.5 ps in the ECO 2 databases. The sign-off command's closing notes report hold inside a block 4 to 6 ps worse under flat timing at a top, so a top that times this block flat must check hold inside it again (integration notes, Timing budgets).
- The testbench's AXI4-Lite master, locked as released, holds the port to stricter recovery rules than the interface document now states (4 `reg_clk` cycles after a release, 5 edges after a held divider, against the 7th edge after both resets), and no test checks the 7th-edge bound itself. A probe outside the testbench measured it (`runs/signoff_12.rst`).
- Five of the twelve testbench runs of ECO 2 start from random flop values. The runs that give throughput and latency start from zeroed flops, and the four-state run stays on Icarus, which takes unknown `reg_clk` edges as real ones.
- There are no spare cells, so any later functional change is again an ECO on every layer.
- In the derivative the link macro's clock pin and its flops span 76.7 ps, 3.3 ps inside the 80 ps window.
- The SRAM timing views are typical only and the SRAM power figures are estimates, so SRAM paths, IR drop and power rest on them.
- Both layouts carry the cell name `kirkbean_scm`, so one library holds only one of them.
- `make signoff` took 4 hours 0 minutes for four configurations in `signoff_10`, and its ECO 2 part 28 minutes on built databases in `signoff_12`, so a run of all six from empty needs most of a working session.

## Releases

| Release | Configuration | Database | Release record | Views |
|---|---|---|---|---|
| 1.0 | `kirkbean_scm` | `signoff_3`, b5e5aa0 | `runs/release_1_0.rst` | `build/handoff/` |
| 1.1 | `kirkbean_scm_dense` | `signoff_5`, ab464f7 | `runs/release_1_1.rst` | `build/dense/handoff/` |
| 1.2 | `kirkbean_scm_eco1`, `kirkbean_scm_dense_eco1` | `signoff_7`, 011a9ad | `runs/release_1_2.rst` | `build/eco1/handoff/`, `build/dense/eco1/handoff/` |
| 1.3 | `kirkbean_scm_eco2`, `kirkbean_scm_dense_eco2` | `signoff_12`, 8147aaf | `runs/release_1_3.rst` | `build/eco2/handoff/`, `build/dense/eco2/handoff/` |

Each release record gives its `--release` sign-off verdict. `make handoff` writes and checks these views:

| View | File |
|---|---|
| layout | `kirkbean_scm.gds`, `kirkbean_scm.def` |
| scan-inserted netlist that sign-off judged | `kirkbean_scm.v` |
| scan chains, cell by cell | `scan_chains.rpt`, `scan_chain_cells.tsv` |
| abstract with pins, obstructions and supply stripes | `kirkbean_scm.lef` |
| timing models at SS and FF | `kirkbean_scm_slow.lib`, `kirkbean_scm_fast.lib` |
| extracted parasitics for both corners | `kirkbean_scm.spef` |
| constraints per mode | `kirkbean_scm_func.sdc`, `kirkbean_scm_shift.sdc`, `kirkbean_scm_capture.sdc` |
| timing, clock report, pin table | `reports/` |
| IR maps of VDD and VSS | `ir/` |

The integration notes (`doc/integration.rst`) are written for the chip integrator.

## Using it

You need OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3.11 with `venv`, `rumur` for `make model`, and `signoff`, the sign-off command. Only its `SIGNOFF PASS` for `kirkbean_scm`, `kirkbean_scm_dense`, `kirkbean_scm_eco1`, `kirkbean_scm_dense_eco1`, `kirkbean_scm_eco2` or `kirkbean_scm_dense_eco2` counts as signed off. Make installs `matplotlib` for the IR maps into `build/venv`, pinned in `requirements.txt`.

| Command | What it does |
|---|---|
| `make test` | the checks that CI runs, on RTL, model, ECO 1, ECO 2 and the flow of both layouts through placement |
| `make bench` | the testbench on RTL |
| `make model` | the Murphi models |
| `make place`, `make final` | the flow through placement or to GDS |
| `make signoff` | all six configurations from RTL to sign-off, own checks and hand-off, failing on any miss |
| `make handoff` | the hand-off views |

`VARIANT=dense` selects the derivative, which builds in `build/dense/`. `ECO=eco1` selects ECO 1, which patches a copy of the RTL and the released database in `build/eco1/` or `build/dense/eco1/`, and `ECO=eco2` selects ECO 2, which patches the ECO 1 database in `build/eco2/` or `build/dense/eco2/`. Run `make eco1-cones` or `make eco2-cones` before building an ECO of both layouts side by side. `SIGNOFF_PART=eco` runs the ECO half of `make signoff` alone, on released databases that are already signed off, and `SIGNOFF_PART=eco2` the ECO 2 steps alone, on ECO 1 databases that are already signed off. `build/` is scratch, and a stage runs again only when the content of its inputs changes (the specification, section Builds).
