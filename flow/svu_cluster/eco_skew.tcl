# Clock skew edits of the timing ECO
# Two edits on the routed tree, ahead of repair: early leaves of port registers get delay buffers (below),
# and leaves that launch setup misses are clocked earlier.
#
# Launch the late broadcast registers earlier
# The tree builder's trim (cts.tcl) brings every leaf to the mean register arrival, so a leaf that its own
# branch made early is put behind delay buffers, and a deep leaf can stay late. Where a leaf's registers
# launch paths with less than 10 ps of setup slack (in run 011 the unitary broadcast from u_ustore to
# u_lane6, launched 42 ps after the mean behind five delay buffers of about 27 ps each), the leaf is
# clocked earlier: some of its delay buffers are taken out, as many as the worst launch needs at 25 ps
# each, or a leaf without them is fed from one level higher in the tree, and in both cases no more than
# the leaf's registers can spare on their own inputs. Up to three rounds. Hold repair, which runs after
# this, mends the paths that the earlier clock shortens. On the global-route estimate of run 011 this
# took setup at SS from -62.3 to +1.6 ps (3 buffers out, 2 leaves fed higher) and hold at FF from +8.5
# to -28.0 ps before hold repair. Sourced by cts.tcl on the placed tree and by eco.tcl inside the
# incremental global route; it sets
# ::skew_removed, ::skew_hoisted and ::skew_delayed.

set skew_step 25.0
set skew_margin 10.0
set ::skew_removed 0
set ::skew_hoisted 0
set ::skew_leaves {}

# The instance that drives a net, or "" for a port or no driver
proc skew_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# Take out a clock buffer that a leaf fed a level higher has left without loads
# A leaf's driver can be a delay buffer that an earlier round put in front of it: run 016's second ECO round
# fed three input port leaves from above the first round's delay buffers (clkbuf_leaf_69_clk_regs_eco_delay_0
# and two more), which then drove nothing, and the detailed router stopped on their output pins (DRT-0222).
proc skew_drop_unloaded {buffer} {
  set out_net [[$buffer findITerm Y] getNet]
  if {$out_net ne "NULL" && [llength [$out_net getITerms]] > 1} return
  set name [$buffer getName]
  odb::dbInst_destroy $buffer
  if {$out_net ne "NULL"} { odb::dbNet_destroy $out_net }
  puts "skew: $name drove nothing more and was taken out"
}

# Worst setup slack at SS of the paths that end at any of these pins, in ps
proc skew_worst_into {pins} {
  set worst 1e9
  foreach path [find_timing_paths -corner SS -path_delay max -to $pins -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# Port registers clocked far ahead of the mean
# Sign-off wants every register on a port path within 5% of the period (44.45 ps) of the mean register
# clock arrival. The tree's trim can leave a leaf early that its last round gave a branch of its own
# (in run 011 the leaf of four u_st_if st_data registers, 120 ps ahead at SS). Such a leaf gets delay buffers in
# front of it, one for each 25 ps of its registers' mean lead, beside it, as the tree's trim does.
set skew_port_limit 30.0
set ::skew_delayed 0
set port_cells {}
set outputs [all_outputs]
set inputs [all_inputs -no_clocks]
set data_inputs {}
foreach port $inputs {
  if {[get_full_name $port] ni {rst_n scan_en}} { lappend data_inputs $port }
}
foreach cell [concat [get_fanin -to $outputs -startpoints_only -only_cells] [get_fanout -from $data_inputs -endpoints_only -only_cells]] {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst ne "" && $inst ne "NULL"} { dict set port_cells [$inst getName] 1 }
}
lassign [::clock_arrival::measure clk] clock_name arrival_pins arrival_means
set skew_mean [sta::time_sta_ui [dict get $arrival_means SS]]
set port_leaf_offsets {}
dict for {pin times} $arrival_pins {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "" || $iterm eq "NULL"} continue
  if {![dict exists $port_cells [[$iterm getInst] getName]]} continue
  set leaf [skew_driver [$iterm getNet]]
  if {$leaf eq "" || ![string match clkbuf_leaf_* [$leaf getName]]} continue
  dict lappend port_leaf_offsets [$leaf getName] [expr {[sta::time_sta_ui [dict get $times SS]] - $skew_mean}]
}
set ::skew_port_leaves [dict keys $port_leaf_offsets]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
dict for {leaf_name offsets} $port_leaf_offsets {
  set offset [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
  if {$offset >= -$skew_port_limit} continue
  set count [expr {int(-$offset / $skew_step)}]
  set leaf [$block findInst $leaf_name]
  lassign [$leaf getLocation] x y
  puts [format "skew: port leaf %s leads the mean by %.1f ps at SS: %d delay buffers" $leaf_name [expr {-$offset}] $count]
  for {set index 0} {$index < $count} {incr index} {
    set head_input [$leaf findITerm A]
    set input_net [$head_input getNet]
    set name ${leaf_name}_${::eco_tag}_delay_$index
    set buffer [odb::dbInst_create $block $delay_master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $net
    $head_input disconnect
    $head_input connect $net
    incr ::skew_delayed
  }
}
puts "skew: [dict size $port_cells] port registers on [llength $::skew_port_leaves] leaves; $::skew_delayed delay buffers in front of early port register leaves"

# Input port registers clocked late
# The stream and scan inputs have minimum delays of 0 against the mean register clock arrival, so a leaf of
# input port registers that the tree left behind the mean gives their short port paths hold misses (in run
# 013's first tree the u_ld_if leaves sat 4.5 ps behind the mean at SS, and global route read -25.6 ps of
# hold at FF on ld_data). Such a leaf is fed one level higher in the tree while the worst hold slack into
# its registers from the input ports is under 20 ps at FF and their setup can spare 25 ps, and only where
# none of its registers then leads the mean by more than the port leaf limit above (30 ps at SS): the move
# is judged by the clock arrival at the leaf's input against that at the input of the buffer that feeds
# it. Without that bound the step undid the port leaf step: in run 017 each ECO round put a delay buffer in
# front of early u_ld_if and u_st_if leaves (43.7 to 44.9 ps ahead) and then fed those leaves from above
# that buffer again, for their hold from ld_data, and sign-off read 48.2 ps of port skew against 44.45. A
# leaf that is left keeps its hold miss for hold repair, which delays the port paths instead.
set skew_input_hold 20.0
set ::skew_input_hoisted 0
set input_leaves {}
foreach pin [get_fanout -from $data_inputs -endpoints_only] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "" || $iterm eq "NULL"} continue
  set clock_pin [[$iterm getInst] findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
  set leaf [skew_driver [$clock_pin getNet]]
  if {$leaf eq "" || ![string match clkbuf_leaf_* [$leaf getName]]} continue
  dict lappend input_leaves [$leaf getName] $pin
}
# The clock arrival at a pin at SS in ps, from the timer
proc skew_pin_arrival {pin_name clock_name} {
  set pin [get_pins $pin_name]
  if {[llength $pin] != 1} { error "eco_skew.tcl: [llength $pin] pins named $pin_name" }
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times $clock_name SS]} { error "eco_skew.tcl: no clock arrival at SS on $pin_name" }
  return [sta::time_sta_ui [dict get $times $clock_name SS]]
}
# Every register's clock arrival again, since the port leaf step may have delayed some leaves
if {[dict size $input_leaves]} {
  lassign [::clock_arrival::measure clk] clock_name arrival_pins arrival_means
  set skew_mean [sta::time_sta_ui [dict get $arrival_means SS]]
  set leaf_lead {}
  dict for {pin times} $arrival_pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "" || $iterm eq "NULL"} continue
    set leaf [skew_driver [$iterm getNet]]
    if {$leaf eq ""} continue
    set offset [expr {[sta::time_sta_ui [dict get $times SS]] - $skew_mean}]
    set name [$leaf getName]
    if {![dict exists $leaf_lead $name] || $offset < [dict get $leaf_lead $name]} { dict set leaf_lead $name $offset }
  }
}
dict for {leaf_name pins} $input_leaves {
  set hold 1e9
  foreach path [find_timing_paths -corner FF -path_delay min -from $data_inputs -to $pins -group_path_count 1] {
    set hold [expr {min($hold, [get_property $path slack])}]
  }
  if {$hold >= $skew_input_hold} continue
  set setup [skew_worst_into $pins]
  set leaf [$block findInst $leaf_name]
  set driver [skew_driver [[$leaf findITerm A] getNet]]
  if {$setup < 25.0 + $skew_margin || $driver eq "" || ![string match clkbuf_* [$driver getName]]} {
    puts [format "skew: input port leaf %s has %.1f ps of hold at FF, setup %.1f ps: left" $leaf_name $hold $setup]
    continue
  }
  set advance [expr {[skew_pin_arrival $leaf_name/A $clock_name] - [skew_pin_arrival [$driver getName]/A $clock_name]}]
  set earliest [expr {([dict exists $leaf_lead $leaf_name] ? [dict get $leaf_lead $leaf_name] : 0.0) - $advance}]
  if {$earliest < -$skew_port_limit} {
    puts [format "skew: input port leaf %s has %.1f ps of hold at FF, but fed from above %s its earliest register would lead the mean by %.1f ps at SS: left" \
      $leaf_name $hold [$driver getName] [expr {-$earliest}]]
    continue
  }
  set leaf_input [$leaf findITerm A]
  set upper [[$driver findITerm A] getNet]
  $leaf_input disconnect
  $leaf_input connect $upper
  incr ::skew_input_hoisted
  puts [format "skew: input port leaf %s has %.1f ps of hold at FF: fed from %s" $leaf_name $hold [$upper getName]]
  skew_drop_unloaded $driver
}
puts "skew: $::skew_input_hoisted input port register leaves fed a level higher"

# Up to three rounds, since the next worst path may start at another leaf or need more of the same chain
for {set skew_round 0} {$skew_round < 3} {incr skew_round} {
  set removed_before $::skew_removed
  # The data pins of the registers that a leaf drives
proc skew_register_inputs {leaf} {
  set inputs {}
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $leaf} {
      foreach pin_name {D SI} {
        set pin [get_pins -quiet [string map {[ \[ ] \]} "[[$iterm getInst] getName]/$pin_name"]]
        if {[llength $pin]} { lappend inputs $pin }
      }
    }
  }
  return $inputs
}

# The leaves whose registers launch failing setup paths, with the worst slack that each launches
  set launch {}
  foreach path [find_timing_paths -corner SS -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $skew_margin] {
    # The startpoint is the register's output pin; its leaf drives the register's CLK pin
    set start_pin [sta::sta_to_db_pin [get_property $path startpoint]]
    if {$start_pin eq "NULL" || $start_pin eq ""} continue
    set clock_pin [[$start_pin getInst] findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set leaf [skew_driver [$clock_pin getNet]]
    if {$leaf eq "" || ![string match clkbuf_leaf_* [$leaf getName]] || [$leaf getName] in $::skew_port_leaves} continue
    set slack [get_property $path slack]
    set name [$leaf getName]
    if {![dict exists $launch $name] || $slack < [dict get $launch $name]} { dict set launch $name $slack }
  }

  dict for {leaf_name launch_slack} $launch {
    set leaf [$block findInst $leaf_name]
    # The chain of delay buffers in front of the leaf, nearest first
    set chain {}
    set head $leaf
    while {1} {
      set driver [skew_driver [[$head findITerm A] getNet]]
      if {$driver eq "" || ![string match ${leaf_name}_delay_* [$driver getName]]} break
      lappend chain $driver
      set head $driver
    }
    if {![llength $chain]} {
      # A leaf with no delay buffers is fed one level higher in the tree instead, once a round, where its
      # driver is a clock buffer of the tree whose own input comes from another buffer or the clock port
      set driver [skew_driver [[$leaf findITerm A] getNet]]
      if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} continue
      set upper [[$driver findITerm A] getNet]
      if {$upper eq "NULL"} continue
      set inputs [skew_register_inputs $leaf]
      set spare [expr {[llength $inputs] ? [skew_worst_into $inputs] - $skew_margin : 0}]
      set hoist [expr {$spare >= $skew_step}]
      puts [format "skew round $skew_round: %s launches %.1f ps, has no delay buffer, its inputs spare %.1f ps: %s" \
        $leaf_name $launch_slack $spare [expr {$hoist ? "fed from [$upper getName]" : "left"}]]
      if {$hoist} {
        set leaf_input [$leaf findITerm A]
        $leaf_input disconnect
        $leaf_input connect $upper
        skew_drop_unloaded $driver
        incr ::skew_removed
        incr ::skew_hoisted
        if {$leaf_name ni $::skew_leaves} { lappend ::skew_leaves $leaf_name }
      }
      continue
    }
    # What the leaf's registers can spare on their own inputs
    set inputs [skew_register_inputs $leaf]
    set spare [expr {[llength $inputs] ? [skew_worst_into $inputs] - $skew_margin : 0}]
    set needed [expr {int(ceil((-$launch_slack + $skew_margin) / $skew_step))}]
    set allowed [expr {max(0, int(floor($spare / $skew_step)))}]
    set count [expr {min($needed, $allowed, [llength $chain])}]
    puts [format "skew round $skew_round: %s launches %.1f ps, has %d delay buffers, its inputs spare %.1f ps: %d taken out" \
      $leaf_name $launch_slack [llength $chain] $spare $count]
    # Take out the buffers nearest the leaf: each one's loads move to its input net
    foreach buffer [lrange $chain 0 [expr {$count - 1}]] {
      set in_net [[$buffer findITerm A] getNet]
      set out_net [[$buffer findITerm Y] getNet]
      set loads {}
      foreach iterm [$out_net getITerms] {
        if {[$iterm getInst] ne $buffer} { lappend loads $iterm }
      }
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $in_net
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $out_net
      incr ::skew_removed
    }
    if {$count && $leaf_name ni $::skew_leaves} { lappend ::skew_leaves $leaf_name }
  }
  if {$::skew_removed == $removed_before} break
}
puts "skew: [expr {$::skew_removed - $::skew_hoisted}] clock delay buffers taken out and $::skew_hoisted leaves fed a level higher, at [llength $::skew_leaves] leaves"
