include = "signoff/bse_quad.limits.toml"
design = "designs/bse_quad_eco.json"
