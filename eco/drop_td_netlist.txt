# DROP_TD written at named nets of release 1.3's routed netlist of the grade
#
# named nets of the base netlist
#   _029016_   CTRL write strobe or logic_reset (the load select of cfg_enable)
#   _006879_   write_data[1], inverted (QN of u_reg_bridge.write_data[1])
#   net3596    logic_reset
#   _020389_   head_data[22], EP at the head of the input buffer
#   _033129_   head_data[23], TD at the head of the input buffer
#   _020480_   an AND of header match terms, cfg_enable among them, whose
#              only load is _053217_/C, the next AND of the match
#   _029014_   address is not CTRL
#   _037494_   read_value[1], inverted
#
# new cells: name, spare type, pin=net ...; nets not named above are new
cell drop_td      flop  SE=_029016_ SI=drop_td_load D=drop_td_hold QN=drop_td_n
cell drop_load    nor2  A=_006879_ B=net3596 Y=drop_td_load
cell drop_hold    inv   A=drop_td_n Y=drop_td_hold
cell drop_armed   nor2  A=_020389_ B=drop_td_n Y=drop_td_armed
cell match_invert inv   A=_020480_ Y=match_terms_n
cell match_kept   aoi21 A1=_033129_ A2=drop_td_armed B=match_terms_n Y=match_terms_kept
cell read_bit1    oai21 A1=_029014_ A2=drop_td_n B=_037494_ Y=read_value_bit1
#
# the register that the new flop is in the RTL
register drop_td u_reg_bridge.cfg_drop_td
#
# existing inputs moved to new nets: instance/pin, new net, old net
move _053217_/C match_terms_kept _020480_
move u_reg_bridge.reg_read_data[1]$_DFFE_PP_/D read_value_bit1 _037495_
