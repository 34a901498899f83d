include = "signoff/btt_top_base.toml"
name = "btt_top"
