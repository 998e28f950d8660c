# ============================================================================
# anmf_bin_mask.toml  Sign-off of the release 1.2 bin mask ECO
# ============================================================================

include = "signoff/anmf_bin_mask.design.toml"

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------
# As for release 1.1, the extra rules run in anmf_bin_mask_full_deck
[decks]
extra_rules = false

# ----------------------------------------------------------------------------
# ECO goals
# ----------------------------------------------------------------------------
# No start cell may move. The patch removes 729 cells of replaced cones and
# the layout stage stops on any other removal. Cells added are the patch's
# 836, the first round's 1,833 repair cells and diodes of run R15, and at
# most 831 more for the second round, which added 172 on run F1. Nets
# rerouted are bound at twice the first round's 3,149, because run F1's
# figure was 1.5 times the nets that its two rounds rerouted.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 729

[[goal]]
figure = "cells_added"
max = 3500

[[goal]]
figure = "nets_rerouted"
max = 6300
