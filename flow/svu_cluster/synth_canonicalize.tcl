# Synthesis hook, run after the sources are read (SYNTH_CANONICALIZE_TCL)
# Keep the configuration decoder's state encoding. Yosys's FSM pass recoded u_cfg_decoder.state_q one-hot
# in runs 008 and 009 and kept an unnamed binary copy of it that fed only open_q's condition, so the final
# netlist's open_q had no partner in the RTL for the sign-off rtl check. With the encoding kept, state_q
# keeps its name and its three flops.
select -assert-count 1 svu_cfg_decoder*/w:state_q
setattr -set fsm_encoding {"none"} svu_cfg_decoder*/w:state_q
