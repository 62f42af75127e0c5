# Swap the test mode input buffer for a three-state buffer
s/^ sg13g2_buf_1 input40 (/ sg13g2_ebufn_2 input40 (/
