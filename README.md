# kirkbean-scm

kirkbean-scm is a 400 Gb/s shared-context message multiplexer for an HPC NIC. It takes message descriptors and 64-byte payload segments from the host queue block, keeps the messages of each sender and peer pair in sequence order, binds each pair to one of a small pool of transport contexts, and sends one 576-bit flit per 1.25 ns cycle to the transport engine. It is one flat hardened block in ASAP7 at 800 MHz, about 50,000 cells and 15 SRAM macros, in a 4:1 strip.

![routed layout](runs/final.png)

The block is **not signed off**. It is routed to GDS, and the whole sign-off run in the modes func, shift and capture at SS, TT and FF ends open on two items (see Status). The RTL is frozen at commit 170d09d.

## Targets and results

Figures name the run that gave them. Runs are in `runs/` (table `runs/runs.csv`), and the figures come from the final database of commit 0dc4a1f, on which `signoff_1` ran (`runs/signoff_1.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, workload run | at least 400 Gb/s | 409.3 Gb/s | `signoff_1`, bench `test=workload` |
| First flit after its descriptor, uncontended | at most 9 cycles | 8 cycles | `signoff_1`, bench `test=latency` |
| Setup at SS, func, extracted | slack at least 0 | +10.2 ps | `signoff_1` |
| Hold at SS and FF, every mode | slack at least 0 | +2.1 ps in func at FF; **-4.3 ps** in shift and capture at FF (2 endpoints) | `signoff_1` |
| Clock insertion at SS, `core_clk` / `reg_clk` | at most 350 / 420 ps | 281.6 / 243.0 ps | `signoff_1`, own clock report |
| Core skew across flops | at most 80 ps | 52.2 ps at SS, 35.8 ps at FF | `signoff_1`, own clock report |
| SRAM clock pins against their launching and capturing flops | within the 80 ps skew window | all 26 pins within it | `signoff_1`, own clock report |
| SLVT share of cells | at most 35% | 17.9% | `signoff_1`, own cell report |
| Hold buffers | under 10% of cell area | 2.57% | `signoff_1`, own cell report |
| Static IR drop per rail (estimate: SRAM power figures) | at most 3% | 1.81% (sign-off); 2.06% VDD, 1.96% VSS with bump feeds | `signoff_1`, `runs/ir_final.png` |
| Starting utilization, outline at RTL freeze | 54% | 54.0%; die 300.186 x 74.520 um (22,369.9 um2), core 295.866 x 70.200 um (20,769.8 um2) | `runs/rtl_freeze.rst` |
| Cells, `NUM_CTX` = 20 | about 50,000 | 44,554 logic cells; 54,181 placed with taps, clock and hold buffers | `signoff_1` |
| Slew on every pin | Liberty's limits | **`scan_en` net 392 ns at 8,574 pins** | `signoff_1` |
| RTL line and branch coverage | at least 90% | 99.6% / 99.3% | `signoff_1` |
| Mutants caught, all / control | at least 85% / 70% | 100% / 95% | `signoff_1` |

## Status

Closed:
- Specification (`doc/plan.rst`), interface (`doc/interface.rst`), review table (`doc/design_review.rst`), integration notes (`doc/integration.rst`), Murphi models (`make model`, outside CI) and the Python reference model.
- RTL of every unit at full size, frozen at 170d09d. After the freeze an RTL change needs a reason from a report, a review or a failing test.
- Testbench with eleven runs, passing on RTL and on the synthesized and final netlists, with coverage and mutants in CI. No coverage exclusion is used. One control mutant survives (the descriptor register's load enable), argued equivalent in the commit that added the last checks.
- The flow from synthesis to GDS: scan stitching in 8 chains, an SLVT clock tree built as the plan draws it, repair at SS and FF, routing on M1 to M7 with no violation, a scripted ECO on the routed database, fill, GDS, DEF and the hand-off views.
- In `signoff_1`: design, bench, coverage, mutants, gate-level simulation, equivalence, the RTL match, structure, crossings, placement, macros, grid, routing, antenna, power, IR, DRC, LVS, corners, parasitics, clocks, SDC, constraints, exceptions and goals pass, and setup passes in every mode and corner. The project's own checks (clock report, SLVT share, hold buffers, floorplan, chains and outline, scan shift, four-state simulation) pass.

Open (`signoff/pending`):
- Hold in shift and capture at FF misses by 4.3 ps on two AXI4-Lite input paths into the register domain, because the flow repairs hold in the functional mode only.
- `scan_en` drives every scan enable as one unbuffered net, so every mode fails the slew limit on it.
- An ECO that buffers `scan_en` and then repairs hold in shift mode was tried once (`runs/eco_2.rst`). It placed 416 buffers on `scan_en` but its detailed route stopped on a pin without an access point (DRT-1231), so the committed flow still runs the functional ECO only.
- The outline has not joined the locked limits.

## Using it

You need the tools of the machine image: OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, and `signoff`, the sign-off command that this project is judged by. Only a `SIGNOFF PASS` from `signoff run signoff/kirkbean_scm.toml` counts as signed off. `rumur` (Debian) is needed for `make model` only.

| Command | What it does |
|---|---|
| `make test` | the landing checks that CI runs: lock, design, bench, coverage and mutants, the model tests, the flow through placement, the early sign-off, and the floorplan check |
| `make bench` | the testbench on RTL with Verilator, outside sign-off |
| `make model` | the Murphi models (about 4 minutes) |
| `make place` | synthesis through detailed placement, in `build/flow/` |
| `make signoff` | builds to GDS and the hand-off views, runs the whole sign-off and the project's own checks, and fails unless the verdict is `SIGNOFF PASS` |

`build/` is scratch and never committed. Each flow stage reruns only when the content of its inputs changes.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `kirkbean_scm` |
| `tb/` | testbench (`kirkbean_scm_tb`) and the simulation models of the two SRAMs |
| `model/` | Python reference model and Murphi models |
| `constraints/` | SDC for the modes func, shift and capture |
| `flow/` | ORFS synthesis settings and the project's own Tcl stages |
| `scripts/` | CI checks, the project's own target checks, scan shift and four-state simulations, IR analysis, layout picture |
| `signoff/` | sign-off configuration, the locked limits, open items |
| `doc/` | specification and notes (reStructuredText) |
| `runs/` | run table and records |
