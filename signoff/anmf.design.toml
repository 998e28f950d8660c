# ============================================================================
# anmf.design.toml  Release 1.1 design and built files
# ============================================================================

include = "signoff/anmf.common.toml"
design  = "design.json"

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------
# The build folder is the Makefile's BUILD, passed with -D build=FOLDER
[vars]
build = "build/anmf"

[files]
synth = "$build/synth/anmf.v"
odb   = "$build/final/anmf.odb"
gds   = "$build/final/anmf.gds"
