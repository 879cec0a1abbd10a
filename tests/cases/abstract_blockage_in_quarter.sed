# Widen the M3 blockage of the upper arm 10 um into the neighbouring block's quarter
/^    LAYER M3 ;$/,/^    LAYER M4 ;$/s/RECT  0 110 110 220 ;/RECT  0 110 120 220 ;/
