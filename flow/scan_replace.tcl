# scan flops go in before the power grid, since scan_replace fails once the grid exists on this kit
set_dft_config -max_chains 6 -clock_mixing clock_mix
scan_replace
