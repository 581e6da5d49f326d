# aniso_accumulator

The anisotropic filter accumulator of a GPU texture unit, hardened as one flat
ASAP7 macro at 800 MHz. It takes request descriptors and out-of-order probe
returns from the texture cache on two ports, sums the weighted RGBA FP16
probes of each request exactly in two banks of five 32 x 46 two-port SRAMs,
divides by the weight sum with round-to-nearest-even and returns one texel per
request. The chip places it 384 times, four per shader cluster in an abutted
column, with the register chain and scan chain passing through by abutment.

![Routed layout](runs/routed.png)

The picture is the final database of run `signoff-2`, written by
`flow/scripts/final.tcl` and reduced to 64 colours, with M8, M9 and the
supply nets hidden. The SRAM rows stand on the south and north edges, the
monitor keep-out right of centre, probe and descriptor pins on the west edge,
texel and credit pins on the east edge, and the chain and scan pins on the
south and north edges near the east corner. `runs/placement.png` shows the
same database with the wiring hidden.

## Status

The design is **not signed off**. The whole `signoff` run on the final
database that `make final` builds at commit `22e6108` (run `signoff-2`) gave
SIGNOFF FAIL with 28 checks passed and one failed: drc finds 15 markers of
the M7 maximum width rule over the north SRAM row, at the 1.536 um wide M7
pads of the cut arrays that carry the supply from the M9 straps to the SRAMs. Every
other check passed or did not apply, among them routing, LVS, setup and hold
in both modes at SS, TT and FF, and static IR drop. Each miss is listed in
`signoff/pending` with its figure and cause. The RTL is frozen at commit
`17f740d`, with the outline fixed at 148.284 x 98.820 um.

The steps of `make signoff` were run one by one on that database, with the
project's checks beside the sign-off run (runs `own-2` and `column-2`),
rather than as one `make signoff` from a clean checkout, which has not yet
been run. The project's checks pass except the shift-mode part of the
column check, because the Liberty views are written in functional mode and
carry no shift-mode arcs.

This is one flat block, so its own timing is the flat timing: there is no
level below it whose views would need a separate flat check.

The table gives the targets against the measured results. Each figure names
its run in `runs/runs.rst`.

| Target                                 | Limit             | Measured                                                  | Run       |
|----------------------------------------|-------------------|-----------------------------------------------------------|-----------|
| Sustained probe rate                   | >= 1,400 / kcycle | 1,425                                                     | signoff-2 |
| Single-probe texel rate                | >= 1,000 / kcycle | 1,000                                                     | signoff-2 |
| Last probe to texel, no contention     | <= 16 cycles      | 10                                                        | signoff-2 |
| Mutants caught, all / control          | 85% / 70%         | 96.7% / 100%                                              | signoff-2 |
| Coverage, lines / branches             | 90% / 90%         | 99.56% / 99.56%                                           | signoff-2 |
| Setup, func, SS / TT / FF              | >= 0              | +15.9 / +241.4 / +309.5 ps                                | signoff-2 |
| Hold, func, SS / TT / FF               | >= 0              | +14.8 / +7.4 / +2.6 ps                                    | signoff-2 |
| Setup, shift, SS / TT / FF             | >= 0              | +1,102.7 / +1,147.1 / +1,171.8 ps                         | signoff-2 |
| Hold, shift, SS / TT / FF              | >= 0              | +14.8 / +7.4 / +2.6 ps                                    | signoff-2 |
| Static IR drop, VDD / VSS              | <= 3%             | 2.88% / 2.74% (18.2 mV, at an SRAM)                       | signoff-2 |
| DRC markers beyond a stock block       | 0                 | **15** (M7.W.2, 36 of 150 windows)                        | signoff-2 |
| Router rule markers / LVS              | 0 / clean         | 0 / passes                                                | signoff-2 |
| Power on the workload, SS              | --                | 64.60 mW (56.41 mW in the SRAMs, estimate)                | signoff-2 |
| Die area                               | <= 14,654 um2     | 14,653 um2 (148.284 x 98.820 um)                          | signoff-2 |
| Placed cells / cell area               | --                | 55,714 / 7,417.6 um2                                      | signoff-2 |
| clk insertion / skew at SS, extracted  | <= 350 / 80 ps    | 252.8 to 291.4 / 38.7 ps                                  | own-2     |
| reg_clk insertion / skew at SS         | <= 350 / 80 ps    | 258.7 to 262.0 / 3.3 ps                                   | own-2     |
| SLVT share of cells                    | <= 32%            | 11.09%                                                    | own-2     |
| Starting utilization                   | 53%               | 52.71%                                                    | own-2     |
| Scan enable through a column of four   | <= 6,500 ps       | 4,336.1 ps (extracted)                                    | own-2     |
| Shift-mode hold between the clocks, FF | >= 0              | +4.5 ps (reg_clk into clk)                                | own-2     |
| Scan shift, one instance and four      | 0 mismatches      | 0 (18,808 bits; 1,024 at the fourth)                      | scan-2    |
| Four-state check after reset (Icarus)  | no unknown output | 16 of 16                                                  | own-2     |
| Views against the layout, SS / TT / FF | <= 10 ps          | 0.34 / 0.34 / 0.33 ps                                     | own-1     |
| LEF abstract against the layout        | agrees            | 6 of 6                                                    | own-1     |
| Column of four, abutment / timing      | connects / meets  | 77 of 77 pins, 47 of 47 straps / **shift mode not timed** | column-2  |
| Synthesized cells (size check)         | <= 156,000        | 52,334                                                    | synth-4   |

Figures in bold miss their limits.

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
