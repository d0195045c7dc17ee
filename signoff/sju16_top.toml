# Top of the derivative sju16: the sju_top RTL at four tiles a column, with
# sju16_tile's views, in the derivative's build folder
include = ["signoff/sju16_top.limits.toml", "flow/sju_top_layout.toml", "flow/sju16_top_power.toml"]
design = "designs/sju16_top.json"

# Give every tool four times its time-out
# The timing audit at SS ran past the 60 minutes that three times allow, with
# other runs on the machine.
patience = 4

# Merge tile, hardened from sju16_tile's run; the levels check reads that run.
[[macro]]
name = "sju_tile"
lef = "build/sju16/sju16_tile/views/sju_tile.lef"
gds = "build/sju16/sju16_tile/gds/sju_tile.gds"
lib = { slow = "build/sju16/sju16_tile/views/sju_tile_ss.lib", typical = "build/sju16/sju16_tile/views/sju_tile_tt.lib", fast = "build/sju16/sju16_tile/views/sju_tile_ff.lib" }
report = "build/signoff/sju16_tile/report.json"

[files]
synth = "build/sju16/sju16_top/synth/synth.v"
def = "build/sju16/sju16_top/eco/eco.def"
gds = "build/sju16/sju16_top/gds/sju_top.gds"
