# ============================================================================
# aniso_accumulator.toml: sign-off configuration of the flat macro
# ============================================================================

include = "signoff/aniso_accumulator.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/synth/aniso_accumulator.synth.v"
odb   = "build/flow/final/aniso_accumulator.final.odb"
gds   = "build/flow/final/aniso_accumulator.gds"

# Memories
[[macro]]
name  = "fakeregfile_32x46"
model = ["model/fakeregfile_32x46.sv"]
