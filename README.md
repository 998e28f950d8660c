# Linden-ANMF

Linden-ANMF is a coherent adaptive normalized matched filter detector for one
range-cell stream of a maritime surveillance radar, built as one flat block on
IHP SG13G2 at 115 MHz to the long-life grade. For each segment of 32 cells it
estimates an 8x8 covariance from 32 training cells, adds diagonal loading,
factors it, whitens 8 Doppler steering vectors and every cell under test, and
reports each cell and bin whose normalized statistic exceeds the threshold.
The design holds nine kit SRAM macros and one whitening lane.

![Routed layout of runs R10 and R14 (the same layout): standard cells shaded by density, the nine SRAM macros, and the clock trunks on Metal4 (blue) and Metal5 (red)](runs/layout.png)

This is release 1.2, which adds BIN_MASK (ring address 0x08): a bit at 1
stops every report of that Doppler bin, for sea clutter at zero Doppler or a
fixed interferer. The change is a functional ECO on the release 1.1
database, so the rest of the layout keeps its sign-off. The RTL, testbench
and flow of release 1.1 are frozen and `make` still rebuilds its database
and GDS bit for bit (GDS 0d80cff010f6dbf2, runs R14 and R15). The ECO's RTL,
testbench and model changes are patches in `eco/bin_mask/`, and
`flow/eco_patch.py` and `flow/eco_layout.tcl` apply the change to the
release database as scripted stages (`runs/bin_mask_eco.rst`).

Release 1.2's ECO layout is run R16c, and `signoff run
signoff/anmf_bin_mask.toml --release` on it gave SIGNOFF PASS: 31 checks
passed (equivalence with the patched netlist, the frozen comparison with
release 1.1, setup +0.166 ns and hold +0.060 ns in both modes at every
corner, clock slew 143.4 ps at the typical corner, slew and loads, routing,
antennas, DRC, LVS, power 36.71 mW, IR drop 0.145%, and the ECO's goals:
no start cell moved, 729 cells removed, 2,844 added, 5,775 nets
rerouted). R16c stands on run R15's base, built from an empty build folder
in a clean clone (commit 05ca2ec, GDS 0d80cff010f6dbf2, equal to run
R14's). Its first two ECO rounds ran with commit 97d51e4 (run R16) and its
third round with commit 65d0e9a, by hand, so the ECO layout was not built
by one `make` call from an empty folder, and `make signoff` was not run on
it. Three of the project's own checks fail on R16c: skew within `clk_core`
at the slow corner (0.868 ns against 0.6 ns, on the registers behind the
new gates) and the trunk layer check (10 wires of one release trunk net
that the second ECO round rerouted), and the view check fails on one arc
of the shift-mode Liberty views (setup of `rst_core_n`, up to 123.5 ps
off the flat timing). All three stand in `signoff/pending`. Release 1.2 is
therefore not released: those checks and the release run from a clean
checkout remain. The kit's whole DRC deck ran on R16's GDS (run D3), which lacks
only R16c's third round. The runs and their faults are in
`runs/bin_mask_eco.rst`, section 5. On the patched RTL the testbench passes
every run with 77 cycles per vector, coverage and mutants pass (the same
two control survivors as release 1.1), and 13 planted faults of the new
function each fail the testbench.

Release 1.1 (commit e1825cc, run R14) is signed off: `signoff run
signoff/anmf.toml --release` gave SIGNOFF PASS in both modes at every
corner, every project check passed, and the kit's whole DRC deck found no
marker on its layout (run D1). The release note, `doc/release.rst`, says
what changed in each release and lists the items that stay open without
failing sign-off. RTL freeze is declared at commit 01017d5 with a core of
3,855.84 x 963.90 um and a die of 3,916.32 x 979.02 um.

## Targets and measured results

Each figure names the run that produced it (records in `runs/`) and the
commit it was measured on. The design is flat, so flat timing is the
sign-off timing and there is no partition.

| Target | Specification | Measured | Run | Commit | State |
|---|---|---|---|---|---|
| Sustained rate | at most 128 cycles per vector | 77 cycles per vector | bench, R14 | e1825cc | closed |
| Testbench against the model | every report bit-exact | 12 of 12 runs pass, also from random starts; gate simulation passes from 4 start states | bench, gatesim, R14 | e1825cc | closed |
| Resets across clock-domain transfers | each reset alone and both together at every cycle of a transfer | 408 swept resets pass (THRESHOLD write, status-channel reject, STEER commit) | bench reset_minimum, R14 | e1825cc | closed |
| Line and branch coverage | 90% each | 99.8% lines, 99.2% branches | coverage, R14 | e1825cc | closed |
| Mutants | 85% of 30 and 70% of 20 caught | 30 of 30 and 18 of 20, 2 control survivors, each covered by its own test, see below | mutants, R14 | e1825cc | closed |
| Planned size | 84,350 logic cells (the estimate of about 31,000 corrected), at most 93,000 | 84,350 logic cells (buffers and ties aside), 8,020 scan flops | size, R14 | e1825cc | corrected, per unit in `runs/synthesis_units.txt` |
| Starting utilization | 52% | 52.04% | floorplan, P4 | 01017d5 | closed |
| Outline | at most 3,834,200 um2 | 3,916.32 x 979.02 um, 3,834,156 um2 | goals, R14 | e1825cc | closed |
| Setup, every mode and corner | no negative slack | +0.351 ns, func slow (R14); +0.351 ns (R10) | slack, R14 | e1825cc | closed |
| Hold, every mode and corner | no negative slack | +0.066 ns, fast corner (R14); +0.066 ns (R10) | slack, R14 | e1825cc | closed |
| Long-life derates in every mode's SDC | 1.11 / 1.05 late, 0.95 early | present in func and shift | check_derates, R14 | e1825cc | closed |
| Port budgets and port clock skew | sample 3.9 ns, report 3.5 ns, ring 16 ns | sdc, constrained and clocks pass; port skew 0.146 ns at most | R14 | e1825cc | closed |
| Skew within clk_core | 0.6 ns | 0.408 ns slow, 0.313 ns typical, 0.270 ns fast, both modes | check_clock_tree, R14 | e1825cc | closed |
| Clock-path transition | 0.4 ns at every pin, corner and mode | worst 0.273 ns slow, 0.239 ns typical, 0.218 ns fast, both modes | check_clock_tree, R14 | e1825cc | closed |
| Clock trunks on Metal4 and Metal5, double width | no exception | 0 trunk wires off Metal4 and Metal5 and 0 below double width, in both modes at every corner (692 off on R8); all 301 trunk nets with the rule | check_clock_tree, R14 | e1825cc | closed |
| Slew, load and fanout | Liberty and SDC limits | none over; worst data pin 0.723 ns of 0.8, SRAM output 31.2 fF of 64 | electrical, R14 | e1825cc | closed |
| Static IR drop | 3% per rail | 0.140% VDD, 0.104% VSS | ir, R14 | e1825cc | closed |
| Power on the workload | reported | 37.75 mW (R14, the same as R10) | power, R14 | e1825cc | figure |
| Routing, DRC, LVS | clean | 0 opens, shorts and violations; LVS clean; DRC clean, 590 rules (the release bar leaves the extra rules out) | routing, lvs, drc, R14 | e1825cc | closed |
| DRC with the kit's whole deck | no marker | 0 markers in 862 rules, extra rules included, on the release layout | drc, D1 | 184aa80 (same layout as e1825cc) | closed |
| Antennas | none over the kit's ratio | none | antenna, R14 | e1825cc | closed |
| Scan shift through every chain | every chain shifts | 8 of 8 chains on the final netlist | scan_shift, R14 | e1825cc | closed |
| Hand-off views | early and late arcs with the derates, true to the flat timing; antenna figures and full obstruction in the LEF | 12 Liberty views (2 modes, 3 corners, early and late); setup and hold within 0.0 ps and clock-to-output within 2.3 ps of the derated flat timing; antenna figures on all 189 signal pins; whole outline obstructed; LEF, SPEF and SDC checks pass | check_views, R14 | e1825cc | closed |
| Rebuild repeats the layout | a clean rebuild gives the released database | routed, ECO and final databases and GDS equal R10's; the global-route database differs | R14, `runs/rebuild.rst` | e1825cc | closed, global-route database open |

The release 1.2 ECO layout is measured against the same targets and the
ECO's own goals in the following table. Its figures come from run R16c
(rounds 1 and 2 at commit 97d51e4, round 3 at 65d0e9a) and its release
sign-off run, unless a row names another run.

| Target | Specification | Measured | Run | Commit | State |
|---|---|---|---|---|---|
| Testbench of the patched design | every report bit-exact, no report of a masked bin | 16 of 16 items, 77 cycles per vector, also with every bin masked; gate simulation 24 of 24 | bench, gatesim, R16c | 65d0e9a | closed |
| Coverage and mutants, patched design | 90% lines and branches; 85% and 70% of mutants | 99.79% lines, 99.24% branches; 30 of 30 and 18 of 20 | coverage, mutants, R16c | 65d0e9a | closed |
| Faults of the new function | each fails the testbench | 13 of 13 fail it | faults, `tests/cases/bin_mask` | 658499be (patch) | closed |
| Equivalence with the patched netlist | every point proved | 6 of 6 items | equiv, R16c | 65d0e9a | closed |
| Frozen release 1.1 layout | no start cell moved; only the listed cells removed and clock changes made | 7 of 7 items; 729 removed, 57 clock changes (52 new sinks, 5 gate buffers) | frozen, R16c | 65d0e9a | closed |
| ECO goals | cells moved 0, removed at most 729, added at most 3,500, nets rerouted at most 6,300 | 0, 729, 2,844, 5,775 | goals, R16c | 65d0e9a | closed |
| Setup and hold, every mode and corner | no negative slack | setup +0.166 ns (func, slow), hold +0.060 ns (fast) | slack, R16c | 65d0e9a | closed |
| Clock slew at the registers | 150 ps at typical | 143.4 ps at `u_engine.mask_held[3]_reg` | clocks, R16c | 65d0e9a | closed |
| Slew, load and fanout | Liberty and SDC limits | none over | electrical, R16c | 65d0e9a | closed |
| Routing, DRC, LVS, antennas | clean | 0 opens, shorts and violations; DRC and LVS clean; no antenna violation | routing, drc, lvs, antenna, R16c | 65d0e9a | closed |
| Power and IR drop | reported; 3% | 36.71 mW; 0.145% | power, ir, R16c | 65d0e9a | closed |
| Scan shift through every chain | every chain shifts | 8 of 8 chains (1,115, 1,123, 4 of 1,114, 1,145, 228 flops) on the final netlist | scan_shift, R16c | 65d0e9a | closed |
| Four-state reset, internal assertions, norm-phase proof | pass, each seen to fail on its bad input | pass, and each bad input fails | four_state, internal_checks, norm_launch, R16c | 65d0e9a | closed |
| Derates and floorplan on the ECO layout | long-life derates in every SDC; floorplan and scan targets | pass (the floorplan check needed commit f5b99d0 to read a routed database) | check_derates, check_floorplan, R16c | f5b99d0 | closed |
| Clock-path transition | 0.4 ns at every pin, corner and mode | worst 0.273 ns slow, 0.239 ns typical, 0.218 ns fast | check_clock_tree, R16c | 65d0e9a | closed |
| Skew within clk_core | 0.6 ns | 0.868 ns slow (2.506 ns at `u_engine.mask_held[6]_reg`), 0.561 ns typical, 0.403 ns fast | check_clock_tree, R16c | 65d0e9a | open |
| Clock trunks on Metal4 and Metal5, double width | no exception | 10 wires off Metal4 and Metal5 over 1 um, all on `clock_gate_buffer_net_26`, which ECO round 2 rerouted; rule and width pass on all 301 trunk nets | check_clock_tree, R16c | 65d0e9a | open |
| Hand-off views | as for release 1.1 | LEF, SPEF, SDC and func Liberty views pass; the 6 shift Liberty views miss the flat timing of one arc, setup of `rst_core_n` to `clk_core`, by up to 123.5 ps (5 ps) | check_views, R16c | 65d0e9a | open |
| Whole DRC deck | no marker | 3 of 3 items pass on R16's GDS, which lacks only R16c's third round (5 gate buffers, 4 repair buffers, 38 nets) | drc, D3 | 97d51e4 | closed on R16, not run on R16c |
| Base rebuild | release 1.1 GDS bit for bit | 0d80cff010f6dbf2, equal to R14 | R15 base, R16c | 05ca2ec | closed |
| Release run from a clean checkout | `make signoff`, then `--release`, in one build | not run: the ECO layout was built in two parts | | | open |

Two mutants survive the testbench. In a sign-off run of design, bench,
coverage and mutants on the RTL of commit 970867b, 30 of 30 and 18 of 20
control mutants are caught, and these two are the survivors. The Cholesky
covariance read enable stuck at 1 adds 56 reads of each covariance macro per
factorization, whose data no output uses. The specification now fixes those
reads (Linden-ANMF Detector Specification, section 4.3), and an assertion on
the covariance memory wrappers catches the mutant in `tb/internal_checks.sh`.
The assertion cannot stand in the sign-off testbench, which may not look
inside the design. The whitener's norm-phase launch match stuck at 1 changes
the design only if a launch is held on term 7 of that phase.
`tests/formal/norm_launch.sh` proves with SymbiYosys (abc pdr, no bound)
that this never happens, and the held launches of the simulated runs all
fall on term 5. Both scripts and their bad inputs in `tests/cases` run in
`make signoff`, not in `make ci`. The whitener's row-0 term count, which
survived before, is now caught by the latency check of the backpressure run.
Release 1.1 has no open sign-off item. The three open items of release 1.2
(eco_clock_skew, eco_trunk_layers, eco_views) stand in `signoff/pending`.

The plan estimated about 31,000 cells. Synthesis of the frozen RTL with one
lane gives 84,350 logic cells (runs P3 and P4), so the planned size is
corrected to that figure and the function stays as specified. The lane holds
30,887 of them, the engine 23,269 and the whitener 15,767, most of it in the
four complex multipliers and three scalers that the arithmetic needs (run R8,
counted by `scripts/synth_units.py`). A second lane would add the lane's
share again and pass the ceiling of 93,000 logic cells, so the lane count is
set to 1 (Linden-ANMF Detector Specification, section 1.3).

## Using the repository

Tools the project needs: the `signoff` command (the project's sign-off),
Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, SymbiYosys
with ABC, Python 3 with NumPy and the KLayout module, GNU Make, and the
ihp-sg13g2 kit under `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test; lock, design and testbench of release 1.1 and design, testbench, coverage and mutants of the patched release 1.2 design through `signoff`; four-state reset simulation; the ring slice race test; flow through global placement with its checks; and the early sign-off run |
| `make place` | synthesis, floorplan, macros, pins, power grid and placement into `build/anmf/` |
| `make gds views` | scan, clock tree, global routing, the clock trunks routed alone, detailed routing round the held trunks, the two rounds of the routed ECO, GDS and the hand-off views (LEF with antenna figures, netlist, SPEF by corner, early and late Liberty by mode and corner, SDC by mode) |
| `make signoff` | the whole build, the project's own checks (derates, floorplan, four-state, scan shift, clock tree, views, internal assertions, norm-phase proof, each with its bad input) and the sign-off run, then the same for the release 1.2 ECO (`make eco-signoff`) |
| `make eco-gds eco-views` | the release 1.2 ECO into `build/anmf_bin_mask/`: patched sources, their netlist, the patch on the release database, three layout rounds, final stage, GDS and views |
| `make eco-bench-faults` | plants each fault of `tests/cases/bin_mask` in the patched design and requires the testbench to fail |
| `signoff run signoff/anmf_full_deck.toml --only drc --out DIR` | the kit's whole DRC deck, extra rules included, on the built GDS (about two and a half hours); `make eco-full-deck` does the same for the ECO's GDS |
| `make bench` | the testbench alone through `signoff run --only design,bench` |
| `make model` | the model self-test and the floating-point comparison |

`build/` may be a link to a cache folder. Every stage reruns when the
content of one of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `anmf` (release 1.1, frozen) |
| `eco/bin_mask/` | the release 1.2 changes of RTL, testbench and model, as patches |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model, the floating-point check and the case generator |
| `tests/cases/` | generated testbench cases and the check scripts' bad inputs |
| `constraints/` | SDC by mode (func, shift) and the long-life grade |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the specification's limits and the open items |
| `doc/` | specification, interface, integration notes, timing record, review table and release note |
| `runs/` | run table, run records, layout picture |
