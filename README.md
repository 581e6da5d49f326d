# aniso_accumulator

The anisotropic filter accumulator of a GPU texture unit, hardened as one flat
ASAP7 macro at 800 MHz. It takes request descriptors and out-of-order probe
returns from the texture cache on two ports, sums the weighted RGBA FP16
probes of each request exactly in two banks of five 32 x 46 two-port SRAMs,
divides by the weight sum with round-to-nearest-even and returns one texel per
request. The chip places it 384 times, four per shader cluster in an abutted
column, with the register chain and scan chain passing through by abutment.

![Placed layout](runs/placed.png)

The picture is the placed database of run `place-3` (SRAM rows on the south
and north edges, the monitor keep-out right of centre, probe and descriptor
pins on the west edge, texel and credit pins on the east edge).

## Status

The design is **not signed off**. RTL, reference model, testbench,
constraints, the flow through placement, the clock tree and global routing
are complete at full size, and the RTL is frozen at commit `17f740d` with the
outline fixed at 148.284 x 98.820 um. Detailed routing now passes the SRAM
pins that stopped it twice, but has not finished (`runs/drt-1.rst`), so there
is no GDS yet and the whole sign-off run has not been made. Every known miss
is listed in `signoff/pending`.

The table gives the targets against the measured results. Each figure names
its run in `runs/runs.rst`.

| Target                               | Limit             | Measured                         | Run                 |
|--------------------------------------|-------------------|----------------------------------|---------------------|
| Sustained probe rate                 | >= 1,400 / kcycle | 1,425                            | bench-2 (57f9d74)   |
| Single-probe texel rate              | >= 1,000 / kcycle | 1,000                            | bench-2 (57f9d74)   |
| Last probe to texel, no contention   | <= 16 cycles      | 10                               | bench-2 (57f9d74)   |
| Mutants caught, all / control        | 26/30, 14/20      | 29/30, 20/20                     | bench-2 (57f9d74)   |
| Coverage, lines / branches           | 90% / 90%         | 99.56% / 99.56%                  | coverage-1 (57f9d74)|
| Setup at SS, placed, ideal clocks    | WNS >= -62 ps     | +11.6 ps, TNS 0                  | place-3             |
| Hold at FF, placed, ideal clocks     | >= 0              | +3.0 ps                          | place-3             |
| Placed standard cells (estimate)     | about 52,000      | 51,188 (53,438 with taps)        | place-3             |
| Synthesized cells (size check)       | <= 156,000        | 52,564                           | synth-3             |
| Starting utilization                 | 53%               | 52.83% (die 148.284 x 98.820 um) | ci-3                |
| SLVT share                           | <= 32%            | 10.9% (placed)                   | place-3             |
| Clock insertion / skew at SS         | <= 350 / 80 ps    | 339.0 / 38.0 ps (placement RC)   | cts-2               |
| Setup and hold at SS / FF, global route | >= 0           | +3.1 / +5.0 ps, overflow 0       | grt-2               |
| Static IR drop                       | <= 3%             | open                             |                     |
| Setup and hold, extracted, all modes | >= 0              | open                             |                     |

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
