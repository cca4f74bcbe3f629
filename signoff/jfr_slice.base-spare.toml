design = "designs/jfr_slice_base_eco.json"

[files]
synth = "build/synth_base-eco/jfr_slice.v"

# The spare cells are added to the released routed layout of release 1.1, so
# the layout is held to it: no released cell is moved or removed, and the
# clock tree keeps its cells, places and sinks.
[frozen]
start = "build/flow/base-eco/results/ihp-sg13g2/jfr_slice/base-eco/6_final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_*"]
reason = "release 1.2 adds spare cells to the layout of release 1.1 by an ECO; the spare flip-flops, whose clock pins are tied low, would count as flip-flops added to the clock tree"

# Goals from the plan before the first run: 123 clusters of 15 spares and 5
# ties, exactly 2,460 cells. The 615 tie nets are new, and the router may
# rewire about 0.35 released nets a new cell, as it did around the counter
# clear's 175 cells, which gives 1,476, rounded up to 1,600.
[[goal]]
figure = "cells_added"
min = 2460
max = 2460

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
max = 1600
