# Crewkerne-SRE: the specification's limits for the level sre at the 1.0 GHz speed grade
# (release 2.0): release 1.3's limits with clk at 1.000 ns and the macro power at 1.0 GHz

kind = "block"
kit = "asap7"
cells = 100000                      # twice the planned 50,000 instances

[limits]
ir_drop_pct = 2.4                   # 3% at 1.25 times the heavier of workload and BIST power; static drop is linear in current

[routing]
top_layer = "M7"                    # M8 and M9 carry power only
top_supply_layer = "M9"

[power.macro_mw]                    # the specification's SRAM power at 900 MHz, scaled to 1.0 GHz
fakeram_256x128 = 4.444
fakeram7_256x32 = 1.667
fakeregfile_128x64 = 1.667

# Clocks: functional periods in func, bist and capture (core at 1.0 GHz); 100 MHz on every clock pin in shift

[[timing.clock]]
name = "clk"
modes = ["func", "bist", "capture"]
period_ns = 1.000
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

# Ports: budgets by interface in the functional-clock modes, kept in picoseconds at 1.0 GHz:
# the HA link's 610 ps is wire across the die, and the neighbours' budgets are not cut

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

# Outline: release 1.3's die (37,318 um2), which the chip's floorplan keeps for this grade

[[goal]]
figure = "die_area_um2"
max = 37400
