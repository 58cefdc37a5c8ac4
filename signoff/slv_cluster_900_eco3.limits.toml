# Mapusar-SLV cluster top, third ECO revision on the 900 MHz layout of release 1.4: the same limits as the grade top
kind = "block"
kit = "asap7"
cells = 28000                  # twice the planned 14,000 of top logic

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% static drop

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 3.4  # the specification's 3 mW at 800 MHz, scaled to 900 MHz

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111              # 900 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# The outside delays stay as specified at 800 MHz, so the block's own share
# of each port's cycle shrinks by the whole 139 ps.
[[timing.port]]
name = "ev_*"
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "pr_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "tr_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_substep_cycles"      # FIGURE substep_cycles from the cluster workload run: 28.1 M sub-steps/s at 900 MHz
max = 32

[[goal]]
figure = "die_area_um2"              # the outline of release 1.1
max = 120000
