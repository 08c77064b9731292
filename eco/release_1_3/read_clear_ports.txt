# port of teq_read_clear_logic, register pin, register; an input takes the
# net on the pin, an output takes the pin over
running_n            QN  reset_mid[1]
valid_n              QN  u_status.in_valid
opcode_n[3:0]        QN  u_status.in_opcode[3:0]
address_n[5:0]       QN  u_status.in_addr[5:0]
waiting_n[3:0]       QN  u_status.waiting[3:0]
sent_n               QN  u_status.in_sent
delivered_n          QN  u_status.in_delivered
dropped_n            QN  u_status.in_dropped
aborted_n[1:0]       QN  u_status.in_aborted[1:0]
frame_n              QN  u_status.in_frame
stray_n              QN  u_status.in_stray
idle_n[1:0]          QN  u_decoder.u_arbiter.idle[1:0]
lms_n                QN  u_adapter.applied
stall_n[7:0]         QN  u_status.in_stall[7:0]
finished_n[7:0]      QN  u_status.in_finished[7:0]
wait_n[7:0]          QN  u_status.in_wait[7:0]
cfg_errors_n[15:0]   QN  u_status.cfg_errors[15:0]
count_old[15:0]      D   u_status.delivered[15:0]
count_old[31:16]     D   u_status.dropped[15:0]
count_old[47:32]     D   u_status.aborted[15:0]
count_old[63:48]     D   u_status.frames[15:0]
count_old[79:64]     D   u_status.stray[15:0]
count_old[95:80]     D   u_status.decoder_idle[15:0]
count_old[111:96]    D   u_status.pass2_stalls[15:0]
count_old[127:112]   D   u_status.lms_updates[15:0]
count_old[143:128]   D   u_status.cfg_errors[15:0]
count_old[159:144]   D   u_status.blk_finished[15:0]
count_old[175:160]   D   u_status.sample_waits[15:0]
waiting_old[3:0]     D   u_status.waiting[3:0]
reply_valid_old      D   u_status.reply_valid
count_next[15:0]     D   u_status.delivered[15:0]
count_next[31:16]    D   u_status.dropped[15:0]
count_next[47:32]    D   u_status.aborted[15:0]
count_next[63:48]    D   u_status.frames[15:0]
count_next[79:64]    D   u_status.stray[15:0]
count_next[95:80]    D   u_status.decoder_idle[15:0]
count_next[111:96]   D   u_status.pass2_stalls[15:0]
count_next[127:112]  D   u_status.lms_updates[15:0]
count_next[143:128]  D   u_status.cfg_errors[15:0]
count_next[159:144]  D   u_status.blk_finished[15:0]
count_next[175:160]  D   u_status.sample_waits[15:0]
waiting_next[3:0]    D   u_status.waiting[3:0]
reply_valid_next     D   u_status.reply_valid
