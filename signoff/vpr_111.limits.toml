kind = "block"
kit = "ihp-sg13g2"
cells = 62000                      # twice the planned 31,000: a ceiling, not a target

[limits]
ir_drop_pct = 3                    # per rail, this block's share of the chip budget

[routing]
top_layer = "TopMetal1"            # TopMetal2 belongs to the top level
top_supply_layer = "TopMetal1"

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 9.0                    # the 111 MHz grade
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "rclk"
modes = ["func"]
period_ns = 40
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "rclk"
modes = ["shift"]
period_ns = 40
uncertainty_ns = [0.05, 1.2]

# PORTS
# Register port, against rclk in functional mode.
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

# Scan ports in shift mode.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Every other port: the feature stream's 3.5 ns input budget and the candidate
# stream's 4.0 ns output budget, in every mode. A later change tightens these
# for its own ports in its own configuration.
[[timing.port]]
name = "*"
input_ns = [0.0, 3.5]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10

# THROUGHPUT
[[goal]]
figure = "bench_query_cycles"      # FIGURE query_cycles, 512-feature query, full database
max = 28000

# OUTLINE
# The grade keeps the base's outline, pins and macro placement, so the top
# level can drop it into the base's slot.
[[goal]]
figure = "die_area_um2"
max = 6230000
