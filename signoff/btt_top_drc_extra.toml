include = "signoff/btt_top_base.toml"
