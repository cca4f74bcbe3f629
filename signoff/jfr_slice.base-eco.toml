design = "designs/jfr_slice_base_eco.json"

[files]
synth = "build/synth_base-eco/jfr_slice.v"

# The counter clear is made on the released routed layout of the revision, so
# the layout is held to it: no released cell is moved or removed.
[frozen]
start = "build/flow/base/results/ihp-sg13g2/jfr_slice/base/6_final.def"
keep = ["pins", "pin_order", "outline", "placement"]
reason = "release 1.1 adds the counter clear to the layout of release 1.0 by an ECO"

# The estimate before the first run: 80 counter bits, 24 event number bits and
# 8 drop count bits behind one gate each, 3 more gates for the bit 0 of each
# counter, about 35 gates for the COMMAND and ID decode, 3 registers with
# their ties and 3 gates, and about 15 buffers for the fanout of the clear,
# 170 cells in all. Each patched register input splits one net into two, and
# each new cell drives one, about 320 nets.
[[goal]]
figure = "cells_added"
max = 220

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 420
