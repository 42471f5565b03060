# mutant survivor 23 of the ECO level's draw on the sources with the lanes' separate read-back, written as a source
# edit: lane 0's clock-gate activity takes the read-back enable inverted
s/\.activity (rd_en || seed_en || axes_load || wr_en\[lane\]),/.activity (rd_en || (seed_en ^ (lane == 0)) || axes_load || wr_en[lane]),/
