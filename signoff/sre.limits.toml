# Crewkerne-SRE: the specification's limits for the level sre

kind = "block"
kit = "asap7"
cells = 100000                      # twice the planned 50,000 instances

[limits]
ir_drop_pct = 2.4                   # 3% at 1.25 times the workload power; static drop is linear in current

[routing]
top_layer = "M7"                    # M8 and M9 carry power only
top_supply_layer = "M9"

[power.macro_mw]                    # estimated SRAM power at 900 MHz
fakeram_256x128 = 4.0
fakeram7_256x32 = 1.5
fakeregfile_128x64 = 1.5

# Clocks: functional periods in func, bist and capture; 100 MHz on every clock pin in shift

[[timing.clock]]
name = "clk"
modes = ["func", "bist", "capture"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "hclk"
modes = ["func", "bist", "capture"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = "tck"
modes = ["func", "bist", "capture"]
period_ns = 20.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["hclk", "tck"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.060]

# Ports: budgets by interface in the functional-clock modes

[[timing.port]]
name = ["ev_*", "ord_*", "upd_*"]
modes = ["func", "bist", "capture"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["ha_*"]
modes = ["func", "bist", "capture"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.610]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "hreadyout", "hresp", "hrdata"]
modes = ["func", "bist", "capture"]
input_ns = [0.0, 0.900]
output_ns = [0.0, 0.900]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["tms", "tdi", "tdo"]
modes = ["func", "bist", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"                          # clocks, resets and test controls: drive and load only
modes = ["func", "bist", "capture"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# Ports in shift: the tester's 5 ns on every pin against the 10 ns shift clocks

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# Throughput and latency from the workload run

[[goal]]
figure = "bench_ingress_events_per_cycle"
min = 0.5

[[goal]]
figure = "bench_sync_records_per_cycle"
min = 0.8

[[goal]]
figure = "bench_applied_records_per_cycle"
min = 1.0

[[goal]]
figure = "bench_same_session_events_per_cycle"
min = 0.5

[[goal]]
figure = "bench_last_flit_to_update_cycles"
max = 6

# Outline at RTL freeze: the frozen netlist's scan-swapped cells and the twelve macros
# at 52% utilization in a 1.4:1 core (36,476 um2), with its 1.08 um margin (37,318 um2)

[[goal]]
figure = "die_area_um2"
max = 37400
