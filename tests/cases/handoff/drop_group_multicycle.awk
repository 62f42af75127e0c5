# Drop the multicycle path from the top group to the slices

/^set_multicycle_path -setup 2 -from \[get_clocks shift_clk_top\]/ {
    dropping = 1
}
dropping {
    if ($0 !~ /\\$/) {
        dropping = 0
    }
    next
}
{
    print
}
