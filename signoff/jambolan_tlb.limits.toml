# Jambolan-TLB, level jambolan_tlb: the specification's limits

kind = "block"
kit = "asap7"

# planned size 48,000 cells; synthesis may hold 1.5 times this setting,
# 96,000 cells, which is twice the plan
cells = 64000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# macro power estimates, added to each instance
[power.macro_mw]
fakeram_256x128 = 4.0
fakeram7_128x64 = 1.5

# clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# lookup ports, west edge
[[timing.port]]
name = ["if_*", "op_*"]
modes = ["func"]
input_pct = [0.0, 35.0]
output_pct = [0.0, 35.0]

# L2 memory port, east edge
[[timing.port]]
name = ["l2_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# purge interface, north edge
[[timing.port]]
name = ["pg_*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# register ring, north edge, against ring_clk
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# scan ports in functional mode
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# throughput on random hitting addresses, from the workload run
[[goal]]
figure = "bench_lookups_per_cycle"
min = 1.4

# longest hit latency in any run
[[goal]]
figure = "bench_max_hit_latency_cycles"
max = 6

# outline fixed at RTL freeze: 52% starting utilization, 1.5:1,
# die 233.22 x 156.89 um
[[goal]]
figure = "die_area_um2"
max = 36600
