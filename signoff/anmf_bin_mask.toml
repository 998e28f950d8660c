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
