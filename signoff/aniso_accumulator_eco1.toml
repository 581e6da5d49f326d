# ============================================================================
# aniso_accumulator_eco1.toml: sign-off of ECO 1, release 1.1
# ============================================================================

include = "signoff/aniso_accumulator.limits.toml"
design  = "build/eco/src/design.json"
patience = 4

# The patched RTL's netlist, and the ECO database built on release 1.0's
[files]
synth = "build/eco/synth/aniso_accumulator.synth.v"
odb   = "build/eco/flow/final/aniso_accumulator.final.odb"
gds   = "build/eco/flow/final/aniso_accumulator.gds"

# Start: release 1.0's final database
[frozen]
start  = "build/flow/final/aniso_accumulator.final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_register_file.error_*",
          "_79436_", "_79437_", "_79438_", "_79439_", "_79440_", "_79441_", "_79442_", "_79443_",
          "_79444_", "_79445_", "_79446_", "_79447_", "_79448_", "_79449_", "_79450_", "_79451_",
          "_79452_", "_79453_", "_79463_", "_79465_", "_79466_", "_79467_", "_79468_", "_79472_",
          "_79479_", "_79480_", "_79481_", "_79482_", "_79483_", "_79491_", "_79492_", "_79493_",
          "_79494_", "_79495_", "_79500_", "_79501_", "_79502_", "_79503_", "_79504_", "_79505_",
          "_79562_", "_79563_", "_79565_", "_79566_", "_79567_", "_79568_", "_79569_", "_79570_",
          "_79571_", "_79572_", "_79573_", "_79574_", "_79575_", "_79577_", "_79578_", "_79579_",
          "_79580_", "_79581_", "_79582_", "_79583_", "_79584_", "_79585_", "_79586_", "_79587_",
          "_79588_", "_79589_", "_79590_", "_79591_", "_79592_", "_79593_", "_79594_", "_79595_",
          "_79596_", "_79597_",
         ]
reason = "the 19 new ERROR_INFO registers join the clk tree at leaf nets of the register file, and the 74 cells of the old read-data cones of the nine changed read_hold bits are dead after the rewiring and removed"

# ECO targets. Cells come from the synthesized difference: 198 cone cells
# and 19 registers to add, 159 cells in the old cones. Nets come from the
# window stage, which routes 8,991 nets again (423 whose pins change and 8,568
# signal nets with a pin or wire within 3 um of the new cells), with 300 more
# for nets that lose or gain a pin without being routed, such as those of the
# removed cells and of fill.
[[goal]]
figure = "cells_added"
max = 240

[[goal]]
figure = "cells_removed"
max = 160

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 9300

# Memories
[[macro]]
name  = "fakeregfile_32x46"
model = ["model/fakeregfile_32x46.sv"]
# Modes
[[mode]]
name = "func"
sdc  = ["constraints/aniso_accumulator.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/aniso_accumulator.shift.sdc"]

# Compute ports in shift mode. The specification budgets them for functional
# mode only, and shift mode keeps the same figures, so that every port that the
# SDC delays has a budget there too.
[[timing.port]]
name      = "desc_*"
modes     = ["shift"]
input_ns  = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name      = "probe*"
modes     = ["shift"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = "texel_*"
modes     = ["shift"]
input_ns  = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name      = "credit_*"
modes     = ["shift"]
output_ns = [0.0, 0.68]

# Reset pins, functional mode
[[crossing]]
scheme = "synchroniser"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each through two-stage synchronizers in its own domains (reg_rst_n also into clk for the handshake)"

# Reset pins, shift mode
[[crossing]]
scheme = "synchroniser"
from   = ["rst_n", "reg_rst_n"]
modes  = ["shift"]
reason = "the same reset synchronizers in shift mode; they are kept off the scan chain and have no reset bypass"

# Register handshake
[[crossing]]
scheme = "synchroniser"
from   = ["u_register_chain.request_mine_q*"]
reason = "four-phase request from reg_clk into clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_register_chain.acknowledge_flag*"]
reason = "four-phase acknowledge from clk into reg_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_register_chain.*address*", "u_register_chain.*write*"]
reason = "held stable by the master while req is high; the register file takes them only on the access enabled by the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_register_chain.read_hold*"]
reason = "held stable while the acknowledge is high; the chain selects it only with the synchronized acknowledge"

# Strap
[[crossing]]
scheme = "static"
from   = ["strap_id"]
reason = "instance number tied at the cluster; it must not change while either domain is out of reset"

# Scan, added after placement
[[inserted]]
hold   = { scan_enable_in = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "the flops are swapped to scan flops after the floorplan and stitched after global placement, with lockup latches; the RTL leaves scan_in unread and ties scan_out low"

# Lockup latches
[[allow]]
what   = "latch"
names  = ["*lockup*"]
reason = "DLLx1 lockup latches of the scan chain, one between the clk and reg_clk flops and one ahead of scan_out"

# Power on the workload's steady-state window
[power]
mode    = "func"
from_ns = "workload_window_start_ns"
to_ns   = "workload_window_end_ns"

# Hand-off views, written by make views from the final database
[[rebuilt]]
committed = "views/eco1/aniso_accumulator.lef"
built     = "build/eco/views/aniso_accumulator.lef"

[[rebuilt]]
committed = "views/eco1/aniso_accumulator_ss.lib"
built     = "build/eco/views/aniso_accumulator_ss.lib"

[[rebuilt]]
committed = "views/eco1/aniso_accumulator_tt.lib"
built     = "build/eco/views/aniso_accumulator_tt.lib"

[[rebuilt]]
committed = "views/eco1/aniso_accumulator_ff.lib"
built     = "build/eco/views/aniso_accumulator_ff.lib"

[[rebuilt]]
committed = "views/eco1/aniso_accumulator_ss_early.lib"
built     = "build/eco/views/aniso_accumulator_ss_early.lib"

[[rebuilt]]
committed = "views/eco1/aniso_accumulator_tt_early.lib"
built     = "build/eco/views/aniso_accumulator_tt_early.lib"

[[rebuilt]]
committed = "views/eco1/aniso_accumulator_ff_early.lib"
built     = "build/eco/views/aniso_accumulator_ff_early.lib"

[[rebuilt]]
committed = "views/eco1/aniso_accumulator_shift_ss.lib"
built     = "build/eco/views/aniso_accumulator_shift_ss.lib"

[[rebuilt]]
committed = "views/eco1/aniso_accumulator_shift_tt.lib"
built     = "build/eco/views/aniso_accumulator_shift_tt.lib"

[[rebuilt]]
committed = "views/eco1/aniso_accumulator_shift_ff.lib"
built     = "build/eco/views/aniso_accumulator_shift_ff.lib"

[[rebuilt]]
committed = "views/eco1/aniso_accumulator_shift_ss_early.lib"
built     = "build/eco/views/aniso_accumulator_shift_ss_early.lib"

[[rebuilt]]
committed = "views/eco1/aniso_accumulator_shift_tt_early.lib"
built     = "build/eco/views/aniso_accumulator_shift_tt_early.lib"

[[rebuilt]]
committed = "views/eco1/aniso_accumulator_shift_ff_early.lib"
built     = "build/eco/views/aniso_accumulator_shift_ff_early.lib"
