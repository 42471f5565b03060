# Scan chains of a database, traced back from each scan_out, written as a table for the shift bench

read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# The walk crosses buffers, hold buffers and inverters that repair may have put on a hop.
proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers $iterm }
  }
  if {[llength $drivers] != 1} { return [list none "[llength $drivers] drivers"] }
  return [list pin [lindex $drivers 0]]
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { lappend inputs $iterm }
  }
  return $inputs
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { dict set flops [$inst getName] -1 }
}

set chains 0
while {[$block findBTerm "scan_out\[$chains\]"] ne "NULL"} { incr chains }
if {$chains == 0} {
  error "no scan_out ports in [$block getName]"
}

set errors {}
set table {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set length 0
  set inversions 0
  set buffers 0
  set broken ""
  while {$broken eq ""} {
    if {$net eq "NULL"} {
      set broken "an open input"
      break
    }
    lassign [driver_of $net] kind driver
    if {$kind eq "port"} {
      if {$driver ne "scan_in\[$chain\]"} { set broken "port $driver" }
      break
    }
    if {$kind ne "pin"} {
      set broken "net [$net getName] with $driver"
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set pin [[$driver getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "QN"} {
      if {[dict get $flops [$inst getName]] >= 0} {
        set broken "[$inst getName] met twice"
        break
      }
      dict set flops [$inst getName] $chain
      incr length
      incr inversions
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master -> kind] && [llength [signal_inputs $inst]] == 1} {
      if {[string match *INV $kind]} { incr inversions }
      incr buffers
      set net [[lindex [signal_inputs $inst] 0] getNet]
    } else {
      set broken "[$inst getName] ($master/$pin)"
    }
  }
  if {$broken ne ""} {
    lappend errors "chain $chain: traced back $length flip-flops from scan_out to $broken"
    continue
  }
  puts [format "chain %d: %d flip-flops, %d buffers or inverters, %s" $chain $length $buffers \
    [expr {$inversions % 2 ? "inverting" : "not inverting"}]]
  lappend table [list $chain $length [expr {$inversions % 2}]]
}

set unchained 0
dict for {name chain} $flops {
  if {$chain < 0} { incr unchained }
}
if {$unchained} {
  lappend errors "$unchained of [dict size $flops] scan flip-flops are in no chain"
}
foreach error $errors { puts "ERROR $error" }
if {[llength $errors]} {
  exit 1
}

# one line a chain: number, length, 1 where scan_out is the inverse of the bit shifted in
set file [open $::env(SCAN_TABLE) w]
foreach row $table { puts $file [join $row " "] }
close $file
puts "[dict size $flops] scan flip-flops in $chains chains, table in $::env(SCAN_TABLE)"
