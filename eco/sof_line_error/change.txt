# An sof taken as an ordinary pixel raises the input line error (release 1.2)
#
# Patched RTL: line_error <= ~flush & load_real & ((head_eol != last_column) | (head_sof & ~frame_begin)).
# A pixel is only taken outside a line and outside its stream's frame when it begins a frame, so for a
# taken pixel "sof & ~frame_begin" is "sof & (line_open | in_frame[stream])". The base netlist has
#   _02606_ = ~line_open & ~in_frame[stream]   (_17276_/A1, inside take_pixel)
#   _02620_ = ~load_real                        (_17282_/Y)
#   net5210 = flush                             (_17501_/A, a fanout buffer of u_chan_config.flush)
#   _05114_ = the old line_error next state      (the register's D)
# and the new next state is old | (sof & (line_open | in_frame[stream]) & load_real & ~flush):
#   taken_in_frame = nor2(_02606_, _02620_)                 = (line_open | in_frame[stream]) & load_real
#   sof_in_frame   = nand2(taken_in_frame, sof)
#   old_error_n    = inv(_05114_)
#   next_error     = o21ai(sof_in_frame, flush, old_error_n) = old | (~sof_in_frame & ~flush)
# All four come from cluster spare07, the nearest free spare of each kind, 94 to 249 um from their nets.

gate taken_in_frame nor2 spare07_nor2_0
gate sof_in_frame nand2 spare07_nand2_0
gate old_error_n inv spare07_inv_0
gate next_error o21ai spare07_o21ai_0

net eco_sof_taken
net eco_sof_taken_n
net eco_line_error_n
net eco_line_error_next

connect taken_in_frame/A @_17276_/A1
connect taken_in_frame/B @_17282_/Y
connect taken_in_frame/Y eco_sof_taken

connect sof_in_frame/A eco_sof_taken
connect sof_in_frame/B @u_chan_input.fifo_head[20]$_DFFE_PP_/Q
connect sof_in_frame/Y eco_sof_taken_n

connect old_error_n/A @u_chan_input.line_error$_DFF_PN0_/D
connect old_error_n/Y eco_line_error_n

connect next_error/A1 eco_sof_taken_n
connect next_error/A2 @_17501_/A
connect next_error/B1 eco_line_error_n
connect next_error/Y eco_line_error_next

connect u_chan_input.line_error$_DFF_PN0_/D eco_line_error_next
