# Settings of the stages from clock tree to final, by stage

source flow/scripts/settings.tcl

# clock tree: SLVT buffers. With LVT the first tree's insertion at SS was 418 ps on the routed design against
# 350; SLVT took 36 ps off the mean and 61 off the latest sink in the trials of runs/clock-tree.rst.
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
# Hold margin of the repair after the tree: the routed pass missed hold by up to 4.9 ps on scan hops with 5 ps,
# and the row's flat timing reads hold inside an engine 3 to 4 ps worse than the engine alone.
set hold_margin 12
