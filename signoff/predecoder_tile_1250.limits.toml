# Predecoder tile, 1.25 GHz grade: the tile of release 1.1 closed at a faster clock.
kind = "block"
kit = "asap7"

# Planned 25,000 cells; the ceiling is twice that.
cells = 50000

# 3% at 1.25 times virus power is 2.4% at virus power, shared 0.4% tile and 2.0% top.
[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# A drop-in for the 1.06 GHz tile, so it keeps that tile's outline of
# 5,870 um2 and its bound.
[[goal]]
figure = "die_area_um2"
max = 5900
