# mutant survivor 23 of the ECO level's draw, written as a source edit: lane 2's clock-gate activity takes the
# lane's write enable inverted
s/\.activity (rd_en || axes_load || wr_en\[lane\]),/.activity (rd_en || axes_load || (wr_en[lane] ^ (lane == 2))),/
