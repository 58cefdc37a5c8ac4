# Mapusar-SLV solver tile, third ECO revision on the routed 900 MHz tile of release 1.3: the same limits as that tile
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
period_ns = 1.111              # 900 MHz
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
figure = "die_area_um2"              # the outline of the 800 MHz tile, so that the top keeps its floorplan
max = 7400
