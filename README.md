# Linden-ANMF

Linden-ANMF is a coherent adaptive normalized matched filter detector for one
range-cell stream of a maritime surveillance radar, built as one flat block on
IHP SG13G2 at 115 MHz to the long-life grade. For each segment of 32 cells it
estimates an 8x8 covariance from 32 training cells, adds diagonal loading,
factors it, whitens 8 Doppler steering vectors and every cell under test, and
reports each cell and bin whose normalized statistic exceeds the threshold.
The design holds nine kit SRAM macros and one whitening lane.

![Routed layout, run R3](runs/layout.png)

The block is **not signed off**. The full-size design was routed and
streamed to GDS, and a whole sign-off run was made on it (run R1, commit
d10816b). In that run setup and hold pass in both modes at every corner,
and DRC, LVS, IR drop, power, routing, equivalence, gate simulation,
coverage and mutants pass. Its verdict is FAIL only because `signoff/pending`
still listed checks that then passed, and open are the SRAM pin slew and
load limits and 12 antenna nets. The same flow from a clean checkout
(`make signoff`, run R2, commit 87b6293) gave the same figures in every
check that it had finished when this table was written. Its DRC, LVS,
routing and IR checks had not finished.

The flow now builds the planned fishbone tree and ends with a routed ECO
stage (run R3, commit de3b835). R3 meets setup, hold and the clock checks
of the sign-off command, has no antenna violation and brings the skew within
`clk_core` to 0.324 ns, but only those checks were run on it. Open on R3
are 18 SRAM input slew and 4 SRAM output load misses and the trunk layer
rule, whose trunk nets leave Metal4 and Metal5 at buffer pins. RTL freeze
is declared at commit 01017d5 with a core of 3,855.84 x 963.90 um and a
die of 3,916.32 x 979.02 um.

## Targets and measured results

Each figure names the run that produced it (records in `runs/`) and the
commit it was measured on. The design is flat, so flat timing is the
sign-off timing and there is no partition.

| Target | Specification | Measured | Run | Commit | State |
|---|---|---|---|---|---|
| Sustained rate | at most 128 cycles per vector | 77 cycles per vector | bench, R1 | d10816b | closed |
| Testbench against the model | every report bit-exact | 12 of 12 runs pass, also from random starts; gate simulation passes | bench, gatesim, R1 | d10816b | closed |
| Line and branch coverage | 90% each | 99.8% lines, 99.2% branches | coverage, R1 | d10816b | closed |
| Mutants | 85% of 30 and 70% of 20 caught | 30 of 30 and 18 of 20, 2 control survivors, see below | mutants, R1 | d10816b | closed |
| Planned size | about 31,000 cells | 84,350 logic cells (buffers and ties aside), 8,020 scan flops | synthesis, P4 | 01017d5 | open, see below |
| Starting utilization | 52% | 52.04% | floorplan, P4 | 01017d5 | closed |
| Setup, every mode and corner | no negative slack | +0.399 ns (R1), +0.296 ns (R3) | sign-off | d10816b, de3b835 | closed |
| Hold, every mode and corner | no negative slack | +0.001 ns (R1, shift, fast), +0.023 ns (R3) | sign-off | d10816b, de3b835 | closed |
| Long-life derates in every mode's SDC | 1.11 / 1.05 late, 0.95 early | present in func and shift | check_derates, R2 | 87b6293 | closed |
| Port budgets and port clock skew | sample 3.9 ns, report 3.5 ns, ring 16 ns | sdc, constrained and clocks pass | R1, R3 | d10816b, de3b835 | closed |
| Skew within clk_core | 0.6 ns | 0.667 ns (R1), 0.324 ns slow, 0.240 ns typical, 0.187 ns fast (R3, func) | check_clock_tree | de3b835 | closed on R3 in func mode |
| Clock-path transition | 0.4 ns at every pin, corner and mode | worst 0.200 ns (R1), 0.241 ns (R3, func) | check_clock_tree | de3b835 | closed |
| Clock trunks on Metal4 and Metal5, double width | no exception | 300 of 301 trunk nets with the rule; 820 jogs on Metal2 or Metal3 at pins, up to 50.6 um | check_clock_tree, R3 | de3b835 | open |
| Slew, load and fanout | Liberty and SDC limits | 18 SRAM inputs over 0.595 ns (worst 0.985 ns), 4 SRAM outputs over 64 fF (worst 71.1 fF) | electrical, R3 | de3b835 | open |
| Static IR drop | 3% per rail | passes | ir, R1 | d10816b | closed |
| Power on the workload | reported | 46.4 mW | power, R1 | d10816b | figure |
| Routing, DRC, LVS | clean | router clean, DRC (with the extra rules) and LVS pass | R1 | d10816b | closed on R1 |
| Antennas | none over the kit's ratio | 12 nets (R1), none (R3) | antenna | de3b835 | closed on R3 |
| Scan shift through every chain | every chain shifts | 8 of 8 chains on the final netlist | scan_shift, R1 and R2 | 87b6293 | closed |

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
| `make gds views` | scan, clock tree, routing, the routed ECO, GDS and the hand-off views (LEF, Liberty by corner, netlist, SPEF, SDC) |
| `make signoff` | the whole build, the project's own checks and the sign-off run (several hours) |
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
