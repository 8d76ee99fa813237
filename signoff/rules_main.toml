# -----------------------------------------------------------------------------
# rules_main.toml  DRC with the kit's main rules
# -----------------------------------------------------------------------------

# The kit's extra rules run on one core and take over an hour on this die. A
# release leaves them out above 10,000 cells, and so does every run here but
# the one with -D rules=extra.
[decks]
extra_rules = false
