# Limits of the QP proxy context engine (qpx_engine), release 1.7: release
# 1.6's function, memories and grade (one 256x256 memory of the kit per
# context bank, 1 GHz) in a landscape site for a chip that stacks its four
# engines in one column between the link layer and the MAC: at most 173 um
# tall, aspect at most 1.4:1, the same ports, pin edges and pin order. One
# flat level on ASAP7 at the same long-life grade and the same port budgets
# as release 1.6. The site's height, aspect and starting utilization are
# measured by the project's own outline report. Implementation paths and
# lists belong in qpx_engine_r17.toml.

kind = "block"
kit = "asap7"

# Planned size is about 47,000 synthesized standard cells; this is the ceiling, twice that.
cells = 94000

[limits]
ir_drop_pct = 3                      # static drop on each rail
typical_view_derate_percent = 14     # typical-only macro view: 10% OCV plus 4% aging

[timing]
max_slew_ns = 0.150                  # data-net maximum transition of the grade
max_delay_ns = 1.000                 # each crossing and asynchronous input, one core period

# Clocks: core 1 GHz and register port 100 MHz in func; both at 100 MHz in shift.
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.000
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# West edge: IB link layer abuts.
[[timing.port]]
name = "ib_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3.0

# East edge: the MAC neighbour sits across a channel.
[[timing.port]]
name = "eth_*"
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8.0

# South edge: register port on clk_reg.
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# South edge: scan ports in shift mode.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Every other port, clocks and resets included.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[routing]
top_layer = "M7"                     # signals on M1 to M7
top_supply_layer = "M9"              # power on M8 and M9

[power]
macro_mw.fakeram7_256x256 = 11.8     # each SRAM macro at full rate: twice the bits of a 256x128 at 5.9 mW (5 mW at 850 MHz, scaled to 1 GHz)

# Throughput: one descriptor per cycle per slice with alternating banks.
[[goal]]
figure = "bench_alt_bank_rate_pct"
min = 100

# Latency: accepted to presented, without contention.
[[goal]]
figure = "bench_latency_cycles"
max = 8

# Outline: no larger than the die of the earlier releases; the landscape site
# keeps their area at the same starting utilization.
[[goal]]
figure = "die_area_um2"
max = 41500
