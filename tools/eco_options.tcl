# The router's setup repair weighs each step's area against the period it
# gains, and on a routed layout at 1.2 % of area for 1 % of period it stops
# short of a miss of 0.1 ns. The core keeps about 40 % of its area free, so
# the routed repair pays up to 20 %.
set_opt_config -area_per_period 20
