# Mapusar-SLV solver tile, third ECO revision on the routed tile of release 1.1: the same limits as the tile
kind = "block"
kit = "asap7"
cells = 54000                  # twice the planned 27,000

[limits]
ir_drop_pct = 1.0              # the tile's share of the 3% static drop

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[goal]]
figure = "bench_round_trip_cycles"   # FIGURE round_trip_cycles from the tile bench
max = 6

[[goal]]
figure = "die_area_um2"              # outline at 52% starting utilization, fixed at RTL freeze (85.8 um square)
max = 7400
