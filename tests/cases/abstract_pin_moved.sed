# Move s_axis_tdata[0] on M6 to 95 um along the west edge, past its neighbours
/^  PIN s_axis_tdata\[0\]$/,/^  END s_axis_tdata\[0\]$/s/RECT  0 [0-9.]* 0\.07 [0-9.]* ;/RECT  0 95.016 0.07 95.048 ;/
