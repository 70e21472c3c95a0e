include = "signoff/rtf_top_common.toml"

[vars]
tile_views = "build/rtf_tile/views"
# The flow variant judged: base, or eco once the scripted ECO has been taken (make top_eco).
variant = "base"
