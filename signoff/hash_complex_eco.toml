include = ["signoff/hash_complex.limits.toml", "signoff/hash_complex.bumps.toml", "signoff/hash_complex_eco.frozen.toml"]
name = "hash_complex-eco"
design = "design.eco.json"

# As the top's: the timing audits of 150,000 own cells need the longer time-outs.
patience = 4

[files]
synth = "build/hash_complex_eco/1_synth.v"
def = "build/hash_complex_eco/6_final.def"
gds = "build/hash_complex_eco/6_final.gds"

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

# FROZEN START
# Release 1.1's final top. The ECO adds and removes logic, so the netlist and its logic are not
# held. Ports, pins and their order, the outline, the clock tree and every start cell's place
# are. The except list, in its own file, names each gate that the ECO removed because the
# changed registers no longer read it, each buffer that it added to a context bank's write
# clock and that bank, and each register that it added, and nothing else. The check names a
# changed clock sink by its cell, so such a bank is excepted whole; make check-eco-frozen holds
# its place and its clock pins' drivers.
[frozen]
start = "build/hash_complex/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the gates excepted are the dead ends of the calendars' old fill and bank enable logic and of the old reset fanout, removed by the ECO stage; the buffers delay the write clocks of the context banks whose new write enable lookup missed setup, and those banks are excepted as changed clock sinks (read clocks and places unchanged); the added register is the first reset register, a new clock sink"

# ECO TARGETS
# No start cell may move. New cells and rerouted nets are bounded at a tenth of the top's own
# 141,467 placed cells and 145,894 nets: the synthesized change is about 5,100 cells.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 14100

[[goal]]
figure = "nets_rerouted"
max = 14500
