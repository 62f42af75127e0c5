# Tie low the scan enable of one slice command flop
/\\u_write_path\.command_addr\[0\]\$_DFF_PP0_ /,/;/ s/\.SCE([^)]*)/.SCE(1'b0)/
