# mutant survivor 23 of release 1.1's draw of the ECO level, written as a source edit: lane 2's clock-gate
# activity takes the lane's write enable inverted
s/\.activity (rd_en || seed_en || axes_load || wr_en\[lane\]),/.activity (rd_en || seed_en || axes_load || (wr_en[lane] ^ (lane == 2))),/
