# ============================================================================
# synth_canonicalize.tcl: register arrays kept as named flops
# ============================================================================

# Left as memories, Yosys widens the words of an array that is reset or
# written whole (six 32-bit counters became three 64-bit words) and names the
# flops after the new words, so counter_q[1][5] would hold counter_q[2][5].
# Each array is mapped to flops here, word by word, before synthesis sees it.
yosys proc
yosys memory_collect
yosys memory_map
