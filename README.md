# aniso_accumulator

The anisotropic filter accumulator of a GPU texture unit, hardened as one flat
ASAP7 macro at 800 MHz. It takes request descriptors and out-of-order probe
returns from the texture cache on two ports, sums the weighted RGBA FP16
probes of each request exactly in two banks of five 32 x 46 two-port SRAMs,
divides by the weight sum with round-to-nearest-even and returns one texel per
request. The chip places it 384 times, four per shader cluster in an abutted
column, with the register chain and scan chain passing through by abutment.

![Routed layout](runs/routed.png)

The picture is the final database of run `signoff-3` (the same flow and
figures as `signoff-7`), written by
`flow/scripts/final.tcl` and reduced to 64 colours, with M8, M9 and the
supply nets hidden. The SRAM rows stand on the south and north edges, the
monitor keep-out right of centre, probe and descriptor pins on the west edge,
texel and credit pins on the east edge, and the chain and scan pins on the
south and north edges near the east corner. `runs/placement.png` shows the
same database with the wiring hidden.

## Status

Release 1.0 is commit `a37a25a`. The design is **signed off**: a clone of
that commit with an empty `build/` ran `make signoff` (run `signoff-7`),
which built the database from synthesis to the GDS, wrote the views and
gave SIGNOFF PASS with 29 checks passed, and every one of the project's own
checks passed on that database: the clock, SLVT, utilization, scan and
four-state checks (run `own-4`), the models against the layout and the LEF
against the layout (run `views-5`), and the four-instance column (run
`column-5`). The lock check is not applicable in such a clone, since the
locked limits that it compares with are not at hand there; the release run
`signoff run signoff/aniso_accumulator.toml --release` on the same database
compared them and gave SIGNOFF PASS with 30 checks passed (run
`release-2`). `signoff/pending` is empty. The views under `views/` equal
the ones that `make views` rebuilt in that clone.

The RTL is frozen at commit `17f740d`, with the outline fixed at
148.284 x 98.820 um. This is one flat block, so its own timing is the flat
timing: there is no level below it whose views would need a separate flat
check.

What rests on estimates: the SRAM macro has a typical timing view only,
which every corner uses with a 10% derate either way, and the IR analysis
takes the specification's 1.2 mW per macro. Paths through the SRAMs, the
power on the workload (56.41 mW of the 64.60 mW are in the SRAMs) and the
IR drop are therefore estimates (`doc/integration.rst`, section 9).

The table gives the targets against the measured results. Each figure names
its run in `runs/runs.rst`.

| Target                                 | Limit             | Measured                                                  | Run       |
|----------------------------------------|-------------------|-----------------------------------------------------------|-----------|
| Sustained probe rate                   | >= 1,400 / kcycle | 1,425                                                     | signoff-7 |
| Single-probe texel rate                | >= 1,000 / kcycle | 1,000                                                     | signoff-7 |
| Last probe to texel, no contention     | <= 16 cycles      | 10                                                        | signoff-7 |
| Mutants caught, all / control          | 85% / 70%         | 100% / 100% (30 of 30, one more proved equivalent; 20 of 20) | signoff-7 |
| Coverage, lines / branches             | 90% / 90%         | 99.56% / 99.56%                                           | signoff-7 |
| Setup, func, SS / TT / FF              | >= 0              | +8.3 / +245.3 / +313.3 ps                                 | signoff-7 |
| Hold, func, SS / TT / FF               | >= 0              | +16.0 / +8.2 / +2.7 ps                                    | signoff-7 |
| Setup, shift, SS / TT / FF             | >= 0              | +1,102.1 / +1,146.6 / +1,171.2 ps                         | signoff-7 |
| Hold, shift, SS / TT / FF              | >= 0              | +16.0 / +8.2 / +2.7 ps                                    | signoff-7 |
| Static IR drop, VDD / VSS              | <= 3%             | 1.25% / 1.16% (7.9 / 7.3 mV)                              | signoff-7 |
| DRC markers beyond a stock block       | 0                 | 0 (36 of 150 windows; M4 to M9 over the whole die, deck-5)  | signoff-7 |
| Router rule markers / LVS              | 0 / clean         | 0 / passes                                                | signoff-7 |
| Power on the workload, SS              | --                | 64.60 mW (56.41 mW in the SRAMs, estimate)                | signoff-7 |
| Die area                               | <= 14,654 um2     | 14,653 um2 (148.284 x 98.820 um)                          | signoff-7 |
| Placed cells / cell area               | --                | 55,715 / 7,417.6 um2                                      | signoff-7 |
| clk insertion / skew at SS, extracted  | <= 350 / 80 ps    | 251.4 to 290.5 / 39.2 ps                                  | own-4     |
| reg_clk insertion / skew at SS         | <= 350 / 80 ps    | 258.3 to 261.5 / 3.2 ps                                   | own-4     |
| SLVT share of cells                    | <= 32%            | 11.12%                                                    | own-4     |
| Starting utilization                   | 53%               | 52.71%                                                    | own-4     |
| Scan enable through a column of four   | <= 6,500 ps       | 4,338.5 ps (extracted)                                    | own-4     |
| Shift-mode hold between the clocks, FF | >= 0              | +3.2 ps (reg_clk into clk)                                | own-4     |
| Scan shift, one instance and four      | 0 mismatches      | 0 (18,808 bits; 1,024 at the fourth)                      | own-4     |
| Four-state check after reset (Icarus)  | no unknown output | 16 of 16                                                  | own-4     |
| Views against the layout, SS / TT / FF | <= 10 ps          | 0.34 / 0.34 / 0.33 ps (both modes)                        | views-5   |
| LEF abstract against the layout        | agrees            | 6 of 6                                                    | views-5   |
| Column of four, abutment / timing      | connects / meets  | 77 of 77 pins, 47 of 47 straps / setup +876.7 ps, hold +11.3 ps (SS, TT, FF; both modes) | column-5  |
| Synthesized cells (size check)         | <= 156,000        | 52,334                                                    | signoff-7 |

Every figure meets its limit. The setup and hold rows are the worst paths of
the whole run at each corner; `runs/release-2.rst` gives them with the
release run, which read the same figures.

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
| `runs/`        | run table, run records, `signoff.csv` and the layout pictures     |

## Tools and commands

The project needs the machine's `signoff` command (the sign-off), OpenROAD,
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator, Icarus Verilog, KLayout
and Python 3. `build/` may be a link to a cache folder; every result is rebuilt
from the committed files.

| Command        | What it does                                                                 |
|----------------|------------------------------------------------------------------------------|
| `make test`    | the CI set: lock, design, bench and mutants; unit benches; flow through placement; early sign-off; floorplan check |
| `make place`   | synthesis (ORFS) and the project's stages through placement repair           |
| `make final`   | clock tree, routing, ECO, fill, final database and GDS                       |
| `make views`   | LEF, Liberty, netlists, SPEF and SDCs of the final database under `build/views` |
| `make signoff` | views, the whole `signoff` run on the final database, the project's own checks and the checks of the views |

`.ci/run` installs what is missing and runs `make test`.
