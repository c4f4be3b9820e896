/^ *- lane_data\[0\] /,/FIXED/s/FIXED ( [0-9]* /FIXED ( 76812 /
/^ *- lane_data\[1\] /,/FIXED/s/FIXED ( [0-9]* /FIXED ( 76812 /
