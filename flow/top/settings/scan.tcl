# top scan chains, south to north
set top_chain_first 64
set top_chain_count 24
