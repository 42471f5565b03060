# planted fault: the distance fill ends a cycle late, so every jet takes 41 cycles with the same axes
s/localparam logic \[3:0\] LAST_FILL_TICK = 4'd7;/localparam logic [3:0] LAST_FILL_TICK = 4'd8;/
