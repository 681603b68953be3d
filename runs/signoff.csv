name,figure,value
asu_bank-base,cell_area_um2,4006.15
asu_bank-base,core_area_um2,8921.91
asu_bank-base,die_area_um2,9151.28
