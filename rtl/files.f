rtl/synchronizer.sv
rtl/clock_gate.sv
rtl/sram_2port_32x46.sv
rtl/probe_product.sv
rtl/reciprocal_table.sv
rtl/normalizer.sv
rtl/descriptor_intake.sv
rtl/probe_port.sv
rtl/probe_steering.sv
rtl/accumulator_bank.sv
rtl/completion_queue.sv
rtl/slot_credit.sv
rtl/texel_output.sv
rtl/register_chain.sv
rtl/register_file.sv
rtl/aniso_accumulator.sv
