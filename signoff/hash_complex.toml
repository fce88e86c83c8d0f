include = ["signoff/hash_complex.limits.toml", "signoff/hash_complex.bumps.toml"]
design = "design.json"

# The top holds about 150,000 cells of its own and 470,000 instances with fill, so its
# timing audits run far longer than the tools' default time-outs allow.
patience = 4

[files]
synth = "build/hash_complex/1_synth.v"
def = "build/hash_complex/6_final.def"
gds = "build/hash_complex/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hash_complex.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hash_complex.shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# The tile's views of both modes, which carry the scan_en checks that the functional views lack.
[[macro]]
name = "hash_tile"
lef = "build/hash_tile/views/hash_tile.lef"
gds = "build/hash_tile/6_final.gds"
lib = { slow = "build/hash_tile/views/hash_tile_modes_SS.lib", typical = "build/hash_tile/views/hash_tile_modes_TT.lib", fast = "build/hash_tile/views/hash_tile_modes_FF.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own flops are swapped to scan flops after the floorplan and stitched after global placement"
