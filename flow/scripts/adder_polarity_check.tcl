# Yosys: the full-adder mapping of flow/scripts/synth.tcl on a test design, proved equal to its RTL.
# Environment: CHECK_TOP, CHECK_RTL (files), FULL_ADDER_MAP, FULL_ADDER_POLARITY, CHECK_WORK, CHECK_LIBS.
# It fails when no adder is extracted, when none takes inverted inputs, or when the proof fails.
yosys -import
set work $::env(CHECK_WORK)
set top $::env(CHECK_TOP)
foreach lib $::env(CHECK_LIBS) {
  read_liberty -lib $lib
}
read_slang {*}$::env(CHECK_RTL) --top $top
synth -flatten -top $top -run :fine
techmap
opt -fast -purge
extract_fa -fa
opt_clean
write_json $work/adders.json
exec python3 $::env(FULL_ADDER_POLARITY) $work/adders.json > $work/inverted.tsv 2> $work/polarity.txt
set adders [llength [tee -q -s result.string select -list t:\$fa]]
set inverted 0
set file [open $work/inverted.tsv]
foreach line [split [read $file] \n] {
  if {$line eq ""} continue
  lassign [split $line \t] module cell
  rtlil::set_param -uint $module $cell POLARITY 1
  incr inverted
}
close $file
if {$adders == 0 || $inverted == 0} {
  error "adder-polarity: $adders adders extracted, $inverted with inverted inputs; both must be above zero"
}
techmap -map $::env(FULL_ADDER_MAP)
techmap
opt -fast -purge
abc {*}[concat {*}[lmap lib $::env(CHECK_LIBS) {list -liberty $lib}]]
opt_clean
write_verilog -noattr $work/mapped.v
set kit_adders [llength [tee -q -s result.string select -list t:FAx1_ASAP7_75t_L]]
set inverters [llength [tee -q -s result.string select -list t:INV*]]
puts "adder-polarity: $adders adders extracted, $inverted with inverted inputs; $kit_adders kit adders and $inverters inverters mapped"

# proof: the mapped netlist, with the kit cells' Liberty functions, against the RTL
design -reset
read_slang {*}$::env(CHECK_RTL) --top $top
synth -flatten -top $top -run :fine
renames $top gold
design -stash gold
foreach lib $::env(CHECK_LIBS) {
  read_liberty -ignore_miss_func $lib
}
read_verilog $work/mapped.v
hierarchy -top $top
flatten
renames $top gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten -make_outputs gold gate miter
sat -verify -prove trigger 0 miter
puts "adder-polarity: the mapped netlist equals the RTL"
