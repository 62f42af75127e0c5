# Tie the scan enable of one slice flop low
/\\u_parity_engine\.table_overflow\$_DFF_PP0_ /,/;/ s/\.SCE([^)]*)/.SCE(1'b0)/
