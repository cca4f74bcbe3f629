design = "designs/jfr_slice_pileup.json"

[files]
synth = "build/synth_pileup/jfr_slice.v"

# The revision is placed in the base's outline with its pins, so its layout
# is held to the base's routed layout there.
[frozen]
start = "build/flow/base/results/ihp-sg13g2/jfr_slice/base/6_final.def"
keep = ["pins", "pin_order", "outline"]
