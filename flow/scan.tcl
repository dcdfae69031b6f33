set_dft_config -max_chains 8 -clock_mixing clock_mix
scan_replace
