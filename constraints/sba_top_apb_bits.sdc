# APB inputs that the register map reads

# Registers sit at word addresses and no register field takes write data bits
# 15 to 9, so apb_paddr[1:0] and apb_pwdata[15:9] drive nothing. They get no
# input delay: once the delay refers to the built clock tree, an input that
# drives nothing counts as an unconstrained endpoint.
set apb_read_names {apb_psel apb_penable apb_pwrite}
for {set bit 2} {$bit <= 11} {incr bit} {
    lappend apb_read_names "apb_paddr\[$bit\]"
}
for {set bit 0} {$bit <= 31} {incr bit} {
    if {$bit < 9 || $bit > 15} {
        lappend apb_read_names "apb_pwdata\[$bit\]"
    }
}
