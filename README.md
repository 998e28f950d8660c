# Linden-ANMF

Linden-ANMF is a coherent adaptive normalized matched filter detector for one
range-cell stream of a maritime surveillance radar, built as one flat block on
IHP SG13G2 at 115 MHz to the long-life grade. For each segment of 32 cells it
estimates an 8x8 covariance from 32 training cells, adds diagonal loading,
factors it, whitens 8 Doppler steering vectors and every cell under test, and
reports each cell and bin whose normalized statistic exceeds the threshold.
The design holds nine kit SRAM macros and one whitening lane.

![Placed layout](runs/layout.png)

The block is **not signed off**. Setup is met at placement (run P3). Scan
chains and a first clock tree exist (runs S1 and C1), but global routing
still overflows below the middle macro row (run G1), so detailed routing,
GDS, the hand-off views and the whole sign-off run are open. RTL freeze is
not declared.

## Targets and measured results

Each figure names the run that produced it (records in `runs/`) and the
commit it was measured on.

| Target | Specification | Measured | Run | Commit | State |
|---|---|---|---|---|---|
| Sustained rate | at most 128 cycles per vector | 77 cycles per vector | bench, workload | f62561a | closed |
| Testbench against the model | every report bit-exact | 12 of 12 runs pass | bench | f62561a | closed |
| Line and branch coverage | 90% each | 99.8% lines, 99.2% branches | coverage | f62561a | closed |
| Mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 18 of 20 | mutants | f62561a | passes; 3 survivors, see below |
| Planned size | about 31,000 cells | 84,350 logic cells (buffers and ties aside), 8,020 scan flops | synthesis, run P3 | f62561a | open, see below |
| Starting utilization | 52% | 52.04% | floorplan, run P3 | f62561a | closed |
| Setup at the slow corner, func, placed | WNS no worse than -0.43 ns (5% of 8.695 ns) | +0.086 ns (TNS 0) | placement, run P3 | f62561a | closed at placement |
| Long-life derates in every mode's SDC | 1.11 / 1.05 late, 0.95 early | present in func and shift | check_derates | f54f497 | closed |
| Port budgets | sample 3.9 ns, report 3.5 ns, ring 16 ns | constrained, early sign-off passes | signoff --early | f54f497 | closed at placement |
| Hold at the fast corner, skew within clk_core 0.6 ns | | first tree before routing: hold +0.064 ns, register arrivals spread 0.445 ns (placement parasitics) | C1 | efb3f90 | open (no routed tree) |
| Clock-path transition 0.4 ns, trunk layers and width | | not measured on a routed tree; global routing dropped the trunk rule on 13 congested nets | G1 | efb3f90 | open |
| Static IR drop | 3% per rail | not measured | | | open |
| DRC, LVS, antennas | clean | not run | | | open |
| Scan shift through every chain | every chain shifts | 8 of 8 chains on the tree's netlist | S1, C1 | efb3f90 | passes before routing |

Two mutants survive the testbench. The whitener's norm-phase launch match
stuck at 1 cannot be reached, because a held launch in that phase always
falls on term 5 and never on term 7. The Cholesky covariance read enable
stuck at 1 adds 56 covariance reads per factorization whose data no output
uses. The ports and every memory write were identical to the clean RTL in all
12 runs, and no proof of it was run. The whitener's row-0 term count, which
survived before, is now caught by the latency check of the backpressure run.
The open sign-off items are listed with their figures in `signoff/pending`.

The plan estimated about 31,000 cells. The first synthesis of the full RTL,
with one lane, gives 84,350 logic cells (run P3), most of them in the four complex
multipliers and three scalers that the arithmetic needs. A second lane would
roughly add the lane's share again, so the lane count is set to 1, the value
nearest the plan. The cell count stays below the specification's ceiling.

## Using the repository

Tools the project needs: the `signoff` command (the project's sign-off),
Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, Python 3 with
NumPy, GNU Make, and the ihp-sg13g2 kit under `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, testbench, coverage and mutants through `signoff`, four-state reset simulation, the ring slice race test, flow through global placement with its checks, and the early sign-off run (about 21 minutes from an empty build) |
| `make place` | synthesis, floorplan, macros, pins, power grid and placement into `build/anmf/` |
| `make bench` | the testbench alone through `signoff run --only design,bench` |
| `make model` | the model self-test and the floating-point comparison |

`build/` may be a link to a cache folder. Every stage reruns when the
content of one of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `anmf` |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model, the floating-point check and the case generator |
| `tests/cases/` | generated testbench cases and the check scripts' bad inputs |
| `constraints/` | SDC by mode (func, shift) and the long-life grade |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the specification's limits and the open items |
| `doc/` | specification, interface, integration notes and review table |
| `runs/` | run table, run records, layout picture |
