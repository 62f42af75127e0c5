# Set the top's capture hold figure at the fast corner to 9.9 ns
s/("hold_slack_capture_fast_1p32V_m40C_ns": )-?[0-9][0-9.eE+-]*/\19.9/
