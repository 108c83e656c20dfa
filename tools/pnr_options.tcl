# Unless given a limit, the tree builder spends up to a tenth of the period
# (0.85 ns) of skew on slack, while sign-off holds the registers at the ports
# within 0.5 ns of the mean arrival.
set tool_options(clock_tree_synthesis) [list -max_skew $clock_skew_limit]

# Electrical repair leaves the nets of ports under case analysis alone unless
# told, and scan_en drives more pins than the fanout limit of 8.
set tool_options(repair_design) {-case_ports}
