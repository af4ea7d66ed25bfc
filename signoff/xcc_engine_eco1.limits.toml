include = "signoff/xcc_engine.limits.toml"
