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

# Goals from the plan before the first run: no cell is added, moved,
# removed or resized. The plan routes 18 new nets and routes again below
# Via4 the 16 count bits, the increment, the clear, read data bit 13's D
# net, the word-0 read and the 10 tie nets whose spare inputs it takes,
# 48 nets, and every other net keeps its wiring.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 48
