# Limits of the cache bank partition, from the specification.
# Port budgets, utilization, skew and insertion delay are derived from the top floorplan and kept in the project.
kind = "block"
kit = "asap7"
cells = 48000                      # ceiling: twice the bank's estimate of 24,000

[limits]
ir_drop_pct = 0.7                  # 3% at 1.25 x full load is 2.4% at full load, shared 0.7% bank and 1.7% top

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Scan shift at 100 MHz.
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Core clock at 850 MHz, also for memory BIST.
[[timing.clock]]
name = ["*"]
modes = ["func", "mbist"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]
