design = "designs/jfr_slice_base_metal.json"

[files]
synth = "build/synth_base-metal/jfr_slice.v"

# The change is made in the metal layers of the release 1.2 final layout, so
# the base layers, the placement and the clock tree are held to it, and the
# masks from Via4 up must not change.
[frozen]
start = "build/flow/base-spare/results/ihp-sg13g2/jfr_slice/base-spare/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1"]
reason = "release 1.3 changes the layout of release 1.2 in Metal1 to Metal4 and Via1 to Via3 alone, with spare gates and existing nets, so that the base masks and the masks from Via4 up are reused"
