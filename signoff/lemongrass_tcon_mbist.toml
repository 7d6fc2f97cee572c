include = "signoff/lemongrass_tcon.toml"
name = "lemongrass_tcon-mbist"

# power and drop with all ten BIST engines running: the mbist run's window in which every macro is on its
# BIST port (the bench prints the engines' first A_BIST_EN rise at 1,165,470 ns and last fall at 1,406,453 ns)
[power]
mode = "mbist"
workload = "test=mbist"
from_ns = 1166000
to_ns = 1406000
