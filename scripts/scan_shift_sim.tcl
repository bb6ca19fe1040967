# Scan chain trace and netlist

# Read the database
set db_file $::env(SCAN_DB)
if {![file exists $db_file]} { error "no database $db_file" }
read_db $db_file
set block [ord::get_db_block]
puts "read $db_file ([llength [$block getInsts]] instances)"

# Leave out cells without signal pins
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {$signals == 0} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
puts "wrote $::env(SCAN_NETLIST)"

# Read the lane's chain table, which a top's chains pass through
set lane_chains {}
if {[info exists ::env(SCAN_LANE_CHAINS)]} {
  set table [open $::env(SCAN_LANE_CHAINS)]
  foreach line [split [read $table] "\n"] {
    if {[regexp {^chain (\d+) flops (\d+) inverters (\d+)} $line -> chain flops inverters]} {
      dict set lane_chains $chain [list $flops $inverters]
    }
  }
  close $table
}

proc is_repeater {master} {
  return [regexp {^(BUF|INV|HB|CKINV)} [$master getName]]
}

# Find the next chain element behind a net
# Buffers and inverters are passed through and inverters counted. The element is the one SI pin, lane
# scan_in pin or scan_out port among the loads, since the other loads of a chain net are functional.
proc next_element {net} {
  set found {}
  set nets [list [list $net 0]]
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net inverters
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm $inverters]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        if {[string match scan_in* $pin]} { lappend found [list lane $iterm $inverters] }
      } elseif {$pin eq "SI"} {
        lappend found [list flop $inst $inverters]
      } elseif {[is_repeater $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            set flip [string match *INV* [$master getName]]
            lappend nets [list [$output getNet] [expr {$inverters + $flip}]]
          }
        }
      }
    }
  }
  if {[llength $found] != 1} {
    error "net [$net getName] leads to [llength $found] chain elements"
  }
  return [lindex $found 0]
}

# Walk every chain from its scan_in port
set report [open $::env(SCAN_CHAINS) w]
set chained {}
set total_flops 0
foreach bterm [lsort -dictionary [lmap term [$block getBTerms] {$term getName}]] {
  if {![regexp {^scan_in\[(\d+)\]$} $bterm -> chain]} continue
  set net [[$block findBTerm $bterm] getNet]
  set flops 0
  set own_flops 0
  set inverters 0
  set lane_text ""
  while {1} {
    lassign [next_element $net] kind object passed
    incr inverters $passed
    if {$kind eq "port"} {
      set out_name [$object getName]
      break
    } elseif {$kind eq "flop"} {
      if {[dict exists $chained [$object getName]]} { error "flop [$object getName] is on two chains" }
      dict set chained [$object getName] $chain
      incr flops
      incr own_flops
      set net [[$object findITerm QN] getNet]
    } else {
      set lane [$object getInst]
      regexp {\[(\d+)\]} [[$object getMTerm] getName] -> lane_chain
      if {![dict exists $lane_chains $lane_chain]} { error "no lane chain table entry for chain $lane_chain" }
      lassign [dict get $lane_chains $lane_chain] lane_flops lane_inverters
      # Top chain 2k+c runs through lane k's chain c
      set expected "u_lane[expr {$chain / 2}]/[expr {$chain % 2}]"
      if {"[$lane getName]/$lane_chain" ne $expected} {
        error "chain $chain passes [$lane getName] chain $lane_chain, expected $expected"
      }
      set lane_text " lane [$lane getName] lane_chain $lane_chain lane_flops $lane_flops"
      incr flops $lane_flops
      incr inverters $lane_inverters
      set net [[$lane findITerm "scan_out\[$lane_chain\]"] getNet]
    }
    if {$net eq "NULL"} { error "chain $chain ends on an unconnected output" }
  }
  if {$out_name ne "scan_out\[$chain\]"} { error "scan_in\[$chain\] reaches $out_name" }
  if {$lane_text ne ""} { append lane_text " top_flops $own_flops" }
  set parity [expr {($flops + $inverters) % 2}]
  puts $report "chain $chain flops $flops inverters $inverters parity $parity$lane_text"
  puts "chain $chain: $flops flops, $inverters inverters, parity $parity$lane_text"
  incr total_flops $own_flops
}
close $report

# Check that every scan flop is on a chain
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} { incr scan_flops }
}
puts "scan flops in the database: $scan_flops, on chains: $total_flops"
if {$scan_flops != $total_flops} { error "[expr {$scan_flops - $total_flops}] scan flops are on no chain" }
