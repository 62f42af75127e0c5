# Feed the data input of one slice command flop from scan_in[0]
/\\u_write_path\.command_addr\[0\]\$_DFF_PP0_ /,/;/ s/\.D([^)]*)/.D(scan_in[0])/
