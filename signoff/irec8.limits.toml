# =============================================================================
# irec8.limits.toml       SATSUMA-IREC eight-lane limits
# =============================================================================

kind  = "block"
kit   = "asap7"
cells = 100000              # twice the 50,000 planned at eight lanes

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.888889    # 1.125 GHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = ["reg_clk"]
modes          = ["func"]
period_ns      = 5.0         # 200 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 5.0         # scan shift at 200 MHz
uncertainty_ns = [0.008, 0.027]

# -----------------------------------------------------------------------------
# Port budgets in func, each interface in both directions
# -----------------------------------------------------------------------------

[[timing.port]]
name      = ["res_*"]
modes     = ["func"]
input_ns  = [0.0, 0.360]
output_ns = [0.0, 0.360]

[[timing.port]]
name      = ["desc_*", "rst_n"]
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name      = ["rec_*"]
modes     = ["func"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name      = ["reg_*"]
modes     = ["func"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.400]    # gated by scan_en in func; any path left stays short
output_ns = [0.0, 0.400]

# -----------------------------------------------------------------------------
# Port budgets in shift
# -----------------------------------------------------------------------------

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# -----------------------------------------------------------------------------
# Drivers and loads, every port and mode
# -----------------------------------------------------------------------------

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# -----------------------------------------------------------------------------
# Power, drop and layers
# -----------------------------------------------------------------------------

[limits]
ir_drop_pct = 3

[power]
macro_mw = { fakeram_256x128 = 4.0 }    # one access per cycle

[routing]
top_layer = "M7"            # M8 and M9 carry the SoC's power

# -----------------------------------------------------------------------------
# Throughput at eight lanes, from the testbench's FIGURE lines
# -----------------------------------------------------------------------------

[[goal]]
figure = "bench_lanes"
min    = 8
max    = 8

[[goal]]
figure = "bench_max_cu32_cycles"        # a 32x32 CU at eight samples a cycle
max    = 128

[[goal]]
figure = "bench_max_dt16_cycles"        # a 16x16 CU in four 16x4 subpartitions
max    = 72

[[goal]]
figure = "bench_max_turnaround_cycles"  # subpartition turnaround
max    = 10
