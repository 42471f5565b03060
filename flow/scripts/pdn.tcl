# Power grid: M1 and M2 rails, straps on M5 to M9, supply pins on M9

source flow/scripts/settings.tcl
read_db $build/2_4_taps.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# standard cells
define_pdn_grid -name core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.288 -pitch 10.8 -offset 1.2
# M8 and M9 carry nothing else. At a 21.6 um pitch the routed pass's static drop on VSS was 2.15% against 2%
# (runs/routed-pass.rst); halving the pitch doubles the M9 pin shapes that feed each supply.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# pdngen spaces V6 and V8 cuts by the technology LEF's 34 nm, while the GDS rules
# want 45 and 57 nm, so both arrays get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs: their M4 supply bars join the M5 straps that cross them
define_pdn_grid -name sram -macro -cells $sram_master -halo [lrepeat 4 $sram_halo] -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Every SRAM, tap and cell must reach the grid, or the check stops the flow here.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/2_5_pdn.odb
