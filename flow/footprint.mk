# Partition footprint in um, a multiple of 1.728 by 8.64
FOOTPRINT_W  = 76.032
FOOTPRINT_H  = 77.76
ROW_MARGIN_X = 0.54
ROW_MARGIN_Y = 0.54
