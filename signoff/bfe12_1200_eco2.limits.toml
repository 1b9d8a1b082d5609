# specification limits of the bier forwarding engine, 12-lane derivative at the
# 1,200 MHz grade, after a second change made in metal alone on its base layers
kind = "block"
kit = "asap7"

# ceiling at twice the estimate of about 69,000 routed cells at 12 lanes and
# 1,200 MHz, since synthesis settings alone move the count by half
cells = 138000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# each macro is taken to draw 6 mW at 1.1 GHz, scaled to 1,200 MHz for the drop
# analysis
[power]
macro_mw = { fakeram7_256x256 = 6.55 }

# functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# scan shift at 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# ingress link from the header parser; the neighbors' delays do not shrink
# with the grade, so the budgets stay those of the 1.1 GHz part
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# egress link to the replication engine
[[timing.port]]
name = "eg_*"
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

# register port on reg_clk
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# one chunk per cycle at ingress and egress, from the workload run
[[goal]]
figure = "bench_chunk_rate_pct"
min = 100.0

# last chunk in to copy vector out, without backpressure, worst over all runs
[[goal]]
figure = "bench_max_copy_latency_cycles"
max = 6

# the outline of the 12-lane derivative, 587.466 um x 148.5 um, which a change in
# metal alone cannot move
[[goal]]
figure = "die_area_um2"
max = 87239
