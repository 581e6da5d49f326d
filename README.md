# aniso_accumulator

The anisotropic filter accumulator of a GPU texture unit, hardened as one flat
ASAP7 macro at 800 MHz. It takes request descriptors and out-of-order probe
returns from the texture cache on two ports, sums the weighted RGBA FP16
probes of each request exactly in two banks of five 32 x 46 two-port SRAMs,
divides by the weight sum with round-to-nearest-even and returns one texel per
request. The chip places it 384 times, four per shader cluster in an abutted
column, with the register chain and scan chain passing through by abutment.

![Routed layout](runs/routed.png)

The picture is the final database of run `drt-5`, written by
`flow/scripts/final.tcl` and reduced to 64 colours (SRAM rows on the south
and north edges, the monitor keep-out right of centre, probe and descriptor
pins on the west edge, texel and credit pins on the east edge), whose
detailed routing was stopped after two iterations.

## Status

The design is **not signed off**. The whole `signoff` run has been made once,
as run `signoff-0` on a database whose detailed routing had stopped after two
iterations, and its verdict was SIGNOFF FAIL: routing, DRC, LVS, IR drop,
hold slack and port buffers failed, the record check found no row of its
own, and every other check passed or did not apply (`runs/signoff-0.rst`).
The flow now carries a fix for each of those misses. Through global route
the shift-mode hold miss shrinks from -143.4 ps to -10.2 ps at FF (run
`grt-5`), and no database of the current flow has finished detailed routing,
so none of the fixes has been measured by `signoff` on a routed design. The RTL is frozen at
commit `17f740d`, with the outline fixed at 148.284 x 98.820 um. Every known
miss is listed in `signoff/pending`.

This is one flat block, so its own timing is the flat timing: there is no
level below it whose views would need a separate flat check.

The table gives the targets against the measured results. Each figure names
its run in `runs/runs.rst`.

| Target                                  | Limit             | Measured                                   | Run         |
|-----------------------------------------|-------------------|--------------------------------------------|-------------|
| Sustained probe rate                    | >= 1,400 / kcycle | 1,425                                      | signoff-0   |
| Single-probe texel rate                 | >= 1,000 / kcycle | 1,000                                      | signoff-0   |
| Last probe to texel, no contention      | <= 16 cycles      | 10                                         | signoff-0   |
| Mutants caught, all / control           | 85% / 70%         | 96.7% / 100%                               | signoff-0   |
| Coverage, lines / branches              | 90% / 90%         | 99.56% / 99.56%                            | signoff-0   |
| Setup, func, SS / TT / FF               | >= 0              | +8.8 / +222.9 / +291.7 ps                  | signoff-0   |
| Hold, func, SS / TT / FF                | >= 0              | +7.4 / +3.5 / **-1.3** ps                  | signoff-0   |
| Setup, shift, SS / TT / FF              | >= 0              | +1,147.5 / +1,177.8 / +1,194.2 ps          | signoff-0   |
| Hold, shift, SS / TT / FF               | >= 0              | **-143.4 / -116.2 / -101.8** ps            | signoff-0   |
| Static IR drop, VDD / VSS               | <= 3%             | **4.80% / 4.68%** (at the SRAMs)           | signoff-0   |
| DRC markers beyond a stock block        | 0                 | **316** (36 of 150 windows)                | signoff-0   |
| Router markers / LVS shorts             | 0 / 0             | **11,823 / 452**                           | signoff-0   |
| Power on the workload, SS               | --                | 64.54 mW (56.41 mW in the SRAMs)           | signoff-0   |
| clk insertion / skew at SS, extracted   | <= 350 / 80 ps    | 251.3 to 286.8 / 35.6 ps                   | clock-0     |
| reg_clk insertion / skew at SS          | <= 350 / 80 ps    | 84.3 to 87.6 / 3.3 ps                      | clock-0     |
| SLVT share of cells                     | <= 32%            | 10.96%                                     | clock-0     |
| Synthesized cells (size check)          | <= 156,000        | 52,334                                     | synth-4     |
| Starting utilization                    | 53%               | 52.71% (die 148.284 x 98.820 um, 14,653 um2) | ci-6      |
| Scan enable through a column of four    | <= 6,500 ps       | 4,318.1 ps (placed, with port buffers)     | ci-6        |
| Scan shift, one instance and four       | 0 mismatches      | 0 (placed netlist of `place-3`)            | scan-1      |

Figures in bold miss their limits. The scan shift simulation has not run on
a routed netlist.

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
| `runs/`        | run table, run records and the layout picture                     |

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
| `make signoff` | the whole `signoff` run on the final database and the project's own checks   |

`.ci/run` installs what is missing and runs `make test`.
