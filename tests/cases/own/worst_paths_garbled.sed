# Rename the first library removal time, a line that the table reads
0,/library removal time/s/library removal time/library removal margin/
