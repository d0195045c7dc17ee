include = ["signoff/sju_top.limits.toml", "flow/sju_top_layout.toml", "flow/sju_top_power.toml"]
design = "designs/sju_top.json"

# Merge tile, hardened from its own run
[[macro]]
name = "sju_tile"
lef = "build/sju_tile/views/sju_tile.lef"
gds = "build/sju_tile/gds/sju_tile.gds"
lib = { slow = "build/sju_tile/views/sju_tile_ss.lib", typical = "build/sju_tile/views/sju_tile_tt.lib", fast = "build/sju_tile/views/sju_tile_ff.lib" }

[files]
synth = "build/sju_top/synth/synth.v"
def = "build/sju_top/eco/eco.def"
gds = "build/sju_top/gds/sju_top.gds"
