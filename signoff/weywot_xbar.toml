# ----------------------------------------------------------------------------
# weywot_xbar.toml : sign-off configuration of the flat block
# ----------------------------------------------------------------------------
include = "signoff/weywot_xbar.limits.toml"
design  = "design.json"

# ============================================================================
# Memories
# ============================================================================
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_32x46"
