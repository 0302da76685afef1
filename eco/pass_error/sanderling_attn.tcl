# Pass error flag on spares. The decoder's two registers are the flops of
# cluster c11r3, 11 um from u_decode.first_pass, with gates of c11r3 and
# c10r3. The unload sequencer's copy is a flop of c10r1, 13 um from
# u_unload.head[0], and bit 61 joins the merge register's input through
# gates of c10r0, 14 um from u_unload.merged[61]. A spare flop gives only
# QN, so each register's state is read inverted from its chain net.

# error_seen: cleared by reset and capture, set by a decode error
# capture = (use_qload & beat_last & ~first_pass) | (use_tail & beat_last & in_tail)
# _16351_ is the sequencer's error input, rst & error
take_spare spare_c11r3_flop_0
take_spare spare_c11r3_flop_1
take_spare spare_c11r3_aoi21_0
take_spare spare_c11r3_inv_0
take_spare spare_c11r3_inv_1
take_spare spare_c11r3_nor2_0
take_spare spare_c11r3_nor2_1
take_spare spare_c11r3_nand2_0
take_spare spare_c11r3_nand2_1
take_spare spare_c10r3_nor2_0
take_spare spare_c10r3_nor2_1
take_spare spare_c10r3_nand2_0
take_spare spare_c10r3_buf_0

add_net eco_capture_n
add_net eco_capture
add_net eco_error_seen_kept
add_net eco_error_seen_or_n
add_net eco_error_seen_or
add_net eco_error_seen_next
add_net eco_closing_error_kept
add_net eco_closing_error_take_n
add_net eco_closing_error_hold_n
add_net eco_closing_error_next
add_net eco_reset_copy

move_pin spare_c11r3_aoi21_0 A1 _15936_
move_pin spare_c11r3_aoi21_0 A2 _06937_
move_pin spare_c11r3_aoi21_0 B _16263_
move_pin spare_c11r3_aoi21_0 Y eco_capture_n
move_pin spare_c11r3_inv_0 A eco_capture_n
move_pin spare_c11r3_inv_0 Y eco_capture

move_pin spare_c11r3_nor2_0 A _06875_
move_pin spare_c11r3_nor2_0 B spare_c11r3_flop_0.scan
move_pin spare_c11r3_nor2_0 Y eco_error_seen_kept
move_pin spare_c11r3_nor2_1 A eco_error_seen_kept
move_pin spare_c11r3_nor2_1 B _16351_
move_pin spare_c11r3_nor2_1 Y eco_error_seen_or_n
move_pin spare_c11r3_inv_1 A eco_error_seen_or_n
move_pin spare_c11r3_inv_1 Y eco_error_seen_or
move_pin spare_c10r3_nor2_0 A eco_capture
move_pin spare_c10r3_nor2_0 B eco_error_seen_or_n
move_pin spare_c10r3_nor2_0 Y eco_error_seen_next
move_pin spare_c11r3_flop_0 D eco_error_seen_next

# closing_error: at the capture takes error_seen | error, else holds
move_pin spare_c10r3_nor2_1 A _06875_
move_pin spare_c10r3_nor2_1 B spare_c11r3_flop_1.scan
move_pin spare_c10r3_nor2_1 Y eco_closing_error_kept
move_pin spare_c11r3_nand2_0 A eco_capture
move_pin spare_c11r3_nand2_0 B eco_error_seen_or
move_pin spare_c11r3_nand2_0 Y eco_closing_error_take_n
move_pin spare_c11r3_nand2_1 A eco_capture_n
move_pin spare_c11r3_nand2_1 B eco_closing_error_kept
move_pin spare_c11r3_nand2_1 Y eco_closing_error_hold_n
move_pin spare_c10r3_nand2_0 A eco_closing_error_take_n
move_pin spare_c10r3_nand2_0 B eco_closing_error_hold_n
move_pin spare_c10r3_nand2_0 Y eco_closing_error_next
move_pin spare_c11r3_flop_1 D eco_closing_error_next

# reset for the unload sequencer's copy
move_pin spare_c10r3_buf_0 A _06875_
move_pin spare_c10r3_buf_0 Y eco_reset_copy

# head_error: takes closing_error where the head is copied
# net3402 is that load enable, (state == IDLE) & end_event
take_spare spare_c10r1_flop_0
take_spare spare_c10r1_inv_0
take_spare spare_c10r1_nand2_0
take_spare spare_c10r1_oai21_0
take_spare spare_c10r1_nor2_0
take_spare spare_c10r1_nor2_1
add_net eco_head_error
add_net eco_head_error_take_n
add_net eco_head_error_select_n
add_net eco_head_error_next

move_pin spare_c10r1_inv_0 A spare_c10r1_flop_0.scan
move_pin spare_c10r1_inv_0 Y eco_head_error
move_pin spare_c10r1_nand2_0 A net3402
move_pin spare_c10r1_nand2_0 B spare_c11r3_flop_1.scan
move_pin spare_c10r1_nand2_0 Y eco_head_error_take_n
move_pin spare_c10r1_oai21_0 A1 net3402
move_pin spare_c10r1_oai21_0 A2 eco_head_error
move_pin spare_c10r1_oai21_0 B eco_head_error_take_n
move_pin spare_c10r1_oai21_0 Y eco_head_error_select_n
move_pin spare_c10r1_nor2_0 A eco_reset_copy
move_pin spare_c10r1_nor2_0 B eco_head_error_select_n
move_pin spare_c10r1_nor2_0 Y eco_head_error_next
move_pin spare_c10r1_flop_0 D eco_head_error_next

# bit 61 of the merge register on the summary beat
# _00261_ is ~tag_summary[4], _11418_ the merge register's input
take_spare spare_c10r0_nor2_0
take_spare spare_c10r0_inv_0
add_net eco_summary_error
add_net eco_merged_61_n
add_net eco_merged_61

move_pin spare_c10r1_nor2_1 A _00261_
move_pin spare_c10r1_nor2_1 B spare_c10r1_flop_0.scan
move_pin spare_c10r1_nor2_1 Y eco_summary_error
move_pin spare_c10r0_nor2_0 A _11418_
move_pin spare_c10r0_nor2_0 B eco_summary_error
move_pin spare_c10r0_nor2_0 Y eco_merged_61_n
move_pin spare_c10r0_inv_0 A eco_merged_61_n
move_pin spare_c10r0_inv_0 Y eco_merged_61
move_pin u_centre.u_unload.merged\[61\]\$_DFF_P_ D eco_merged_61
