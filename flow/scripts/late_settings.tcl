# Settings of the stages from clock tree to final, by stage

source flow/scripts/settings.tcl

# clock tree: LVT buffers, so that the tree's Vt matches the flip-flops
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set hold_margin 5
