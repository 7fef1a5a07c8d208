# ECO 2 on the netlist of release 2.1, one line a cell. A pin is given as
# NAME=SOURCE, where SOURCE is an existing instance pin (the net on it in
# release 2.1) or a new net (eco2_*). "move" puts an existing input pin on
# a new net. Registers have QN only, so the nets read here are inverted:
# busy_n, op1_n, finish_n, nat_en_n.

# TRANSLATION INTERLOCK
# interlock = running | open, running = cmd_busy & cmd_op_q[1]
gate interlock OAI21 A1=u_core.cmd_busy$_DFFE_PP_/QN A2=u_core.cmd_op_q[1]$_DFFE_PP_/QN B=eco2_clear_open_n Y=eco2_interlock
gate nat_allowed_n OR2 A=cfg_core[1]$_DFF_P_/QN B=eco2_interlock Y=eco2_nat_allowed_n
move remap5030/B eco2_nat_allowed_n

# clear_open next = interlock & ~(cmd_op_q[1] & cmd_finish); _39495_ gives ~cmd_finish
gate clear_stop_n OR2 A=u_core.cmd_op_q[1]$_DFFE_PP_/QN B=_39495_/Y Y=eco2_clear_stop_n
gate clear_open_d AND2 A=eco2_interlock B=eco2_clear_stop_n Y=eco2_clear_open_d
flop clear_open SDFH clock=u_core.cmd_busy$_DFFE_PP_/CLK D=eco2_clear_open_d QN=eco2_clear_open_n

# ID REVISION 2
# _35870_ decodes word 0. Bit 0 is forced low there and bit 1 high; the
# other input of each output NOR2 is low whenever a read is under way.
gate id_bit0 OR2 A=_35895_/B B=_35870_/Y Y=eco2_id_bit0
move _35895_/B eco2_id_bit0
gate word0_n INV A=_35870_/Y Y=eco2_word0_n
gate id_bit1 AND2 A=_35918_/B B=eco2_word0_n Y=eco2_id_bit1
move _35918_/B eco2_id_bit1
