# Synthesis hook, run after the sources are read (SYNTH_CANONICALIZE_TCL)
# Keep the configuration decoder's state encoding. Yosys's FSM pass recoded u_cfg_decoder.state_q one-hot
# in runs 008 and 009 and kept an unnamed binary copy of it that fed only open_q's condition, so the final
# netlist's open_q had no partner in the RTL for the sign-off rtl check. With the encoding kept, state_q
# keeps its name and its three flops.
select -assert-count 1 svu_cfg_decoder*/w:state_q
setattr -set fsm_encoding {"none"} svu_cfg_decoder*/w:state_q

# Keep each lane's own feed registers
# The sequencer's ctl_ registers, the unitary broadcast's ub_ registers and the lane reset register hold
# one copy for each lane, so that a short wire reaches each lane's pins (the wire plan of the specification,
# section Top floorplan). wreduce and opt_merge fold copies with the same input into one flop for all eight
# lanes, so the copies are mapped to single-bit flops here and kept.
set feed_registers {
  svu_pass_seq {ctl_start ctl_op ctl_t0 ctl_t1 ctl_ls_slot ctl_side ctl_hold ctl_abort}
  svu_ustore   {ub_valid_q ub_data_q}
  svu_cluster  {lane_rst_q}
}
set feed_bits 0
foreach {module wires} $feed_registers {
  foreach wire $wires {
    select -set feed_copy ${module}*/w:$wire %ci1:+\[Q\] ${module}*/t:\$*dff* %i
    select -assert-min 1 @feed_copy
    simplemap @feed_copy
    select -set feed_bit ${module}*/w:$wire %ci1:+\[Q\] ${module}*/t:\$_*DFF* %i
    select -assert-min 8 @feed_bit
    setattr -set keep 1 @feed_bit
    incr feed_bits [llength [tee -q -s result.string select -list @feed_bit]]
  }
}

# Keep the hub's reset register apart from the lane reset copies, which share its input
select -set hub_reset svu_cluster*/w:rst_hub_q %ci1:+\[Q\] svu_cluster*/t:\$*dff* %i
select -assert-count 1 @hub_reset
setattr -set keep 1 @hub_reset
puts "feed register bits kept: $feed_bits"
