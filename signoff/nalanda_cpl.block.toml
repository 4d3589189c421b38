include = ["signoff/nalanda_cpl.limits.toml", "signoff/nalanda_cpl.common.toml"]
design = "design.json"
