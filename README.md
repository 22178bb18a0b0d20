# kirkbean-scm

kirkbean-scm is a 400 Gb/s shared-context message multiplexer for an HPC NIC. It takes message descriptors and 64-byte payload segments from the host queue block, keeps the messages of each sender and peer pair in sequence order, binds each pair to one of a small pool of transport contexts, and sends one 576-bit flit per 1.25 ns cycle to the transport engine. It is one flat hardened block in ASAP7 at 800 MHz, with about 50,000 cells and 15 SRAM macros in a 4:1 strip of 300.186 by 74.520 um. A dense derivative in a 274.860 by 69.120 um outline serves the two-port product, and ECO 1 (revision 1) adds a status bit, a revision field and a credit count fix to both layouts.

![routed layout of the block](runs/final.png)

## Targets and results

The release columns come from run `signoff_5` (commit ab464f7) and the ECO 1 columns from run `signoff_7` (commit 011a9ad), unless a cell names another run. Run `signoff_10`, one `make signoff` from an empty `build/` at commit ddec48a, rebuilt all four databases with the same SHA-256, so every figure holds for it too. The block's figures also equal those of `signoff_3`, the run of release 1.0. Run records are in `runs/`, with the table `runs/runs.csv`.

| Target | Limit | Block 1.0 | Derivative 1.1 | Block ECO 1 | Derivative ECO 1 | Measured by |
|---|---|---|---|---|---|---|
| Throughput, workload run | at least 400 Gb/s | 409.3 Gb/s | 409.3 Gb/s | 409.3 Gb/s | 409.3 Gb/s | bench |
| First flit after its descriptor, uncontended | at most 9 cycles | 8 | 8 | 8 | 8 | bench |
| Setup slack at SS, func / shift and capture | at least 0 | +4.7 / +942.8 ps | +17.8 / +947.1 ps | +5.1 / +940.8 ps | +12.5 / +946.8 ps | sign-off |
| Hold slack at FF / SS, every mode | at least 0 | +0.6 / +20.5 ps | +0.6 / +17.7 ps | +2.8 / +20.6 ps | +0.8 / +17.9 ps | sign-off |
| Clock insertion at SS, `core_clk` / `reg_clk` | at most 350 / 420 ps | 283.4 / 240.1 ps | 263.0 / 237.0 ps | 283.9 / 241.3 ps | 263.0 / 237.4 ps | own scripts |
| Core skew across flops, SS / FF | at most 80 ps | 50.9 / 34.5 ps | 36.6 / 25.1 ps | 49.4 / 33.7 ps | 36.6 / 25.7 ps | own scripts |
| Widest span of the 26 SRAM clock pins and their flops | within the 80 ps window | 72.9 ps | 76.7 ps | 72.9 ps | 76.7 ps | own scripts |
| SLVT share of cells | at most 35% | 17.7% | 17.7% | 17.8% | 17.8% | own scripts |
| Hold buffers | under 10% of cell area | 2.64% | 2.52% | 2.62% | 2.50% | own scripts |
| Static IR drop per rail, estimate, sign-off / bump model | at most 3% | 1.81% / 2.05% | 1.71% / 2.20% | 1.81% / 2.05% | 1.71% / 2.20% | sign-off / own scripts |
| Die area | at most 22,370 um2 (block), 19,000 um2 (derivative) | 22,369.9 um2 | 18,998.3 um2 | 22,369.9 um2 | 18,998.3 um2 | sign-off |
| Utilization of the core | none | 58.2% | 68.8% | 58.4% | 69.0% | sign-off |
| Logic cells / placed cells | about 50,000 | 44,554 / 54,725 | 44,554 / 54,598 | 44,693 (`signoff_10`) / 55,237 | 44,693 (`signoff_10`) / 55,105 | sign-off |
| Slew, routing violations, DRC, LVS | Liberty's limits, 0, no error beyond a stock block's, clean | met, 0, pass, pass | met, 0, pass, pass | met, 0, pass, pass | met, 0, pass, pass | sign-off |
| Line / branch coverage of the RTL | at least 90% | 99.6% / 99.3% | 99.6% / 99.3% | 99.6% / 99.3% (`signoff_10`) | 99.6% / 99.3% (`signoff_10`) | sign-off |
| Mutants caught, all / control | at least 85% / 70% | 100% / 95% | 100% / 95% | 100% / 95% (`signoff_10`) | 100% / 95% (`signoff_10`) | sign-off |
| ECO cells added / removed / resized / moved, nets routed again | at most 3,000 / 1,950 / 40 / 40, 15,000 | n/a | n/a | 1,484 / 972 / 0 / 0, 6,237 | 1,480 / 973 / 0 / 0, 6,915 | sign-off |
| Scan shift through every chain, four-state simulation | pass | pass, pass | pass, pass | pass, pass | pass, pass | own scripts |

The IR figures rest on the specification's SRAM power estimates. The ECO kept the ports, pins, outline, placement of every released cell and the clock tree, apart from the removed gates and the 22 new flops that sign-off's frozen comparison lists as exceptions.

## Status

All four configurations are signed off. Run `signoff_10` (`runs/signoff_10.rst`) ran `make signoff` once from an empty `build/` in a clean clone of commit ddec48a. It gave `SIGNOFF PASS` for each with the record compared, and the project's own checks, scan shift, four-state simulation and `make handoff` passed on all four. The RTL is frozen at commit 170d09d, and `signoff/pending` is empty.

| Configuration | Release | SHA-256 of the final database in `signoff_10` |
|---|---|---|
| `kirkbean_scm` | 1.0 | fce42cf6 |
| `kirkbean_scm_dense` | 1.1 | 5fd206b6 |
| `kirkbean_scm_eco1` | 1.2 | e532c484 |
| `kirkbean_scm_dense_eco1` | 1.2 | 051ed368 |

Open items:
- Releases 1.0 and 1.1 keep a fault of the credit count. At 255 credits a return that meets a flit of its credit-rule cycle is dropped, which needs a transport engine that returned more credits than it was given. Revision 1 fixes it.
- ECO 1 leaves the chains unbalanced (1,067 to 1,082 flops in the block, 1,068 to 1,079 in the derivative), so test time grows by about 1.4%.
- `STATUS.credit_overflow` is set three cycles before the cycle of the lost return, as the interface document states.
- Hold at FF is met by +0.6 ps in 1.0 and 1.1, +2.8 ps in the block's ECO and +0.8 ps in the derivative's. The sign-off command's closing notes report hold inside a block 4 to 6 ps worse under flat timing at a top, so a top that times this block flat must check hold inside it again (integration notes, Timing budgets).
- There are no spare cells, so any later functional change is again an ECO on every layer.
- In the derivative the link macro's clock pin and its flops span 76.7 ps, 3.3 ps inside the 80 ps window.
- The SRAM timing views are typical only and the SRAM power figures are estimates, so SRAM paths, IR drop and power rest on them.
- Both layouts carry the cell name `kirkbean_scm`, so one library holds only one of them.
- `make signoff` took 4 hours 0 minutes in `signoff_10`, most of a working session, so a further configuration needs a faster schedule first.

## Releases

| Release | Configuration | Database | Release record | Views |
|---|---|---|---|---|
| 1.0 | `kirkbean_scm` | `signoff_3`, b5e5aa0 | `runs/release_1_0.rst` | `build/handoff/` |
| 1.1 | `kirkbean_scm_dense` | `signoff_5`, ab464f7 | `runs/release_1_1.rst` | `build/dense/handoff/` |
| 1.2 | `kirkbean_scm_eco1`, `kirkbean_scm_dense_eco1` | `signoff_7`, 011a9ad | `runs/release_1_2.rst` | `build/eco1/handoff/`, `build/dense/eco1/handoff/` |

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

You need OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3.11 with `venv`, `rumur` for `make model`, and `signoff`, the sign-off command. Only its `SIGNOFF PASS` for `kirkbean_scm`, `kirkbean_scm_dense`, `kirkbean_scm_eco1` or `kirkbean_scm_dense_eco1` counts as signed off. Make installs `matplotlib` for the IR maps into `build/venv`, pinned in `requirements.txt`.

| Command | What it does |
|---|---|
| `make test` | the checks that CI runs, on RTL, model, ECO 1 and the flow of both layouts through placement |
| `make bench` | the testbench on RTL |
| `make model` | the Murphi models |
| `make place`, `make final` | the flow through placement or to GDS |
| `make signoff` | all four configurations from RTL to sign-off, own checks and hand-off, failing on any miss |
| `make handoff` | the hand-off views |

`VARIANT=dense` selects the derivative, which builds in `build/dense/`. `ECO=eco1` selects ECO 1, which patches a copy of the RTL and the released database in `build/eco1/` or `build/dense/eco1/`. Run `make eco1-cones` before building both ECOs side by side. `SIGNOFF_PART=eco` runs the ECO half of `make signoff` alone, on released databases that are already signed off. `build/` is scratch, and a stage runs again only when the content of its inputs changes (the specification, section Builds).
