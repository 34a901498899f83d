include = "signoff/btt_top_base.toml"

# The top covers about 11 mm2, where the deck's extra rules alone take over an hour, so
# the top runs the main rules as a release run does. The partition runs them all.
[decks]
extra_rules = false
# The kit's density rules run on the filled layout, over the outline's boundary shape.
density = true

