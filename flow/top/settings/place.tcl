# global placement
set place_density   0.60

# top scan chains, south to north
set top_chain_first 64
set top_chain_count 24

# reports
set report_paths    20

