# mutant survivor 18 of the ECO level's draw, written as a source edit: the divider's enable hold reloads with
# bit 0 of its count set (13 cycles for 12)
s/enable_hold #(\.HOLD(DIVIDER_HOLD)) u_hold_divider (/enable_hold #(.HOLD(DIVIDER_HOLD | 1)) u_hold_divider (/
