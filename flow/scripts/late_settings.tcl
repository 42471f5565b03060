# Settings of the stages from clock tree to final, by stage

source flow/scripts/settings.tcl

# clock tree: LVT buffers, so that the tree's Vt matches the flip-flops
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set hold_margin 5

# routing: each router thread holds its own region, and at 14 threads the
# detailed router reached 31 GB and was killed
set route_threads 8
set filler_masters {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}
