design = "design.json"

[files]
synth = "build/synth/jfr_slice.v"
