include = "signoff/xcc_engine_1250.limits.toml"
