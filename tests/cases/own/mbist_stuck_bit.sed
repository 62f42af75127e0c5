# Hold bit 5 of every single-port SRAM word at 0
s/memory\[ADDR_MUX\] <= (memory\[ADDR_MUX\] & ~BM_MUX) | (DIN_MUX & BM_MUX);/memory[ADDR_MUX] <= ((memory[ADDR_MUX] \& ~BM_MUX) | (DIN_MUX \& BM_MUX)) \& ~(64'd1 << 5);/
