# aniso_accumulator

The anisotropic filter accumulator of a GPU texture unit, hardened as one flat
ASAP7 macro at 800 MHz. It takes request descriptors and out-of-order probe
returns from the texture cache on two ports, sums the weighted RGBA FP16
probes of each request exactly in two banks of five 32 x 46 two-port SRAMs,
divides by the weight sum with round-to-nearest-even and returns one texel per
request. The chip places it 384 times, four per shader cluster in an abutted
column, with the register chain and scan chain passing through by abutment.

![Routed layout, release 1.0](runs/routed.png)

The picture is release 1.0's final database, drawn by `make pictures`
(`scripts/layout_pictures.tcl`) from the database of run `clean-2`, which equals that of `signoff-7` byte for byte, with M8,
M9 and the supply nets hidden. The SRAM rows stand on the south and north
edges, the monitor keep-out right of centre, probe and descriptor pins on the
west edge, texel and credit pins on the east edge, and the chain and scan
pins on the south and north edges near the east corner.
`runs/placement.png` shows the same database with the wiring hidden, and
`runs/eco1.png` shows release 1.1's database with the cells that ECO 1 added
marked in magenta.

## Releases

| Release | Database                                              | Status        |
|---------|-------------------------------------------------------|---------------|
| 1.1     | ECO 1 on release 1.0's routed database, commit `33af841`, built by `make eco` | signed off    |
| 1.0     | commit `a37a25a`, built from RTL by `make final`      | signed off    |

Release 1.1 adds the first error register ERROR_INFO at address 0x0A
(`doc/interface.rst`, section 5.5), which records the case and slot of the
first protocol error after a clear. It is a functional ECO: release 1.0's
RTL and scripts are unchanged, and `make final` still rebuilds release 1.0's
database, which `signoff/aniso_accumulator.toml` signs off. The change is a
set of patches in `eco/patches/` to copies of the RTL, model and testbench,
and `make eco` copies the changed cones of the resynthesized netlist into
release 1.0's final database, stitches the new registers into the scan
chain, routes the changed nets with every signal net within 3 um of the new
cells, repairs setup by threshold swaps, and runs release 1.0's own repair,
fill and final stages on it (`runs/eco-1.rst`).
`signoff/aniso_accumulator_eco1.toml` signs it off with the same limits, a
`[frozen]` table against release 1.0's database and its own targets on the
ECO's size. Its LEF equals release 1.0's, and its Liberty views are under
`views/eco1/`.

Release 1.0 is signed off. A clone of commit `297aa6f` (release 1.0's design
at `a37a25a` with later records) with no `build/` rebuilt its final database
with `make final` (run `clean-2`), byte for byte equal to that of run
`signoff-7`, which gave SIGNOFF PASS with 29 checks passed and every one of
the project's own checks passing; the release run `release-2` gave SIGNOFF
PASS with 30 (`runs/release-2.rst`).

Release 1.1 is signed off. A clone of commit `33af841` with no `build/`
ran `make signoff` as one command on a new machine: it rebuilt release 1.0
and the ECO from the committed files, gave SIGNOFF PASS on both
configurations (runs `signoff-8`, 29 passed, and `eco-signoff-4`, 30 passed),
passed every own check of both releases, the model, LEF and column checks
of both (the ECO's LEF equal to release 1.0's, the rebuilt views of both
equal to the committed ones), the IR analysis and the pictures, and exited 0
after 3 h 02 min. The release run `release-eco2` on that ECO database gave
SIGNOFF PASS with 31 passed, the lock compared (`runs/eco-1.rst`,
section 5). Its 98 router markers inside the ECO's own window route lie
between clock nets with a non-default rule and supply rails; the sign-off's
router check and the deck find none (section 4 there).

What rests on estimates: the SRAM macro has a typical timing view only,
which every corner uses with a 10% derate either way, and its power is its
Liberty figure plus the specification's 1.2 mW per macro, which the sign-off
adds. Paths through the SRAMs, the power and the IR drop are therefore
estimates (`doc/integration.rst`, section 9). `make ir-sram` gives the drop
at each SRAM power (section 6.3 there).

The table gives the targets against the measured results of both releases.
Each figure names its run in `runs/runs.rst`.

| Target                                 | Limit             | Release 1.0                                    | Run       | Release 1.1                                   | Run            |
|----------------------------------------|-------------------|------------------------------------------------|-----------|-----------------------------------------------|----------------|
| Sustained probe rate                   | >= 1,400 / kcycle | 1,425                                          | signoff-7 | 1,425                                         | eco-signoff-4  |
| Single-probe texel rate                | >= 1,000 / kcycle | 1,000                                          | signoff-7 | 1,000                                         | eco-signoff-4  |
| Last probe to texel, no contention     | <= 16 cycles      | 10                                             | signoff-7 | 10                                            | eco-signoff-4  |
| Mutants caught, all / control          | 85% / 70%         | 100% / 100% (30 of 30, one equivalent; 20 of 20) | signoff-7 | 100% / 100% (30 of 30, one equivalent; 20 of 20) | eco-signoff-4 |
| Coverage, lines / branches             | 90% / 90%         | 99.56% / 99.56%                                | signoff-7 | 99.60% / 99.59%                               | eco-signoff-4  |
| Setup, func, SS / TT / FF              | >= 0              | +8.3 / +245.3 / +313.3 ps                      | signoff-7 | +13.2 / +242.1 / +311.0 ps                    | eco-signoff-4  |
| Hold, func, SS / TT / FF               | >= 0              | +16.0 / +8.2 / +2.7 ps                         | signoff-7 | +16.3 / +7.5 / +1.2 ps                        | eco-signoff-4  |
| Setup, shift, SS / TT / FF             | >= 0              | +1,102.1 / +1,146.6 / +1,171.2 ps              | signoff-7 | +1,105.0 / +1,149.2 / +1,173.9 ps             | eco-signoff-4  |
| Hold, shift, SS / TT / FF              | >= 0              | +16.0 / +8.2 / +2.7 ps                         | signoff-7 | +16.3 / +7.5 / +1.2 ps                        | eco-signoff-4  |
| Static IR drop, VDD / VSS              | <= 3%             | 1.25% / 1.16% (7.9 / 7.3 mV)                   | signoff-7 | 1.25% / 1.16% (7.9 / 7.3 mV)                  | eco-signoff-4  |
| DRC markers beyond a stock block       | 0                 | 0 (36 of 150 windows)                          | signoff-7 | 0                                             | eco-signoff-4  |
| Router rule markers / LVS              | 0 / clean         | 0 / passes                                     | signoff-7 | 0 / passes                                    | eco-signoff-4  |
| Power on the workload, SS              | --                | 64.60 mW (56.41 mW in the SRAMs, estimate)     | signoff-7 | 64.65 mW (56.41 mW in the SRAMs, estimate)    | eco-signoff-4  |
| Die area                               | <= 14,654 um2     | 14,653 um2 (148.284 x 98.820 um)               | signoff-7 | 14,653 um2, outline unchanged                 | eco-signoff-4  |
| Placed cells / cell area               | --                | 55,715 / 7,417.6 um2                           | signoff-7 | 55,862 / 7,437.1 um2                          | eco-signoff-4  |
| ECO cells added / removed / moved      | <= 240 / 160 / 0  | --                                             | --        | 221 / 74 / 0, 453 resized (threshold swaps)   | eco-signoff-4  |
| ECO nets rerouted                      | <= 9,300          | --                                             | --        | 7,450                                         | eco-signoff-4  |
| clk insertion / skew at SS, extracted  | <= 350 / 80 ps    | 251.4 to 290.5 / 39.2 ps                       | own-5     | 253.3 to 290.4 / 37.1 ps (5,898 sinks)        | eco-own-2      |
| reg_clk insertion / skew at SS         | <= 350 / 80 ps    | 258.3 to 261.5 / 3.2 ps                        | own-5     | 260.1 to 263.4 / 3.4 ps                       | eco-own-2      |
| SLVT share of cells                    | <= 32%            | 11.12%                                         | own-5     | 11.33%                                        | eco-own-2      |
| Starting utilization                   | 53%               | 52.71%                                         | own-5     | 52.71% (same floorplan)                       | eco-own-2      |
| Scan enable through a column of four   | <= 6,500 ps       | 4,338.5 ps (extracted)                         | own-5     | 4,338.6 ps (extracted)                        | eco-own-2      |
| Shift-mode hold between the clocks, FF | >= 0              | +3.2 ps (reg_clk into clk)                     | own-5     | +3.1 ps (reg_clk into clk)                    | eco-own-2      |
| Scan shift, one instance and four      | 0 mismatches      | 0 (5,928 flops, 18,808 bits; 1,024 at the fourth) | own-5  | 0 (5,947 flops, 18,865 bits; 1,024 at the fourth) | eco-own-2  |
| Four-state check after reset (Icarus)  | no unknown output | 16 of 16                                       | own-5     | 59 of 59 (patched RTL, register reads)        | xcheck-eco-2   |
| Views against the layout, SS / TT / FF | <= 10 ps          | 0.34 / 0.34 / 0.33 ps (both modes)             | views-6   | 0.34 / 0.34 / 0.33 ps (both modes)            | views-6        |
| LEF abstract against the layout        | agrees            | 6 of 6                                         | views-6   | 6 of 6, and equal to release 1.0's            | views-6        |
| Column of four, abutment / timing      | connects / meets  | 77 of 77 pins, 47 of 47 straps / setup +876.7 ps, hold +11.3 ps | column-6 | 77 of 77 pins, 47 of 47 straps / setup +868.1 ps, hold +8.4 ps | eco-column-2 |
| Synthesized cells (size check)         | <= 156,000        | 52,334                                         | signoff-7 | 52,558                                        | eco-signoff-4  |

Every figure of both releases meets its limit. The setup and hold rows
are the worst paths of the whole run at each corner. Runs `signoff-8` and
`own-5` (the clean `make signoff`) repeated every release 1.0 figure of
`signoff-7` and `own-4` exactly.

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
| `views/`       | hand-off views: LEF abstract and Liberty at SS, TT and FF (generated); release 1.1's under `views/eco1/` |
| `eco/`         | ECO 1: patches, cone comparison and the ECO stages                |
| `runs/`        | run table, run records, `signoff.csv` and the layout pictures     |

## Tools and commands

The project needs the machine's `signoff` command (the sign-off), OpenROAD,
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator, Icarus Verilog, KLayout
and Python 3. `build/` may be a link to a cache folder; every result is rebuilt
from the committed files.

| Command        | What it does                                                                 |
|----------------|------------------------------------------------------------------------------|
| `make test`    | the CI set: lock, design, bench and mutants of both releases; unit benches; flow through placement; early sign-off; floorplan check |
| `make place`   | synthesis (ORFS) and the project's stages through placement repair           |
| `make final`   | clock tree, routing, ECO, fill, final database and GDS                       |
| `make views`   | LEF, Liberty, netlists, SPEF and SDCs of the final database under `build/views` |
| `make eco`     | release 1.1: patched sources, their synthesis, the changed cones and the ECO stages on release 1.0's database |
| `make eco-views` | the views of the ECO database under `build/eco/views`                     |
| `make ir-sram` | static IR drop at three SRAM powers, on a database and its sign-off workload |
| `make pictures`| layout pictures of both releases under `build/pictures`                      |
| `make signoff` | release 1.0 and release 1.1: views, both `signoff` runs, the project's own checks, the checks of the views and the column, the IR analysis and the pictures |

`.ci/run` installs what is missing and runs `make test`.
