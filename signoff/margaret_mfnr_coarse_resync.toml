include = "signoff/margaret_mfnr.limits.toml"
design = "coarse_resync/design.json"

[files]
synth = "build/margaret_mfnr_coarse_resync/synth.v"
def = "build/margaret_mfnr_coarse_resync/final.def"
gds = "build/margaret_mfnr_coarse_resync/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/margaret_mfnr.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/margaret_mfnr.shift.sdc"]

# The layout uses the build's abstract of this register file, whose supply bars
# start 96 nm from the pins (scripts/regfile_lef.py).
[[macro]]
name = "fakeregfile_128x64"
lef = "build/lib/fakeregfile_128x64.lef"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name = "merge_tile"
lef = "build/merge_tile/merge_tile.lef"
gds = "build/merge_tile/final.gds"
lib = { slow = "build/merge_tile/merge_tile_SS.lib", typical = "build/merge_tile/merge_tile_TT.lib", fast = "build/merge_tile/merge_tile_FF.lib" }
report = "build/signoff/merge_tile/report.json"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the sixteen chains stitched through the tiles after placement"

# Feed each supply at modelled bumps on M9, 40 um apart in each row and
# 50 um between rows, each over a 16 um pad
[power]
# modelled bumps, written by scripts/bump_sources.py from the routed DEF
sources.VDD = [
  ["M9", 5.896, 17.000],
  ["M9", 5.896, 21.000],
  ["M9", 5.896, 25.000],
  ["M9", 5.896, 29.000],
  ["M9", 5.896, 33.000],
  ["M9", 11.096, 17.000],
  ["M9", 11.096, 21.000],
  ["M9", 11.096, 25.000],
  ["M9", 11.096, 29.000],
  ["M9", 11.096, 33.000],
  ["M9", 16.296, 17.000],
  ["M9", 16.296, 21.000],
  ["M9", 16.296, 25.000],
  ["M9", 16.296, 29.000],
  ["M9", 16.296, 33.000],
  ["M9", 5.896, 67.000],
  ["M9", 5.896, 71.000],
  ["M9", 5.896, 75.000],
  ["M9", 5.896, 79.000],
  ["M9", 5.896, 83.000],
  ["M9", 11.096, 67.000],
  ["M9", 11.096, 71.000],
  ["M9", 11.096, 75.000],
  ["M9", 11.096, 79.000],
  ["M9", 11.096, 83.000],
  ["M9", 16.296, 67.000],
  ["M9", 16.296, 71.000],
  ["M9", 16.296, 75.000],
  ["M9", 16.296, 79.000],
  ["M9", 16.296, 83.000],
  ["M9", 5.896, 117.000],
  ["M9", 5.896, 121.000],
  ["M9", 5.896, 125.000],
  ["M9", 5.896, 129.000],
  ["M9", 5.896, 133.000],
  ["M9", 11.096, 117.000],
  ["M9", 11.096, 121.000],
  ["M9", 11.096, 125.000],
  ["M9", 11.096, 129.000],
  ["M9", 11.096, 133.000],
  ["M9", 16.296, 117.000],
  ["M9", 16.296, 121.000],
  ["M9", 16.296, 125.000],
  ["M9", 16.296, 129.000],
  ["M9", 16.296, 133.000],
  ["M9", 5.896, 167.000],
  ["M9", 5.896, 171.000],
  ["M9", 5.896, 175.000],
  ["M9", 5.896, 179.000],
  ["M9", 5.896, 183.000],
  ["M9", 11.096, 167.000],
  ["M9", 11.096, 171.000],
  ["M9", 11.096, 175.000],
  ["M9", 11.096, 179.000],
  ["M9", 11.096, 183.000],
  ["M9", 16.296, 167.000],
  ["M9", 16.296, 171.000],
  ["M9", 16.296, 175.000],
  ["M9", 16.296, 179.000],
  ["M9", 16.296, 183.000],
  ["M9", 42.296, 17.000],
  ["M9", 42.296, 21.000],
  ["M9", 42.296, 25.000],
  ["M9", 42.296, 29.000],
  ["M9", 42.296, 33.000],
  ["M9", 47.496, 17.000],
  ["M9", 47.496, 21.000],
  ["M9", 47.496, 25.000],
  ["M9", 47.496, 29.000],
  ["M9", 47.496, 33.000],
  ["M9", 52.696, 17.000],
  ["M9", 52.696, 21.000],
  ["M9", 52.696, 25.000],
  ["M9", 52.696, 29.000],
  ["M9", 52.696, 33.000],
  ["M9", 57.896, 17.000],
  ["M9", 57.896, 21.000],
  ["M9", 57.896, 25.000],
  ["M9", 57.896, 29.000],
  ["M9", 57.896, 33.000],
  ["M9", 42.296, 67.000],
  ["M9", 42.296, 71.000],
  ["M9", 42.296, 75.000],
  ["M9", 42.296, 79.000],
  ["M9", 42.296, 83.000],
  ["M9", 47.496, 67.000],
  ["M9", 47.496, 71.000],
  ["M9", 47.496, 75.000],
  ["M9", 47.496, 79.000],
  ["M9", 47.496, 83.000],
  ["M9", 52.696, 67.000],
  ["M9", 52.696, 71.000],
  ["M9", 52.696, 75.000],
  ["M9", 52.696, 79.000],
  ["M9", 52.696, 83.000],
  ["M9", 57.896, 67.000],
  ["M9", 57.896, 71.000],
  ["M9", 57.896, 75.000],
  ["M9", 57.896, 79.000],
  ["M9", 57.896, 83.000],
  ["M9", 42.296, 117.000],
  ["M9", 42.296, 121.000],
  ["M9", 42.296, 125.000],
  ["M9", 42.296, 129.000],
  ["M9", 42.296, 133.000],
  ["M9", 47.496, 117.000],
  ["M9", 47.496, 121.000],
  ["M9", 47.496, 125.000],
  ["M9", 47.496, 129.000],
  ["M9", 47.496, 133.000],
  ["M9", 52.696, 117.000],
  ["M9", 52.696, 121.000],
  ["M9", 52.696, 125.000],
  ["M9", 52.696, 129.000],
  ["M9", 52.696, 133.000],
  ["M9", 57.896, 117.000],
  ["M9", 57.896, 121.000],
  ["M9", 57.896, 125.000],
  ["M9", 57.896, 129.000],
  ["M9", 57.896, 133.000],
  ["M9", 42.296, 167.000],
  ["M9", 42.296, 171.000],
  ["M9", 42.296, 175.000],
  ["M9", 42.296, 179.000],
  ["M9", 42.296, 183.000],
  ["M9", 47.496, 167.000],
  ["M9", 47.496, 171.000],
  ["M9", 47.496, 175.000],
  ["M9", 47.496, 179.000],
  ["M9", 47.496, 183.000],
  ["M9", 52.696, 167.000],
  ["M9", 52.696, 171.000],
  ["M9", 52.696, 175.000],
  ["M9", 52.696, 179.000],
  ["M9", 52.696, 183.000],
  ["M9", 57.896, 167.000],
  ["M9", 57.896, 171.000],
  ["M9", 57.896, 175.000],
  ["M9", 57.896, 179.000],
  ["M9", 57.896, 183.000],
  ["M9", 83.896, 17.000],
  ["M9", 83.896, 21.000],
  ["M9", 83.896, 25.000],
  ["M9", 83.896, 29.000],
  ["M9", 83.896, 33.000],
  ["M9", 89.096, 17.000],
  ["M9", 89.096, 21.000],
  ["M9", 89.096, 25.000],
  ["M9", 89.096, 29.000],
  ["M9", 89.096, 33.000],
  ["M9", 94.296, 17.000],
  ["M9", 94.296, 21.000],
  ["M9", 94.296, 25.000],
  ["M9", 94.296, 29.000],
  ["M9", 94.296, 33.000],
  ["M9", 83.896, 67.000],
  ["M9", 83.896, 71.000],
  ["M9", 83.896, 75.000],
  ["M9", 83.896, 79.000],
  ["M9", 83.896, 83.000],
  ["M9", 89.096, 67.000],
  ["M9", 89.096, 71.000],
  ["M9", 89.096, 75.000],
  ["M9", 89.096, 79.000],
  ["M9", 89.096, 83.000],
  ["M9", 94.296, 67.000],
  ["M9", 94.296, 71.000],
  ["M9", 94.296, 75.000],
  ["M9", 94.296, 79.000],
  ["M9", 94.296, 83.000],
  ["M9", 83.896, 117.000],
  ["M9", 83.896, 121.000],
  ["M9", 83.896, 125.000],
  ["M9", 83.896, 129.000],
  ["M9", 83.896, 133.000],
  ["M9", 89.096, 117.000],
  ["M9", 89.096, 121.000],
  ["M9", 89.096, 125.000],
  ["M9", 89.096, 129.000],
  ["M9", 89.096, 133.000],
  ["M9", 94.296, 117.000],
  ["M9", 94.296, 121.000],
  ["M9", 94.296, 125.000],
  ["M9", 94.296, 129.000],
  ["M9", 94.296, 133.000],
  ["M9", 83.896, 167.000],
  ["M9", 83.896, 171.000],
  ["M9", 83.896, 175.000],
  ["M9", 83.896, 179.000],
  ["M9", 83.896, 183.000],
  ["M9", 89.096, 167.000],
  ["M9", 89.096, 171.000],
  ["M9", 89.096, 175.000],
  ["M9", 89.096, 179.000],
  ["M9", 89.096, 183.000],
  ["M9", 94.296, 167.000],
  ["M9", 94.296, 171.000],
  ["M9", 94.296, 175.000],
  ["M9", 94.296, 179.000],
  ["M9", 94.296, 183.000],
  ["M9", 125.496, 17.000],
  ["M9", 125.496, 21.000],
  ["M9", 125.496, 25.000],
  ["M9", 125.496, 29.000],
  ["M9", 125.496, 33.000],
  ["M9", 130.696, 17.000],
  ["M9", 130.696, 21.000],
  ["M9", 130.696, 25.000],
  ["M9", 130.696, 29.000],
  ["M9", 130.696, 33.000],
  ["M9", 135.896, 17.000],
  ["M9", 135.896, 21.000],
  ["M9", 135.896, 25.000],
  ["M9", 135.896, 29.000],
  ["M9", 135.896, 33.000],
  ["M9", 125.496, 67.000],
  ["M9", 125.496, 71.000],
  ["M9", 125.496, 75.000],
  ["M9", 125.496, 79.000],
  ["M9", 125.496, 83.000],
  ["M9", 130.696, 67.000],
  ["M9", 130.696, 71.000],
  ["M9", 130.696, 75.000],
  ["M9", 130.696, 79.000],
  ["M9", 130.696, 83.000],
  ["M9", 135.896, 67.000],
  ["M9", 135.896, 71.000],
  ["M9", 135.896, 75.000],
  ["M9", 135.896, 79.000],
  ["M9", 135.896, 83.000],
  ["M9", 125.496, 117.000],
  ["M9", 125.496, 121.000],
  ["M9", 125.496, 125.000],
  ["M9", 125.496, 129.000],
  ["M9", 125.496, 133.000],
  ["M9", 130.696, 117.000],
  ["M9", 130.696, 121.000],
  ["M9", 130.696, 125.000],
  ["M9", 130.696, 129.000],
  ["M9", 130.696, 133.000],
  ["M9", 135.896, 117.000],
  ["M9", 135.896, 121.000],
  ["M9", 135.896, 125.000],
  ["M9", 135.896, 129.000],
  ["M9", 135.896, 133.000],
  ["M9", 125.496, 167.000],
  ["M9", 125.496, 171.000],
  ["M9", 125.496, 175.000],
  ["M9", 125.496, 179.000],
  ["M9", 125.496, 183.000],
  ["M9", 130.696, 167.000],
  ["M9", 130.696, 171.000],
  ["M9", 130.696, 175.000],
  ["M9", 130.696, 179.000],
  ["M9", 130.696, 183.000],
  ["M9", 135.896, 167.000],
  ["M9", 135.896, 171.000],
  ["M9", 135.896, 175.000],
  ["M9", 135.896, 179.000],
  ["M9", 135.896, 183.000],
  ["M9", 167.096, 17.000],
  ["M9", 167.096, 21.000],
  ["M9", 167.096, 25.000],
  ["M9", 167.096, 29.000],
  ["M9", 167.096, 33.000],
  ["M9", 172.296, 17.000],
  ["M9", 172.296, 21.000],
  ["M9", 172.296, 25.000],
  ["M9", 172.296, 29.000],
  ["M9", 172.296, 33.000],
  ["M9", 177.496, 17.000],
  ["M9", 177.496, 21.000],
  ["M9", 177.496, 25.000],
  ["M9", 177.496, 29.000],
  ["M9", 177.496, 33.000],
  ["M9", 167.096, 67.000],
  ["M9", 167.096, 71.000],
  ["M9", 167.096, 75.000],
  ["M9", 167.096, 79.000],
  ["M9", 167.096, 83.000],
  ["M9", 172.296, 67.000],
  ["M9", 172.296, 71.000],
  ["M9", 172.296, 75.000],
  ["M9", 172.296, 79.000],
  ["M9", 172.296, 83.000],
  ["M9", 177.496, 67.000],
  ["M9", 177.496, 71.000],
  ["M9", 177.496, 75.000],
  ["M9", 177.496, 79.000],
  ["M9", 177.496, 83.000],
  ["M9", 167.096, 117.000],
  ["M9", 167.096, 121.000],
  ["M9", 167.096, 125.000],
  ["M9", 167.096, 129.000],
  ["M9", 167.096, 133.000],
  ["M9", 172.296, 117.000],
  ["M9", 172.296, 121.000],
  ["M9", 172.296, 125.000],
  ["M9", 172.296, 129.000],
  ["M9", 172.296, 133.000],
  ["M9", 177.496, 117.000],
  ["M9", 177.496, 121.000],
  ["M9", 177.496, 125.000],
  ["M9", 177.496, 129.000],
  ["M9", 177.496, 133.000],
  ["M9", 167.096, 167.000],
  ["M9", 167.096, 171.000],
  ["M9", 167.096, 175.000],
  ["M9", 167.096, 179.000],
  ["M9", 167.096, 183.000],
  ["M9", 172.296, 167.000],
  ["M9", 172.296, 171.000],
  ["M9", 172.296, 175.000],
  ["M9", 172.296, 179.000],
  ["M9", 172.296, 183.000],
  ["M9", 177.496, 167.000],
  ["M9", 177.496, 171.000],
  ["M9", 177.496, 175.000],
  ["M9", 177.496, 179.000],
  ["M9", 177.496, 183.000],
  ["M9", 203.496, 17.000],
  ["M9", 203.496, 21.000],
  ["M9", 203.496, 25.000],
  ["M9", 203.496, 29.000],
  ["M9", 203.496, 33.000],
  ["M9", 208.696, 17.000],
  ["M9", 208.696, 21.000],
  ["M9", 208.696, 25.000],
  ["M9", 208.696, 29.000],
  ["M9", 208.696, 33.000],
  ["M9", 213.896, 17.000],
  ["M9", 213.896, 21.000],
  ["M9", 213.896, 25.000],
  ["M9", 213.896, 29.000],
  ["M9", 213.896, 33.000],
  ["M9", 203.496, 67.000],
  ["M9", 203.496, 71.000],
  ["M9", 203.496, 75.000],
  ["M9", 203.496, 79.000],
  ["M9", 203.496, 83.000],
  ["M9", 208.696, 67.000],
  ["M9", 208.696, 71.000],
  ["M9", 208.696, 75.000],
  ["M9", 208.696, 79.000],
  ["M9", 208.696, 83.000],
  ["M9", 213.896, 67.000],
  ["M9", 213.896, 71.000],
  ["M9", 213.896, 75.000],
  ["M9", 213.896, 79.000],
  ["M9", 213.896, 83.000],
  ["M9", 203.496, 117.000],
  ["M9", 203.496, 121.000],
  ["M9", 203.496, 125.000],
  ["M9", 203.496, 129.000],
  ["M9", 203.496, 133.000],
  ["M9", 208.696, 117.000],
  ["M9", 208.696, 121.000],
  ["M9", 208.696, 125.000],
  ["M9", 208.696, 129.000],
  ["M9", 208.696, 133.000],
  ["M9", 213.896, 117.000],
  ["M9", 213.896, 121.000],
  ["M9", 213.896, 125.000],
  ["M9", 213.896, 129.000],
  ["M9", 213.896, 133.000],
  ["M9", 203.496, 167.000],
  ["M9", 203.496, 171.000],
  ["M9", 203.496, 175.000],
  ["M9", 203.496, 179.000],
  ["M9", 203.496, 183.000],
  ["M9", 208.696, 167.000],
  ["M9", 208.696, 171.000],
  ["M9", 208.696, 175.000],
  ["M9", 208.696, 179.000],
  ["M9", 208.696, 183.000],
  ["M9", 213.896, 167.000],
  ["M9", 213.896, 171.000],
  ["M9", 213.896, 175.000],
  ["M9", 213.896, 179.000],
  ["M9", 213.896, 183.000],
  ["M9", 245.096, 17.000],
  ["M9", 245.096, 21.000],
  ["M9", 245.096, 25.000],
  ["M9", 245.096, 29.000],
  ["M9", 245.096, 33.000],
  ["M9", 250.296, 17.000],
  ["M9", 250.296, 21.000],
  ["M9", 250.296, 25.000],
  ["M9", 250.296, 29.000],
  ["M9", 250.296, 33.000],
  ["M9", 255.496, 17.000],
  ["M9", 255.496, 21.000],
  ["M9", 255.496, 25.000],
  ["M9", 255.496, 29.000],
  ["M9", 255.496, 33.000],
  ["M9", 245.096, 67.000],
  ["M9", 245.096, 71.000],
  ["M9", 245.096, 75.000],
  ["M9", 245.096, 79.000],
  ["M9", 245.096, 83.000],
  ["M9", 250.296, 67.000],
  ["M9", 250.296, 71.000],
  ["M9", 250.296, 75.000],
  ["M9", 250.296, 79.000],
  ["M9", 250.296, 83.000],
  ["M9", 255.496, 67.000],
  ["M9", 255.496, 71.000],
  ["M9", 255.496, 75.000],
  ["M9", 255.496, 79.000],
  ["M9", 255.496, 83.000],
  ["M9", 245.096, 117.000],
  ["M9", 245.096, 121.000],
  ["M9", 245.096, 125.000],
  ["M9", 245.096, 129.000],
  ["M9", 245.096, 133.000],
  ["M9", 250.296, 117.000],
  ["M9", 250.296, 121.000],
  ["M9", 250.296, 125.000],
  ["M9", 250.296, 129.000],
  ["M9", 250.296, 133.000],
  ["M9", 255.496, 117.000],
  ["M9", 255.496, 121.000],
  ["M9", 255.496, 125.000],
  ["M9", 255.496, 129.000],
  ["M9", 255.496, 133.000],
  ["M9", 245.096, 167.000],
  ["M9", 245.096, 171.000],
  ["M9", 245.096, 175.000],
  ["M9", 245.096, 179.000],
  ["M9", 245.096, 183.000],
  ["M9", 250.296, 167.000],
  ["M9", 250.296, 171.000],
  ["M9", 250.296, 175.000],
  ["M9", 250.296, 179.000],
  ["M9", 250.296, 183.000],
  ["M9", 255.496, 167.000],
  ["M9", 255.496, 171.000],
  ["M9", 255.496, 175.000],
  ["M9", 255.496, 179.000],
  ["M9", 255.496, 183.000],
  ["M9", 286.696, 17.000],
  ["M9", 286.696, 21.000],
  ["M9", 286.696, 25.000],
  ["M9", 286.696, 29.000],
  ["M9", 286.696, 33.000],
  ["M9", 291.896, 17.000],
  ["M9", 291.896, 21.000],
  ["M9", 291.896, 25.000],
  ["M9", 291.896, 29.000],
  ["M9", 291.896, 33.000],
  ["M9", 297.096, 17.000],
  ["M9", 297.096, 21.000],
  ["M9", 297.096, 25.000],
  ["M9", 297.096, 29.000],
  ["M9", 297.096, 33.000],
  ["M9", 286.696, 67.000],
  ["M9", 286.696, 71.000],
  ["M9", 286.696, 75.000],
  ["M9", 286.696, 79.000],
  ["M9", 286.696, 83.000],
  ["M9", 291.896, 67.000],
  ["M9", 291.896, 71.000],
  ["M9", 291.896, 75.000],
  ["M9", 291.896, 79.000],
  ["M9", 291.896, 83.000],
  ["M9", 297.096, 67.000],
  ["M9", 297.096, 71.000],
  ["M9", 297.096, 75.000],
  ["M9", 297.096, 79.000],
  ["M9", 297.096, 83.000],
  ["M9", 286.696, 117.000],
  ["M9", 286.696, 121.000],
  ["M9", 286.696, 125.000],
  ["M9", 286.696, 129.000],
  ["M9", 286.696, 133.000],
  ["M9", 291.896, 117.000],
  ["M9", 291.896, 121.000],
  ["M9", 291.896, 125.000],
  ["M9", 291.896, 129.000],
  ["M9", 291.896, 133.000],
  ["M9", 297.096, 117.000],
  ["M9", 297.096, 121.000],
  ["M9", 297.096, 125.000],
  ["M9", 297.096, 129.000],
  ["M9", 297.096, 133.000],
  ["M9", 286.696, 167.000],
  ["M9", 286.696, 171.000],
  ["M9", 286.696, 175.000],
  ["M9", 286.696, 179.000],
  ["M9", 286.696, 183.000],
  ["M9", 291.896, 167.000],
  ["M9", 291.896, 171.000],
  ["M9", 291.896, 175.000],
  ["M9", 291.896, 179.000],
  ["M9", 291.896, 183.000],
  ["M9", 297.096, 167.000],
  ["M9", 297.096, 171.000],
  ["M9", 297.096, 175.000],
  ["M9", 297.096, 179.000],
  ["M9", 297.096, 183.000],
  ["M9", 323.096, 17.000],
  ["M9", 323.096, 21.000],
  ["M9", 323.096, 25.000],
  ["M9", 323.096, 29.000],
  ["M9", 323.096, 33.000],
  ["M9", 328.296, 17.000],
  ["M9", 328.296, 21.000],
  ["M9", 328.296, 25.000],
  ["M9", 328.296, 29.000],
  ["M9", 328.296, 33.000],
  ["M9", 333.496, 17.000],
  ["M9", 333.496, 21.000],
  ["M9", 333.496, 25.000],
  ["M9", 333.496, 29.000],
  ["M9", 333.496, 33.000],
  ["M9", 323.096, 67.000],
  ["M9", 323.096, 71.000],
  ["M9", 323.096, 75.000],
  ["M9", 323.096, 79.000],
  ["M9", 323.096, 83.000],
  ["M9", 328.296, 67.000],
  ["M9", 328.296, 71.000],
  ["M9", 328.296, 75.000],
  ["M9", 328.296, 79.000],
  ["M9", 328.296, 83.000],
  ["M9", 333.496, 67.000],
  ["M9", 333.496, 71.000],
  ["M9", 333.496, 75.000],
  ["M9", 333.496, 79.000],
  ["M9", 333.496, 83.000],
  ["M9", 323.096, 117.000],
  ["M9", 323.096, 121.000],
  ["M9", 323.096, 125.000],
  ["M9", 323.096, 129.000],
  ["M9", 323.096, 133.000],
  ["M9", 328.296, 117.000],
  ["M9", 328.296, 121.000],
  ["M9", 328.296, 125.000],
  ["M9", 328.296, 129.000],
  ["M9", 328.296, 133.000],
  ["M9", 333.496, 117.000],
  ["M9", 333.496, 121.000],
  ["M9", 333.496, 125.000],
  ["M9", 333.496, 129.000],
  ["M9", 333.496, 133.000],
  ["M9", 323.096, 167.000],
  ["M9", 323.096, 171.000],
  ["M9", 323.096, 175.000],
  ["M9", 323.096, 179.000],
  ["M9", 323.096, 183.000],
  ["M9", 328.296, 167.000],
  ["M9", 328.296, 171.000],
  ["M9", 328.296, 175.000],
  ["M9", 328.296, 179.000],
  ["M9", 328.296, 183.000],
  ["M9", 333.496, 167.000],
  ["M9", 333.496, 171.000],
  ["M9", 333.496, 175.000],
  ["M9", 333.496, 179.000],
  ["M9", 333.496, 183.000],
  ["M9", 364.696, 17.000],
  ["M9", 364.696, 21.000],
  ["M9", 364.696, 25.000],
  ["M9", 364.696, 29.000],
  ["M9", 364.696, 33.000],
  ["M9", 369.896, 17.000],
  ["M9", 369.896, 21.000],
  ["M9", 369.896, 25.000],
  ["M9", 369.896, 29.000],
  ["M9", 369.896, 33.000],
  ["M9", 375.096, 17.000],
  ["M9", 375.096, 21.000],
  ["M9", 375.096, 25.000],
  ["M9", 375.096, 29.000],
  ["M9", 375.096, 33.000],
  ["M9", 364.696, 67.000],
  ["M9", 364.696, 71.000],
  ["M9", 364.696, 75.000],
  ["M9", 364.696, 79.000],
  ["M9", 364.696, 83.000],
  ["M9", 369.896, 67.000],
  ["M9", 369.896, 71.000],
  ["M9", 369.896, 75.000],
  ["M9", 369.896, 79.000],
  ["M9", 369.896, 83.000],
  ["M9", 375.096, 67.000],
  ["M9", 375.096, 71.000],
  ["M9", 375.096, 75.000],
  ["M9", 375.096, 79.000],
  ["M9", 375.096, 83.000],
  ["M9", 364.696, 117.000],
  ["M9", 364.696, 121.000],
  ["M9", 364.696, 125.000],
  ["M9", 364.696, 129.000],
  ["M9", 364.696, 133.000],
  ["M9", 369.896, 117.000],
  ["M9", 369.896, 121.000],
  ["M9", 369.896, 125.000],
  ["M9", 369.896, 129.000],
  ["M9", 369.896, 133.000],
  ["M9", 375.096, 117.000],
  ["M9", 375.096, 121.000],
  ["M9", 375.096, 125.000],
  ["M9", 375.096, 129.000],
  ["M9", 375.096, 133.000],
  ["M9", 364.696, 167.000],
  ["M9", 364.696, 171.000],
  ["M9", 364.696, 175.000],
  ["M9", 364.696, 179.000],
  ["M9", 364.696, 183.000],
  ["M9", 369.896, 167.000],
  ["M9", 369.896, 171.000],
  ["M9", 369.896, 175.000],
  ["M9", 369.896, 179.000],
  ["M9", 369.896, 183.000],
  ["M9", 375.096, 167.000],
  ["M9", 375.096, 171.000],
  ["M9", 375.096, 175.000],
  ["M9", 375.096, 179.000],
  ["M9", 375.096, 183.000],
  ["M9", 406.296, 17.000],
  ["M9", 406.296, 21.000],
  ["M9", 406.296, 25.000],
  ["M9", 406.296, 29.000],
  ["M9", 406.296, 33.000],
  ["M9", 411.496, 17.000],
  ["M9", 411.496, 21.000],
  ["M9", 411.496, 25.000],
  ["M9", 411.496, 29.000],
  ["M9", 411.496, 33.000],
  ["M9", 416.696, 17.000],
  ["M9", 416.696, 21.000],
  ["M9", 416.696, 25.000],
  ["M9", 416.696, 29.000],
  ["M9", 416.696, 33.000],
  ["M9", 406.296, 67.000],
  ["M9", 406.296, 71.000],
  ["M9", 406.296, 75.000],
  ["M9", 406.296, 79.000],
  ["M9", 406.296, 83.000],
  ["M9", 411.496, 67.000],
  ["M9", 411.496, 71.000],
  ["M9", 411.496, 75.000],
  ["M9", 411.496, 79.000],
  ["M9", 411.496, 83.000],
  ["M9", 416.696, 67.000],
  ["M9", 416.696, 71.000],
  ["M9", 416.696, 75.000],
  ["M9", 416.696, 79.000],
  ["M9", 416.696, 83.000],
  ["M9", 406.296, 117.000],
  ["M9", 406.296, 121.000],
  ["M9", 406.296, 125.000],
  ["M9", 406.296, 129.000],
  ["M9", 406.296, 133.000],
  ["M9", 411.496, 117.000],
  ["M9", 411.496, 121.000],
  ["M9", 411.496, 125.000],
  ["M9", 411.496, 129.000],
  ["M9", 411.496, 133.000],
  ["M9", 416.696, 117.000],
  ["M9", 416.696, 121.000],
  ["M9", 416.696, 125.000],
  ["M9", 416.696, 129.000],
  ["M9", 416.696, 133.000],
  ["M9", 406.296, 167.000],
  ["M9", 406.296, 171.000],
  ["M9", 406.296, 175.000],
  ["M9", 406.296, 179.000],
  ["M9", 406.296, 183.000],
  ["M9", 411.496, 167.000],
  ["M9", 411.496, 171.000],
  ["M9", 411.496, 175.000],
  ["M9", 411.496, 179.000],
  ["M9", 411.496, 183.000],
  ["M9", 416.696, 167.000],
  ["M9", 416.696, 171.000],
  ["M9", 416.696, 175.000],
  ["M9", 416.696, 179.000],
  ["M9", 416.696, 183.000],
]
sources.VSS = [
  ["M9", 3.296, 17.000],
  ["M9", 3.296, 21.000],
  ["M9", 3.296, 25.000],
  ["M9", 3.296, 29.000],
  ["M9", 3.296, 33.000],
  ["M9", 8.496, 17.000],
  ["M9", 8.496, 21.000],
  ["M9", 8.496, 25.000],
  ["M9", 8.496, 29.000],
  ["M9", 8.496, 33.000],
  ["M9", 13.696, 17.000],
  ["M9", 13.696, 21.000],
  ["M9", 13.696, 25.000],
  ["M9", 13.696, 29.000],
  ["M9", 13.696, 33.000],
  ["M9", 3.296, 67.000],
  ["M9", 3.296, 71.000],
  ["M9", 3.296, 75.000],
  ["M9", 3.296, 79.000],
  ["M9", 3.296, 83.000],
  ["M9", 8.496, 67.000],
  ["M9", 8.496, 71.000],
  ["M9", 8.496, 75.000],
  ["M9", 8.496, 79.000],
  ["M9", 8.496, 83.000],
  ["M9", 13.696, 67.000],
  ["M9", 13.696, 71.000],
  ["M9", 13.696, 75.000],
  ["M9", 13.696, 79.000],
  ["M9", 13.696, 83.000],
  ["M9", 3.296, 117.000],
  ["M9", 3.296, 121.000],
  ["M9", 3.296, 125.000],
  ["M9", 3.296, 129.000],
  ["M9", 3.296, 133.000],
  ["M9", 8.496, 117.000],
  ["M9", 8.496, 121.000],
  ["M9", 8.496, 125.000],
  ["M9", 8.496, 129.000],
  ["M9", 8.496, 133.000],
  ["M9", 13.696, 117.000],
  ["M9", 13.696, 121.000],
  ["M9", 13.696, 125.000],
  ["M9", 13.696, 129.000],
  ["M9", 13.696, 133.000],
  ["M9", 3.296, 167.000],
  ["M9", 3.296, 171.000],
  ["M9", 3.296, 175.000],
  ["M9", 3.296, 179.000],
  ["M9", 3.296, 183.000],
  ["M9", 8.496, 167.000],
  ["M9", 8.496, 171.000],
  ["M9", 8.496, 175.000],
  ["M9", 8.496, 179.000],
  ["M9", 8.496, 183.000],
  ["M9", 13.696, 167.000],
  ["M9", 13.696, 171.000],
  ["M9", 13.696, 175.000],
  ["M9", 13.696, 179.000],
  ["M9", 13.696, 183.000],
  ["M9", 44.896, 17.000],
  ["M9", 44.896, 21.000],
  ["M9", 44.896, 25.000],
  ["M9", 44.896, 29.000],
  ["M9", 44.896, 33.000],
  ["M9", 50.096, 17.000],
  ["M9", 50.096, 21.000],
  ["M9", 50.096, 25.000],
  ["M9", 50.096, 29.000],
  ["M9", 50.096, 33.000],
  ["M9", 55.296, 17.000],
  ["M9", 55.296, 21.000],
  ["M9", 55.296, 25.000],
  ["M9", 55.296, 29.000],
  ["M9", 55.296, 33.000],
  ["M9", 44.896, 67.000],
  ["M9", 44.896, 71.000],
  ["M9", 44.896, 75.000],
  ["M9", 44.896, 79.000],
  ["M9", 44.896, 83.000],
  ["M9", 50.096, 67.000],
  ["M9", 50.096, 71.000],
  ["M9", 50.096, 75.000],
  ["M9", 50.096, 79.000],
  ["M9", 50.096, 83.000],
  ["M9", 55.296, 67.000],
  ["M9", 55.296, 71.000],
  ["M9", 55.296, 75.000],
  ["M9", 55.296, 79.000],
  ["M9", 55.296, 83.000],
  ["M9", 44.896, 117.000],
  ["M9", 44.896, 121.000],
  ["M9", 44.896, 125.000],
  ["M9", 44.896, 129.000],
  ["M9", 44.896, 133.000],
  ["M9", 50.096, 117.000],
  ["M9", 50.096, 121.000],
  ["M9", 50.096, 125.000],
  ["M9", 50.096, 129.000],
  ["M9", 50.096, 133.000],
  ["M9", 55.296, 117.000],
  ["M9", 55.296, 121.000],
  ["M9", 55.296, 125.000],
  ["M9", 55.296, 129.000],
  ["M9", 55.296, 133.000],
  ["M9", 44.896, 167.000],
  ["M9", 44.896, 171.000],
  ["M9", 44.896, 175.000],
  ["M9", 44.896, 179.000],
  ["M9", 44.896, 183.000],
  ["M9", 50.096, 167.000],
  ["M9", 50.096, 171.000],
  ["M9", 50.096, 175.000],
  ["M9", 50.096, 179.000],
  ["M9", 50.096, 183.000],
  ["M9", 55.296, 167.000],
  ["M9", 55.296, 171.000],
  ["M9", 55.296, 175.000],
  ["M9", 55.296, 179.000],
  ["M9", 55.296, 183.000],
  ["M9", 86.496, 17.000],
  ["M9", 86.496, 21.000],
  ["M9", 86.496, 25.000],
  ["M9", 86.496, 29.000],
  ["M9", 86.496, 33.000],
  ["M9", 91.696, 17.000],
  ["M9", 91.696, 21.000],
  ["M9", 91.696, 25.000],
  ["M9", 91.696, 29.000],
  ["M9", 91.696, 33.000],
  ["M9", 96.896, 17.000],
  ["M9", 96.896, 21.000],
  ["M9", 96.896, 25.000],
  ["M9", 96.896, 29.000],
  ["M9", 96.896, 33.000],
  ["M9", 86.496, 67.000],
  ["M9", 86.496, 71.000],
  ["M9", 86.496, 75.000],
  ["M9", 86.496, 79.000],
  ["M9", 86.496, 83.000],
  ["M9", 91.696, 67.000],
  ["M9", 91.696, 71.000],
  ["M9", 91.696, 75.000],
  ["M9", 91.696, 79.000],
  ["M9", 91.696, 83.000],
  ["M9", 96.896, 67.000],
  ["M9", 96.896, 71.000],
  ["M9", 96.896, 75.000],
  ["M9", 96.896, 79.000],
  ["M9", 96.896, 83.000],
  ["M9", 86.496, 117.000],
  ["M9", 86.496, 121.000],
  ["M9", 86.496, 125.000],
  ["M9", 86.496, 129.000],
  ["M9", 86.496, 133.000],
  ["M9", 91.696, 117.000],
  ["M9", 91.696, 121.000],
  ["M9", 91.696, 125.000],
  ["M9", 91.696, 129.000],
  ["M9", 91.696, 133.000],
  ["M9", 96.896, 117.000],
  ["M9", 96.896, 121.000],
  ["M9", 96.896, 125.000],
  ["M9", 96.896, 129.000],
  ["M9", 96.896, 133.000],
  ["M9", 86.496, 167.000],
  ["M9", 86.496, 171.000],
  ["M9", 86.496, 175.000],
  ["M9", 86.496, 179.000],
  ["M9", 86.496, 183.000],
  ["M9", 91.696, 167.000],
  ["M9", 91.696, 171.000],
  ["M9", 91.696, 175.000],
  ["M9", 91.696, 179.000],
  ["M9", 91.696, 183.000],
  ["M9", 96.896, 167.000],
  ["M9", 96.896, 171.000],
  ["M9", 96.896, 175.000],
  ["M9", 96.896, 179.000],
  ["M9", 96.896, 183.000],
  ["M9", 122.896, 17.000],
  ["M9", 122.896, 21.000],
  ["M9", 122.896, 25.000],
  ["M9", 122.896, 29.000],
  ["M9", 122.896, 33.000],
  ["M9", 128.096, 17.000],
  ["M9", 128.096, 21.000],
  ["M9", 128.096, 25.000],
  ["M9", 128.096, 29.000],
  ["M9", 128.096, 33.000],
  ["M9", 133.296, 17.000],
  ["M9", 133.296, 21.000],
  ["M9", 133.296, 25.000],
  ["M9", 133.296, 29.000],
  ["M9", 133.296, 33.000],
  ["M9", 122.896, 67.000],
  ["M9", 122.896, 71.000],
  ["M9", 122.896, 75.000],
  ["M9", 122.896, 79.000],
  ["M9", 122.896, 83.000],
  ["M9", 128.096, 67.000],
  ["M9", 128.096, 71.000],
  ["M9", 128.096, 75.000],
  ["M9", 128.096, 79.000],
  ["M9", 128.096, 83.000],
  ["M9", 133.296, 67.000],
  ["M9", 133.296, 71.000],
  ["M9", 133.296, 75.000],
  ["M9", 133.296, 79.000],
  ["M9", 133.296, 83.000],
  ["M9", 122.896, 117.000],
  ["M9", 122.896, 121.000],
  ["M9", 122.896, 125.000],
  ["M9", 122.896, 129.000],
  ["M9", 122.896, 133.000],
  ["M9", 128.096, 117.000],
  ["M9", 128.096, 121.000],
  ["M9", 128.096, 125.000],
  ["M9", 128.096, 129.000],
  ["M9", 128.096, 133.000],
  ["M9", 133.296, 117.000],
  ["M9", 133.296, 121.000],
  ["M9", 133.296, 125.000],
  ["M9", 133.296, 129.000],
  ["M9", 133.296, 133.000],
  ["M9", 122.896, 167.000],
  ["M9", 122.896, 171.000],
  ["M9", 122.896, 175.000],
  ["M9", 122.896, 179.000],
  ["M9", 122.896, 183.000],
  ["M9", 128.096, 167.000],
  ["M9", 128.096, 171.000],
  ["M9", 128.096, 175.000],
  ["M9", 128.096, 179.000],
  ["M9", 128.096, 183.000],
  ["M9", 133.296, 167.000],
  ["M9", 133.296, 171.000],
  ["M9", 133.296, 175.000],
  ["M9", 133.296, 179.000],
  ["M9", 133.296, 183.000],
  ["M9", 164.496, 17.000],
  ["M9", 164.496, 21.000],
  ["M9", 164.496, 25.000],
  ["M9", 164.496, 29.000],
  ["M9", 164.496, 33.000],
  ["M9", 169.696, 17.000],
  ["M9", 169.696, 21.000],
  ["M9", 169.696, 25.000],
  ["M9", 169.696, 29.000],
  ["M9", 169.696, 33.000],
  ["M9", 174.896, 17.000],
  ["M9", 174.896, 21.000],
  ["M9", 174.896, 25.000],
  ["M9", 174.896, 29.000],
  ["M9", 174.896, 33.000],
  ["M9", 164.496, 67.000],
  ["M9", 164.496, 71.000],
  ["M9", 164.496, 75.000],
  ["M9", 164.496, 79.000],
  ["M9", 164.496, 83.000],
  ["M9", 169.696, 67.000],
  ["M9", 169.696, 71.000],
  ["M9", 169.696, 75.000],
  ["M9", 169.696, 79.000],
  ["M9", 169.696, 83.000],
  ["M9", 174.896, 67.000],
  ["M9", 174.896, 71.000],
  ["M9", 174.896, 75.000],
  ["M9", 174.896, 79.000],
  ["M9", 174.896, 83.000],
  ["M9", 164.496, 117.000],
  ["M9", 164.496, 121.000],
  ["M9", 164.496, 125.000],
  ["M9", 164.496, 129.000],
  ["M9", 164.496, 133.000],
  ["M9", 169.696, 117.000],
  ["M9", 169.696, 121.000],
  ["M9", 169.696, 125.000],
  ["M9", 169.696, 129.000],
  ["M9", 169.696, 133.000],
  ["M9", 174.896, 117.000],
  ["M9", 174.896, 121.000],
  ["M9", 174.896, 125.000],
  ["M9", 174.896, 129.000],
  ["M9", 174.896, 133.000],
  ["M9", 164.496, 167.000],
  ["M9", 164.496, 171.000],
  ["M9", 164.496, 175.000],
  ["M9", 164.496, 179.000],
  ["M9", 164.496, 183.000],
  ["M9", 169.696, 167.000],
  ["M9", 169.696, 171.000],
  ["M9", 169.696, 175.000],
  ["M9", 169.696, 179.000],
  ["M9", 169.696, 183.000],
  ["M9", 174.896, 167.000],
  ["M9", 174.896, 171.000],
  ["M9", 174.896, 175.000],
  ["M9", 174.896, 179.000],
  ["M9", 174.896, 183.000],
  ["M9", 206.096, 17.000],
  ["M9", 206.096, 21.000],
  ["M9", 206.096, 25.000],
  ["M9", 206.096, 29.000],
  ["M9", 206.096, 33.000],
  ["M9", 211.296, 17.000],
  ["M9", 211.296, 21.000],
  ["M9", 211.296, 25.000],
  ["M9", 211.296, 29.000],
  ["M9", 211.296, 33.000],
  ["M9", 216.496, 17.000],
  ["M9", 216.496, 21.000],
  ["M9", 216.496, 25.000],
  ["M9", 216.496, 29.000],
  ["M9", 216.496, 33.000],
  ["M9", 206.096, 67.000],
  ["M9", 206.096, 71.000],
  ["M9", 206.096, 75.000],
  ["M9", 206.096, 79.000],
  ["M9", 206.096, 83.000],
  ["M9", 211.296, 67.000],
  ["M9", 211.296, 71.000],
  ["M9", 211.296, 75.000],
  ["M9", 211.296, 79.000],
  ["M9", 211.296, 83.000],
  ["M9", 216.496, 67.000],
  ["M9", 216.496, 71.000],
  ["M9", 216.496, 75.000],
  ["M9", 216.496, 79.000],
  ["M9", 216.496, 83.000],
  ["M9", 206.096, 117.000],
  ["M9", 206.096, 121.000],
  ["M9", 206.096, 125.000],
  ["M9", 206.096, 129.000],
  ["M9", 206.096, 133.000],
  ["M9", 211.296, 117.000],
  ["M9", 211.296, 121.000],
  ["M9", 211.296, 125.000],
  ["M9", 211.296, 129.000],
  ["M9", 211.296, 133.000],
  ["M9", 216.496, 117.000],
  ["M9", 216.496, 121.000],
  ["M9", 216.496, 125.000],
  ["M9", 216.496, 129.000],
  ["M9", 216.496, 133.000],
  ["M9", 206.096, 167.000],
  ["M9", 206.096, 171.000],
  ["M9", 206.096, 175.000],
  ["M9", 206.096, 179.000],
  ["M9", 206.096, 183.000],
  ["M9", 211.296, 167.000],
  ["M9", 211.296, 171.000],
  ["M9", 211.296, 175.000],
  ["M9", 211.296, 179.000],
  ["M9", 211.296, 183.000],
  ["M9", 216.496, 167.000],
  ["M9", 216.496, 171.000],
  ["M9", 216.496, 175.000],
  ["M9", 216.496, 179.000],
  ["M9", 216.496, 183.000],
  ["M9", 242.496, 17.000],
  ["M9", 242.496, 21.000],
  ["M9", 242.496, 25.000],
  ["M9", 242.496, 29.000],
  ["M9", 242.496, 33.000],
  ["M9", 247.696, 17.000],
  ["M9", 247.696, 21.000],
  ["M9", 247.696, 25.000],
  ["M9", 247.696, 29.000],
  ["M9", 247.696, 33.000],
  ["M9", 252.896, 17.000],
  ["M9", 252.896, 21.000],
  ["M9", 252.896, 25.000],
  ["M9", 252.896, 29.000],
  ["M9", 252.896, 33.000],
  ["M9", 242.496, 67.000],
  ["M9", 242.496, 71.000],
  ["M9", 242.496, 75.000],
  ["M9", 242.496, 79.000],
  ["M9", 242.496, 83.000],
  ["M9", 247.696, 67.000],
  ["M9", 247.696, 71.000],
  ["M9", 247.696, 75.000],
  ["M9", 247.696, 79.000],
  ["M9", 247.696, 83.000],
  ["M9", 252.896, 67.000],
  ["M9", 252.896, 71.000],
  ["M9", 252.896, 75.000],
  ["M9", 252.896, 79.000],
  ["M9", 252.896, 83.000],
  ["M9", 242.496, 117.000],
  ["M9", 242.496, 121.000],
  ["M9", 242.496, 125.000],
  ["M9", 242.496, 129.000],
  ["M9", 242.496, 133.000],
  ["M9", 247.696, 117.000],
  ["M9", 247.696, 121.000],
  ["M9", 247.696, 125.000],
  ["M9", 247.696, 129.000],
  ["M9", 247.696, 133.000],
  ["M9", 252.896, 117.000],
  ["M9", 252.896, 121.000],
  ["M9", 252.896, 125.000],
  ["M9", 252.896, 129.000],
  ["M9", 252.896, 133.000],
  ["M9", 242.496, 167.000],
  ["M9", 242.496, 171.000],
  ["M9", 242.496, 175.000],
  ["M9", 242.496, 179.000],
  ["M9", 242.496, 183.000],
  ["M9", 247.696, 167.000],
  ["M9", 247.696, 171.000],
  ["M9", 247.696, 175.000],
  ["M9", 247.696, 179.000],
  ["M9", 247.696, 183.000],
  ["M9", 252.896, 167.000],
  ["M9", 252.896, 171.000],
  ["M9", 252.896, 175.000],
  ["M9", 252.896, 179.000],
  ["M9", 252.896, 183.000],
  ["M9", 284.096, 17.000],
  ["M9", 284.096, 21.000],
  ["M9", 284.096, 25.000],
  ["M9", 284.096, 29.000],
  ["M9", 284.096, 33.000],
  ["M9", 289.296, 17.000],
  ["M9", 289.296, 21.000],
  ["M9", 289.296, 25.000],
  ["M9", 289.296, 29.000],
  ["M9", 289.296, 33.000],
  ["M9", 294.496, 17.000],
  ["M9", 294.496, 21.000],
  ["M9", 294.496, 25.000],
  ["M9", 294.496, 29.000],
  ["M9", 294.496, 33.000],
  ["M9", 284.096, 67.000],
  ["M9", 284.096, 71.000],
  ["M9", 284.096, 75.000],
  ["M9", 284.096, 79.000],
  ["M9", 284.096, 83.000],
  ["M9", 289.296, 67.000],
  ["M9", 289.296, 71.000],
  ["M9", 289.296, 75.000],
  ["M9", 289.296, 79.000],
  ["M9", 289.296, 83.000],
  ["M9", 294.496, 67.000],
  ["M9", 294.496, 71.000],
  ["M9", 294.496, 75.000],
  ["M9", 294.496, 79.000],
  ["M9", 294.496, 83.000],
  ["M9", 284.096, 117.000],
  ["M9", 284.096, 121.000],
  ["M9", 284.096, 125.000],
  ["M9", 284.096, 129.000],
  ["M9", 284.096, 133.000],
  ["M9", 289.296, 117.000],
  ["M9", 289.296, 121.000],
  ["M9", 289.296, 125.000],
  ["M9", 289.296, 129.000],
  ["M9", 289.296, 133.000],
  ["M9", 294.496, 117.000],
  ["M9", 294.496, 121.000],
  ["M9", 294.496, 125.000],
  ["M9", 294.496, 129.000],
  ["M9", 294.496, 133.000],
  ["M9", 284.096, 167.000],
  ["M9", 284.096, 171.000],
  ["M9", 284.096, 175.000],
  ["M9", 284.096, 179.000],
  ["M9", 284.096, 183.000],
  ["M9", 289.296, 167.000],
  ["M9", 289.296, 171.000],
  ["M9", 289.296, 175.000],
  ["M9", 289.296, 179.000],
  ["M9", 289.296, 183.000],
  ["M9", 294.496, 167.000],
  ["M9", 294.496, 171.000],
  ["M9", 294.496, 175.000],
  ["M9", 294.496, 179.000],
  ["M9", 294.496, 183.000],
  ["M9", 325.696, 17.000],
  ["M9", 325.696, 21.000],
  ["M9", 325.696, 25.000],
  ["M9", 325.696, 29.000],
  ["M9", 325.696, 33.000],
  ["M9", 330.896, 17.000],
  ["M9", 330.896, 21.000],
  ["M9", 330.896, 25.000],
  ["M9", 330.896, 29.000],
  ["M9", 330.896, 33.000],
  ["M9", 336.096, 17.000],
  ["M9", 336.096, 21.000],
  ["M9", 336.096, 25.000],
  ["M9", 336.096, 29.000],
  ["M9", 336.096, 33.000],
  ["M9", 325.696, 67.000],
  ["M9", 325.696, 71.000],
  ["M9", 325.696, 75.000],
  ["M9", 325.696, 79.000],
  ["M9", 325.696, 83.000],
  ["M9", 330.896, 67.000],
  ["M9", 330.896, 71.000],
  ["M9", 330.896, 75.000],
  ["M9", 330.896, 79.000],
  ["M9", 330.896, 83.000],
  ["M9", 336.096, 67.000],
  ["M9", 336.096, 71.000],
  ["M9", 336.096, 75.000],
  ["M9", 336.096, 79.000],
  ["M9", 336.096, 83.000],
  ["M9", 325.696, 117.000],
  ["M9", 325.696, 121.000],
  ["M9", 325.696, 125.000],
  ["M9", 325.696, 129.000],
  ["M9", 325.696, 133.000],
  ["M9", 330.896, 117.000],
  ["M9", 330.896, 121.000],
  ["M9", 330.896, 125.000],
  ["M9", 330.896, 129.000],
  ["M9", 330.896, 133.000],
  ["M9", 336.096, 117.000],
  ["M9", 336.096, 121.000],
  ["M9", 336.096, 125.000],
  ["M9", 336.096, 129.000],
  ["M9", 336.096, 133.000],
  ["M9", 325.696, 167.000],
  ["M9", 325.696, 171.000],
  ["M9", 325.696, 175.000],
  ["M9", 325.696, 179.000],
  ["M9", 325.696, 183.000],
  ["M9", 330.896, 167.000],
  ["M9", 330.896, 171.000],
  ["M9", 330.896, 175.000],
  ["M9", 330.896, 179.000],
  ["M9", 330.896, 183.000],
  ["M9", 336.096, 167.000],
  ["M9", 336.096, 171.000],
  ["M9", 336.096, 175.000],
  ["M9", 336.096, 179.000],
  ["M9", 336.096, 183.000],
  ["M9", 362.096, 17.000],
  ["M9", 362.096, 21.000],
  ["M9", 362.096, 25.000],
  ["M9", 362.096, 29.000],
  ["M9", 362.096, 33.000],
  ["M9", 367.296, 17.000],
  ["M9", 367.296, 21.000],
  ["M9", 367.296, 25.000],
  ["M9", 367.296, 29.000],
  ["M9", 367.296, 33.000],
  ["M9", 372.496, 17.000],
  ["M9", 372.496, 21.000],
  ["M9", 372.496, 25.000],
  ["M9", 372.496, 29.000],
  ["M9", 372.496, 33.000],
  ["M9", 377.696, 17.000],
  ["M9", 377.696, 21.000],
  ["M9", 377.696, 25.000],
  ["M9", 377.696, 29.000],
  ["M9", 377.696, 33.000],
  ["M9", 362.096, 67.000],
  ["M9", 362.096, 71.000],
  ["M9", 362.096, 75.000],
  ["M9", 362.096, 79.000],
  ["M9", 362.096, 83.000],
  ["M9", 367.296, 67.000],
  ["M9", 367.296, 71.000],
  ["M9", 367.296, 75.000],
  ["M9", 367.296, 79.000],
  ["M9", 367.296, 83.000],
  ["M9", 372.496, 67.000],
  ["M9", 372.496, 71.000],
  ["M9", 372.496, 75.000],
  ["M9", 372.496, 79.000],
  ["M9", 372.496, 83.000],
  ["M9", 377.696, 67.000],
  ["M9", 377.696, 71.000],
  ["M9", 377.696, 75.000],
  ["M9", 377.696, 79.000],
  ["M9", 377.696, 83.000],
  ["M9", 362.096, 117.000],
  ["M9", 362.096, 121.000],
  ["M9", 362.096, 125.000],
  ["M9", 362.096, 129.000],
  ["M9", 362.096, 133.000],
  ["M9", 367.296, 117.000],
  ["M9", 367.296, 121.000],
  ["M9", 367.296, 125.000],
  ["M9", 367.296, 129.000],
  ["M9", 367.296, 133.000],
  ["M9", 372.496, 117.000],
  ["M9", 372.496, 121.000],
  ["M9", 372.496, 125.000],
  ["M9", 372.496, 129.000],
  ["M9", 372.496, 133.000],
  ["M9", 377.696, 117.000],
  ["M9", 377.696, 121.000],
  ["M9", 377.696, 125.000],
  ["M9", 377.696, 129.000],
  ["M9", 377.696, 133.000],
  ["M9", 362.096, 167.000],
  ["M9", 362.096, 171.000],
  ["M9", 362.096, 175.000],
  ["M9", 362.096, 179.000],
  ["M9", 362.096, 183.000],
  ["M9", 367.296, 167.000],
  ["M9", 367.296, 171.000],
  ["M9", 367.296, 175.000],
  ["M9", 367.296, 179.000],
  ["M9", 367.296, 183.000],
  ["M9", 372.496, 167.000],
  ["M9", 372.496, 171.000],
  ["M9", 372.496, 175.000],
  ["M9", 372.496, 179.000],
  ["M9", 372.496, 183.000],
  ["M9", 377.696, 167.000],
  ["M9", 377.696, 171.000],
  ["M9", 377.696, 175.000],
  ["M9", 377.696, 179.000],
  ["M9", 377.696, 183.000],
  ["M9", 403.696, 17.000],
  ["M9", 403.696, 21.000],
  ["M9", 403.696, 25.000],
  ["M9", 403.696, 29.000],
  ["M9", 403.696, 33.000],
  ["M9", 408.896, 17.000],
  ["M9", 408.896, 21.000],
  ["M9", 408.896, 25.000],
  ["M9", 408.896, 29.000],
  ["M9", 408.896, 33.000],
  ["M9", 414.096, 17.000],
  ["M9", 414.096, 21.000],
  ["M9", 414.096, 25.000],
  ["M9", 414.096, 29.000],
  ["M9", 414.096, 33.000],
  ["M9", 403.696, 67.000],
  ["M9", 403.696, 71.000],
  ["M9", 403.696, 75.000],
  ["M9", 403.696, 79.000],
  ["M9", 403.696, 83.000],
  ["M9", 408.896, 67.000],
  ["M9", 408.896, 71.000],
  ["M9", 408.896, 75.000],
  ["M9", 408.896, 79.000],
  ["M9", 408.896, 83.000],
  ["M9", 414.096, 67.000],
  ["M9", 414.096, 71.000],
  ["M9", 414.096, 75.000],
  ["M9", 414.096, 79.000],
  ["M9", 414.096, 83.000],
  ["M9", 403.696, 117.000],
  ["M9", 403.696, 121.000],
  ["M9", 403.696, 125.000],
  ["M9", 403.696, 129.000],
  ["M9", 403.696, 133.000],
  ["M9", 408.896, 117.000],
  ["M9", 408.896, 121.000],
  ["M9", 408.896, 125.000],
  ["M9", 408.896, 129.000],
  ["M9", 408.896, 133.000],
  ["M9", 414.096, 117.000],
  ["M9", 414.096, 121.000],
  ["M9", 414.096, 125.000],
  ["M9", 414.096, 129.000],
  ["M9", 414.096, 133.000],
  ["M9", 403.696, 167.000],
  ["M9", 403.696, 171.000],
  ["M9", 403.696, 175.000],
  ["M9", 403.696, 179.000],
  ["M9", 403.696, 183.000],
  ["M9", 408.896, 167.000],
  ["M9", 408.896, 171.000],
  ["M9", 408.896, 175.000],
  ["M9", 408.896, 179.000],
  ["M9", 408.896, 183.000],
  ["M9", 414.096, 167.000],
  ["M9", 414.096, 171.000],
  ["M9", 414.096, 175.000],
  ["M9", 414.096, 179.000],
  ["M9", 414.096, 183.000],
]
# end of modelled bumps

[[allow]]
what = "latch"
names = ["scan_top_end_*_lockup*"]
reason = "lockup latches where a scan chain passes from the apb_clk tree to the clk_pix tree; each holds the shifted bit for half a scan period, so shift hold does not rest on the skew between the two trees"

# scan, test, clock and reset ports in functional use: idle, held to a fifth of the pixel period
[[timing.port]]
name = ["scan_*", "test_mode", "clk_pix", "apb_clk", "rst_pix_n", "apb_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.19]
output_ns = [0.0, 0.19]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# every port in scan shift, at half the scan period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Crossings between the register clock and the pixel clock, and from the two
# asynchronous resets (checked in func; the shift chains are scan paths)
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_settings.ack", "u_settings.fetch"]
reason = "the settings handshake: the request toggles into the pixel clock, the acknowledge and the fetch back into the register clock, each through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_saturation.saturated_q"]
to = ["u_sync_saturated.first_stage"]
reason = "the saturation flag: a pixel-clock register that changes at most once a merged quad and holds between bursts, read in the register clock through two flops beside the APB block"

[[crossing]]
scheme = "qualified"
from = ["u_apb.committed_noise_q", "u_apb.committed_window_q", "u_apb.committed_frames_q"]
to = ["u_settings.active_noise_q", "u_settings.active_window_q", "u_settings.active_frames_q"]
reason = "the committed settings hold still from the request until the acknowledge; the pixel side loads them through a clock gate that the synchronized request opens"

[[crossing]]
scheme = "reset"
from = ["rst_pix_n"]
to = ["u_rst_pix_sync.first_stage", "u_rst_pix_sync.second_stage"]
reason = "the pixel reset's synchronizer: asserted at once, released after two pixel clock edges"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_rst_apb_sync.first_stage", "u_rst_apb_sync.second_stage"]
reason = "the register reset's synchronizer: asserted at once, released after two register clock edges"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_apb_sync.second_stage"]
to = ["u_sync_apb_reset.first_stage"]
reason = "the synchronized register reset, seen on the pixel clock through two flops, where the reset pipeline combines it with the pixel reset to empty the input buffers only where the two resets meet; it changes at most twice a reset, and one pixel clock more or less only moves the start or the end of that overlap"

[[crossing]]
scheme = "other"
from = ["rst_pix_n"]
reason = "the synchronized pixel reset: rst_pix_n reaches the reset pipeline's first stage and the port registers only through its synchronizer's last stage, which it clears at once and releases on a pixel clock edge"

[[crossing]]
scheme = "other"
from = ["apb_rst_n"]
reason = "the synchronized register reset: apb_rst_n reaches the register block and the handshake synchronizers only through its synchronizer's last stage, which it clears at once and releases on a register clock edge, and the pixel side samples that stage through two flops of its own"

[[crossing]]
scheme = "other"
from = ["scan_top_end_*_lockup*"]
to = ["u_tile*.scan_in"]
reason = "scan links: in func scan_en holds every tile flop on its D input, so a tile's scan_in is never captured; in shift both clock ports carry the one scan clock and the lockup latch holds the bit for half a period"

[[allow]]
what = "unread_input"
names = [
  "alt0_tlast",
  "alt0_tuser[1]",
  "alt0_tuser[2]",
  "alt0_tuser[3]",
  "alt0_tuser[4]",
  "alt0_tuser[5]",
  "alt0_tuser[6]",
  "alt0_tuser[7]",
  "alt1_tlast",
  "alt1_tuser[1]",
  "alt1_tuser[2]",
  "alt1_tuser[3]",
  "alt1_tuser[4]",
  "alt1_tuser[5]",
  "alt1_tuser[6]",
  "alt1_tuser[7]",
  "alt2_tlast",
  "alt2_tuser[1]",
  "alt2_tuser[2]",
  "alt2_tuser[3]",
  "alt2_tuser[4]",
  "alt2_tuser[5]",
  "alt2_tuser[6]",
  "alt2_tuser[7]",
  "alt3_tlast",
  "alt3_tuser[1]",
  "alt3_tuser[2]",
  "alt3_tuser[3]",
  "alt3_tuser[4]",
  "alt3_tuser[5]",
  "alt3_tuser[6]",
  "alt3_tuser[7]",
  "alt4_tlast",
  "alt4_tuser[1]",
  "alt4_tuser[2]",
  "alt4_tuser[3]",
  "alt4_tuser[4]",
  "alt4_tuser[5]",
  "alt4_tuser[6]",
  "alt4_tuser[7]",
  "alt5_tlast",
  "alt5_tuser[1]",
  "alt5_tuser[2]",
  "alt5_tuser[3]",
  "alt5_tuser[4]",
  "alt5_tuser[5]",
  "alt5_tuser[6]",
  "alt5_tuser[7]",
  "alt6_tlast",
  "alt6_tuser[1]",
  "alt6_tuser[2]",
  "alt6_tuser[3]",
  "alt6_tuser[4]",
  "alt6_tuser[5]",
  "alt6_tuser[6]",
  "alt6_tuser[7]",
  "alt7_tlast",
  "alt7_tuser[1]",
  "alt7_tuser[2]",
  "alt7_tuser[3]",
  "alt7_tuser[4]",
  "alt7_tuser[5]",
  "alt7_tuser[6]",
  "alt7_tuser[7]",
  "ref_tlast",
  "apb_pprot[0]",
  "apb_pprot[1]",
  "apb_pprot[2]",
  "apb_pstrb[2]",
  "apb_pstrb[3]",
  "apb_pwdata[16]",
  "apb_pwdata[17]",
  "apb_pwdata[18]",
  "apb_pwdata[19]",
  "apb_pwdata[20]",
  "apb_pwdata[21]",
  "apb_pwdata[22]",
  "apb_pwdata[23]",
  "apb_pwdata[24]",
  "apb_pwdata[25]",
  "apb_pwdata[26]",
  "apb_pwdata[27]",
  "apb_pwdata[28]",
  "apb_pwdata[29]",
  "apb_pwdata[30]",
  "apb_pwdata[31]",
]
reason = "inputs that the RTL carries into the feeders' and registers' buffers but never uses, so synthesis leaves them without loads: the alternates' tlast and tuser[7:1] repeat the reference's framing, which the reference's tuser carries, as does ref_tlast; the registers are at most 16 bits wide and ignore APB protection"

# Release 2.2 is release 2.1's logic with the coarse port's
# resynchronization after a reset mended, laid out through every stage of the
# top's flow with release 2.0's islands of spare cells. It keeps release
# 2.0's ports, pins, pin order and outline, which are release 1.2's, as
# release 2.0's floorplan places them.
[frozen]
start = "build/margaret_mfnr_spare/floorplan.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.2 is a new layout of the mended logic; it keeps the ports, pins, pin order and outline of releases 1.2, 2.0 and 2.1, so that it drops into the ISP's floorplan in their place"

# Release 2.2 holds release 2.0's goal: the top's own power, the sign-off's
# power less the tiles' and register files' figures, at most release 1.2's
# 44.620 mW (226.888 - 182.268 mW, sign-off of margaret_mfnr_valid_reset in
# run H) and the spare flip-flops' 0.5 mW of clock power (the plan's
# estimate: about 440 spare flip-flops at 0.75 uW a register clock pin and
# 0.42 uW of leaf buffer, from release 1.2's power breakdown)
[[goal]]
figure = "own_power_mw"
value = "power_mw - macro_power_mw"
max = 45.1

# committed abstract and timing models, against those that make handoff
# writes from release 2.2's top
[[rebuilt]]
committed = "views/margaret_mfnr_coarse_resync/margaret_mfnr_coarse_resync.lef"
built = "build/handoff/margaret_mfnr_coarse_resync/margaret_mfnr_coarse_resync.lef"

[[rebuilt]]
committed = "views/margaret_mfnr_coarse_resync/margaret_mfnr_coarse_resync_*.lib"
built = "build/handoff/margaret_mfnr_coarse_resync/margaret_mfnr_coarse_resync_*.lib"

[[rebuilt]]
committed = "views/margaret_mfnr_coarse_resync/spare_cells.txt"
built = "build/handoff/margaret_mfnr_coarse_resync/spare_cells.txt"
