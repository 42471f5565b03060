# Settings shared by the OpenROAD stages, by stage of the flow

# A fixed thread count keeps placement and repair repeatable from run to run.
set_thread_count 8

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_DIR)

# floorplan
set utilization 0.54
set aspect_ratio 1.25
# the specification's outline limit (um2)
set die_area_max 46404.0
set site asap7sc7p5t
set sram_master fakeram7_256x34
set sram_halo 2.0
set sram_channel 12.0

# taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# scan
set scan_chains 8

# placement
set place_density 0.62
set dont_use $::env(DONT_USE_CELLS)

# routing: signals up to M7, M8 and M9 carry only the grid
set signal_layers M2-M7
set clock_layers M5-M7
set top_signal_layer M7
set supply_pin_layer M9

# Liberty at the slow corner (setup) and the fast one (hold). The SRAM has a
# typical view only, which the SDC derates. The releases are the platform's own,
# named because a pattern would read the RVT FF SIMPLE library twice (the kit
# holds it under a second name too).
set cell_libraries {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}

proc read_corners {} {
  global platform sram_master cell_libraries
  define_corners slow fast
  foreach {corner process} {slow SS fast FF} {
    foreach vt {L R SL} {
      foreach {group release} $cell_libraries {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_$release
      }
    }
    read_liberty -corner $corner $platform/lib/NLDM/$sram_master.lib
  }
}

# Read an SDC and stop on any warning from the timer, such as a name that matches nothing.
proc read_sdc_strict {file} {
  utl::teeStringBegin
  read_sdc $file
  set log [utl::teeStringEnd]
  if {[regexp {WARNING STA} $log]} {
    error "$file: the timer warned while reading it"
  }
}
