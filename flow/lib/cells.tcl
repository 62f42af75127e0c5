# Cell choices of the kit

# Keep out the bus holder and the clock gate without a test enable
set dont_use_cells {sg13g2_sighold sg13g2_lgcp_1}

# Plain flops and their scan twins, pin for pin plus SCD and SCE
set scan_twins {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set tie_high_cell {sg13g2_tiehi L_HI}
set tie_low_cell  {sg13g2_tielo L_LO}
set port_buffer_cell sg13g2_buf_4
