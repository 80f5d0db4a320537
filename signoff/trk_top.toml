# Top level: spine logic around four placements of the tracking-cluster partition
include = ["signoff/trk_top.limits.toml", "signoff/trk_top.common.toml"]
design = "designs/trk_top.json"

[files]
synth = "build/trk_top/synth.v"
def = "build/trk_top/final.def"
gds = "build/trk_top/final.gds"

