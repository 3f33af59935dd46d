include = "signoff/rmap.limits.toml"
design = "design.json"

[files]
synth = "build/rmap/synth.v"
def = "build/rmap/final.def"
gds = "build/rmap/final.gds"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
