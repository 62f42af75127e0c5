# Drop the reset of host_ready
/^ *host_ready <= 1'b0;$/d
