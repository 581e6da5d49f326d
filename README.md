# aniso_accumulator

The anisotropic filter accumulator of a GPU texture unit, hardened as one flat
ASAP7 macro at 800 MHz. It takes request descriptors and out-of-order probe
returns from the texture cache on two ports, sums the weighted RGBA FP16
probes of each request exactly in two banks of five 32 x 46 two-port SRAMs,
divides by the weight sum with round-to-nearest-even and returns one texel per
request. The chip places it 384 times, four per shader cluster in an abutted
column, with the register chain and scan chain passing through by abutment.

![Routed layout, release 1.2](runs/routed.png)

The picture is release 1.2's final database, drawn by `make pictures`
(`scripts/layout_pictures.tcl`) in run `pictures-3`, with M8, M9 and the supply
nets hidden. The SRAM rows stand on the south and north edges, the monitor
keep-out right of centre, probe and descriptor pins on the west edge, texel
and credit pins on the east edge, and the chain and scan pins on the south
and north edges near the east corner. `runs/placement.png` shows the same
database with the wiring hidden.

## Releases

| Release | Database                                                      | Status     |
|---------|---------------------------------------------------------------|------------|
| 1.2     | commit `6234539`, built from RTL by `make final`              | signed off |
| 1.1     | ECO 1 on release 1.0's routed database, commit `33af841`      | superseded |
| 1.0     | commit `a37a25a`, built from RTL by `make final`              | superseded |

Release 1.2 is built from the RTL. It holds the first error register
ERROR_INFO at address 0x0A (`doc/interface.rst`, section 5.5), which release
1.1 added by a functional ECO, and the mend of a read that races a register
reset (`doc/design_review.rst`, R6-1): an acknowledge that the chain still
shows after `reg_rst_n` falls carries the value read. Its outline, pins,
keep-out and supply straps are those of releases 1.0 and 1.1, and its LEF
equals theirs line for line. The chain holds 5,947 flops, as in release 1.1.

Release 1.2 is signed off. `make signoff` built the database from the RTL
of commit `a62cb32` (run `signoff-9`), and every own check, the model, LEF
and column checks, the IR analysis and the pictures passed on it. With its
views committed at `6234539`, the sign-off gave SIGNOFF PASS with 29 passed
and renewed the record (run `record-3`), and the release run `release-3`
(`signoff run --release`) gave SIGNOFF PASS with 30 passed, the lock
compared (`runs/release-3.rst`). A clone of commit `6234539` with no `build/`
ran `make signoff` as one command (run `signoff-10`). It rebuilt the final
database byte for byte equal to that of `signoff-9`, gave SIGNOFF PASS with
29 passed (the lock is not applicable in a clone), passed every own check,
the model, LEF and column checks with the rebuilt views equal to the
committed ones, the IR analysis and the pictures, and exited 0 after
1 h 41 min.

ECO 1's patches, scripts and sign-off configuration stay in the tree for
reference and are not used by `make` or CI: `eco/` (patches, cone
comparison, ECO stages and `eco/eco.mk`), `signoff/aniso_accumulator_eco1.toml`
and `scripts/mark_cells.py`. They run at commit `33af841`, where
`make eco` builds release 1.1 on release 1.0's database (`runs/eco-1.rst`).
The patches are already applied to the RTL, model and testbench of release
1.2.

What rests on estimates: the SRAM macro has a typical timing view only,
which every corner uses with a 10% derate either way, and its power is its
Liberty figure plus the specification's 1.2 mW per macro, which the sign-off
adds. Paths through the SRAMs, the power and the IR drop are therefore
estimates (`doc/integration.rst`, section 9). `make ir-sram` gives the drop
at each SRAM power (section 6.3 there).

The table gives the targets against the measured results of release 1.2.
Each figure names its run in `runs/runs.rst`.

| Target                                 | Limit             | Release 1.2                                         | Run       |
|----------------------------------------|-------------------|-----------------------------------------------------|-----------|
| Sustained probe rate                   | >= 1,400 / kcycle | 1,425                                               | record-3  |
| Single-probe texel rate                | >= 1,000 / kcycle | 1,000                                               | record-3  |
| Last probe to texel, no contention     | <= 16 cycles      | 10                                                  | record-3  |
| Mutants caught, all / control          | 85% / 70%         | 100% / 100% (30 of 30, one equivalent; 20 of 20)    | record-3  |
| Coverage, lines / branches             | 90% / 90%         | 99.59% / 99.59%                                     | record-3  |
| Setup, func, SS / TT / FF              | >= 0              | +19.9 / +230.2 / +295.4 ps                          | record-3  |
| Hold, func, SS / TT / FF               | >= 0              | +14.6 / +8.3 / +1.4 ps                              | record-3  |
| Setup, shift, SS / TT / FF             | >= 0              | +1,115.7 / +1,155.1 / +1,176.7 ps                   | record-3  |
| Hold, shift, SS / TT / FF              | >= 0              | +14.6 / +8.3 / +1.4 ps                              | record-3  |
| Static IR drop, VDD / VSS              | <= 3%             | 1.25% / 1.17% (7.85 / 7.35 mV)                      | record-3  |
| DRC markers beyond a stock block       | 0                 | 0                                                   | record-3  |
| Router rule markers / LVS              | 0 / clean         | 0 / passes                                          | record-3  |
| Power on the workload, SS              | --                | 64.68 mW (56.40 mW in the SRAMs, estimate)          | record-3  |
| Die area                               | <= 14,654 um2     | 14,653 um2 (148.284 x 98.820 um)                    | record-3  |
| Placed cells / cell area               | --                | 56,169 / 7,460.4 um2                                | record-3  |
| Synthesized cells (size check)         | <= 156,000        | 52,811                                              | record-3  |
| clk insertion / skew at SS, extracted  | <= 350 / 80 ps    | 262.6 to 299.5 / 36.9 ps (5,898 sinks)              | own-6     |
| reg_clk insertion / skew at SS         | <= 350 / 80 ps    | 260.4 to 264.6 / 4.2 ps                             | own-6     |
| SLVT share of cells                    | <= 32%            | 9.71%                                               | own-6     |
| Starting utilization                   | 53%               | 52.96%                                              | own-6     |
| Scan enable through a column of four   | <= 6,500 ps       | 4,462.2 ps (extracted)                              | own-6     |
| Shift-mode hold between the clocks, FF | >= 0              | +3.3 ps (reg_clk into clk)                          | own-6     |
| Scan shift, one instance and four      | 0 mismatches      | 0 (5,947 flops, 18,865 bits; 1,024 at the fourth)   | own-6     |
| Four-state check after reset (Icarus)  | no unknown output | 59 of 59 (outputs and every register read)          | own-6     |
| Views against the layout, SS / TT / FF | <= 10 ps          | 0.35 / 0.35 / 0.33 ps (both modes)                  | views-7   |
| LEF abstract against the layout        | agrees            | 6 of 6, and equal to releases 1.0 and 1.1           | views-7   |
| Column of four, abutment / timing      | connects / meets  | 77 of 77 pins, 47 of 47 straps / setup +901.9 ps, hold +5.3 ps | column-7 |

Every figure meets its limit. The setup and hold rows are the worst paths
of the whole run at each corner.

## Layout of the repository

| Folder         | Contents                                                          |
|----------------|-------------------------------------------------------------------|
| `rtl/`         | SystemVerilog RTL, one module per file (`rtl/files.f`)            |
| `model/`       | reference model package and the SRAM macro model                  |
| `tb/`          | self-checking top-level testbench                                 |
| `tests/`       | unit benches, exact corner cases (`tests/cases/`), own checks     |
| `constraints/` | SDC by mode (`func`, `shift`)                                     |
| `flow/`        | ORFS synthesis settings and the OpenROAD Tcl stages               |
| `scripts/`     | generators and the project's own checks                           |
| `signoff/`     | sign-off configuration, locked limits and the pending list        |
| `doc/`         | specification, interface, design review, integration notes      |
| `views/`       | hand-off views: LEF abstract and Liberty at SS, TT and FF (generated) |
| `eco/`         | ECO 1 of release 1.1, kept for reference (runs at commit `33af841`) |
| `runs/`        | run table, run records, `signoff.csv` and the layout pictures     |

## Tools and commands

The project needs the machine's `signoff` command (the sign-off), OpenROAD,
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator, Icarus Verilog, KLayout
and Python 3. `build/` may be a link to a cache folder; every result is rebuilt
from the committed files.

| Command        | What it does                                                                 |
|----------------|------------------------------------------------------------------------------|
| `make test`    | the CI set: lock, design, bench, mutants and coverage of the RTL; unit benches; flow through placement; early sign-off; floorplan check |
| `make place`   | synthesis (ORFS) and the project's stages through placement repair           |
| `make final`   | clock tree, routing, ECO, fill, final database and GDS                       |
| `make views`   | LEF, Liberty, netlists, SPEF and SDCs of the final database under `build/views` |
| `make ir-sram` | static IR drop at three SRAM powers, on a database and its sign-off workload |
| `make pictures`| routed and placement pictures of the final database under `build/pictures`   |
| `make signoff` | views, the `signoff` run, the project's own checks, the checks of the views and the column, the IR analysis and the pictures |

`.ci/run` installs what is missing and runs `make test`. CI builds no
clock tree, routing or final database, so the gate-level simulation, the
layout checks of the sign-off and the own checks of the final database run
only in `make signoff`.
