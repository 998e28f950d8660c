# ============================================================================
# anmf_bin_mask.design.toml  Release 1.2 bin mask ECO, design and files
# ============================================================================

include = ["signoff/anmf.common.toml", "signoff/anmf_bin_mask.frozen.toml"]
design  = "$eco/design.json"

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------
# base is the Makefile's BUILD and eco its ECO_BUILD, both passed with -D.
# The design file and the patched sources in it are made by 'make eco-source'.
[vars]
base = "build/anmf"
eco  = "build/anmf_bin_mask"

[files]
synth = "$eco/synth/anmf.v"
odb   = "$eco/final/anmf.odb"
gds   = "$eco/final/anmf.gds"

