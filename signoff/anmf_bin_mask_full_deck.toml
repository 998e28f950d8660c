# ============================================================================
# anmf_bin_mask_full_deck.toml  The bin mask ECO under the whole DRC deck
# ============================================================================

include = "signoff/anmf_bin_mask.design.toml"
name    = "anmf-bin-mask-full-deck"

# Run it as 'signoff run signoff/anmf_bin_mask_full_deck.toml --only drc'
# with an output folder of its own, since it takes hours
[decks]
extra_rules = true
