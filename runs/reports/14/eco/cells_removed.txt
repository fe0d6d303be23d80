# Cells removed by the ECO, written by flow/functional_eco.py
_15076_ sg13g2_a22oi_1
_15077_ sg13g2_a22oi_1
_15078_ sg13g2_a21oi_1
_15079_ sg13g2_a22oi_1
_15080_ sg13g2_a22oi_1
_15081_ sg13g2_a21oi_1
_15082_ sg13g2_a22oi_1
_15083_ sg13g2_a22oi_1
_15084_ sg13g2_a21oi_1
_15085_ sg13g2_a22oi_1
_15086_ sg13g2_a22oi_1
_15087_ sg13g2_a21oi_1
wire11831 sg13g2_buf_2
wire11832 sg13g2_buf_2
