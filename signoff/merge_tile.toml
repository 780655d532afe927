include = "signoff/merge_tile.limits.toml"
design = "designs/merge_tile.json"

[files]
synth = "build/merge_tile/synth.v"
def = "build/merge_tile/final.def"
gds = "build/merge_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/merge_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/merge_tile.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the eight chains stitched by location after placement"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]
