# ECO 1 netlist edits on release 1.0's final database, found by instance and net name
#
# In release 1.0 the decode compares each address bit with the engine number in one XOR (u_config/_398_ to
# _401_, bits 142, 141, 143 and 140), and every product of the configuration decode reads those four nets. Each
# comparison gets an OR with the broadcast term, so every product that acted on an own-address beat now acts on a
# broadcast beat too, and cfg_take becomes the act signal. The slot is emptied by cfg_take without the broadcast
# term, through a new AND ahead of the take OR (_15_), which keeps its cells.

source flow/scripts/settings.tcl
read_db $::env(ECO_START_DB)
set db [ord::get_db]
set block [ord::get_db_block]

proc cell {name master} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "eco: $name not created"
  }
  return $inst
}

proc net {name} {
  set found [[ord::get_db_block] findNet $name]
  if {$found ne "NULL"} {
    return $found
  }
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc pin {inst_name pin_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "eco: no pin $pin_name on $inst_name"
  }
  return $iterm
}

# connect a pin, which must be free, or be on the net that the release gave it when old_net is named
proc connect {inst_name pin_name net_name {old_net ""}} {
  set iterm [pin $inst_name $pin_name]
  set current [$iterm getNet]
  if {$old_net ne ""} {
    if {$current eq "NULL" || [$current getName] ne $old_net} {
      error "eco: $inst_name/$pin_name is not on $old_net"
    }
    $iterm disconnect
  } elseif {$current ne "NULL"} {
    error "eco: $inst_name/$pin_name is already on [$current getName]"
  }
  $iterm connect [net $net_name]
}

# new nets, whose names the release must not hold yet
foreach name {u_config/broadcast u_config/not_broadcast u_config/address_140_equal u_config/address_141_equal
              u_config/address_142_equal u_config/address_143_equal cfg_empty} {
  if {[$block findNet $name] ne "NULL" || [$block findInst $name] ne "NULL"} {
    error "eco: $name is taken"
  }
}

# New cells, in SLVT: they sit between the ring's address bits and the ring output's select, and on the third
# four-lane layout the same cells in LVT left that path at -1.2 ps at SS in sign-off (run record *Outline,
# constants and the clk pin*). Release 1.1 was made with LVT cells at its own commit.
cell u_config/eco_broadcast AND4x1_ASAP7_75t_SL
cell u_config/eco_not_broadcast INVx1_ASAP7_75t_SL
cell u_config/eco_address_140 OR2x2_ASAP7_75t_SL
cell u_config/eco_address_141 OR2x2_ASAP7_75t_SL
cell u_config/eco_address_142 OR2x2_ASAP7_75t_SL
cell u_config/eco_address_143 OR2x2_ASAP7_75t_SL
cell u_config/eco_empty AND2x2_ASAP7_75t_SL

# broadcast address
connect u_config/eco_broadcast A {ring_mid\[140\]}
connect u_config/eco_broadcast B {ring_mid\[141\]}
connect u_config/eco_broadcast C {ring_mid\[142\]}
connect u_config/eco_broadcast D {ring_mid\[143\]}
connect u_config/eco_broadcast Y u_config/broadcast
connect u_config/eco_not_broadcast A u_config/broadcast
connect u_config/eco_not_broadcast Y u_config/not_broadcast

# address comparisons pass a broadcast beat
connect u_config/_401_ Y u_config/address_140_equal u_config/_153_
connect u_config/eco_address_140 A u_config/address_140_equal
connect u_config/eco_address_140 B u_config/broadcast
connect u_config/eco_address_140 Y u_config/_153_
connect u_config/_399_ Y u_config/address_141_equal u_config/_151_
connect u_config/eco_address_141 A u_config/address_141_equal
connect u_config/eco_address_141 B u_config/broadcast
connect u_config/eco_address_141 Y u_config/_151_
connect u_config/_398_ Y u_config/address_142_equal u_config/_150_
connect u_config/eco_address_142 A u_config/address_142_equal
connect u_config/eco_address_142 B u_config/broadcast
connect u_config/eco_address_142 Y u_config/_150_
connect u_config/_400_ Y u_config/address_143_equal u_config/_152_
connect u_config/eco_address_143 A u_config/address_143_equal
connect u_config/eco_address_143 B u_config/broadcast
connect u_config/eco_address_143 Y u_config/_152_

# the slot empties only for an own-address beat
connect _15_ B cfg_empty cfg_take
connect u_config/eco_empty A cfg_take
connect u_config/eco_empty B u_config/not_broadcast
connect u_config/eco_empty Y cfg_empty

# supplies
foreach inst [$block getInsts] {
  if {[string match u_config/eco_* [$inst getName]]} {
    [$inst findITerm VDD] connect [$block findNet VDD]
    [$inst findITerm VSS] connect [$block findNet VSS]
  }
}

# The nets whose pins changed lose their wires here and are routed by the ECO's route step.
set changed {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[string match u_config/eco_* [[$iterm getInst] getName]]} {
      lappend changed [$net getName]
      break
    }
  }
}
set changed [lsort $changed]
foreach name $changed {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $changed] nets to route: $changed"
set file [open $::env(ECO_CHANGED_NETS) w]
puts $file [join $changed \n]
close $file

write_db $::env(ECO_EDIT_DB)
