# Leave the output of one plainly testable gate unconnected
/^ sg13g2_nand2_1 _15542_ (/ s/\.Y(_03412_)/.Y(_03412_cut)/
