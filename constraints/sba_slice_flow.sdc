# Slice, layout

# Read the constraints shared with the timing views
source [file join [file dirname [info script]] sba_slice_views.sdc]

# Add the port drivers, left out of the views
source [file join [file dirname [info script]] port_drive.sdc]

# Keep the reset's bypass arc in hand
# The top times core_rst_n to each slice's rst_n within one core period, from
# the mean clock arrival, through the views' setup arc of rst_n, which runs
# through the test bypass to every flop. With the deeper write queues the
# repairs strung small buffers on the bypass tree, the arc grew from 1.92 to
# 3.50 ns, and the top missed slice 3's rst_n by 0.16 ns at global route.
# Layout therefore bounds rst_n to every flop at 5.4 ns, counted from the
# registers' mean clock arrival (about 1.3 ns), which keeps the arc near 3 ns.
# Sign-off and the views keep the one-period bound.
set_max_delay 5.4 -ignore_clock_latency -from [get_ports rst_n]
