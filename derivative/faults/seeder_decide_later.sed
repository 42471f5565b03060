# planted fault: the last merge is decided one cycle later, so every jet takes 43 cycles
s/default: return 6'd40;/default: return 6'd41;/
