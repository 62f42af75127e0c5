# Feed the scan input of one slice command flop from wr_valid
/\\u_write_path\.command_addr\[0\]\$_DFF_PP0_ /,/;/ s/\.SCD([^)]*)/.SCD(wr_valid)/
