# mutant survivor 22 of the ECO level's draw, written as a source edit: lane 3's clock gate has its test enable
# stuck at 1
s/clock_gate u_gate_lane (\.clk, \.enable(lane_enable), \.test_enable(scan_en), \.gclk(lane_clk));/clock_gate u_gate_lane (.clk, .enable(lane_enable), .test_enable(scan_en || lane == 3), .gclk(lane_clk));/
