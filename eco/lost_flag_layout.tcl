# ============================================================================
# lost_flag_layout.tcl    Lost-reply flag from spare cells
# ============================================================================

# lost_since_last <= lost | (lost_since_last & ~report_store), with
# lost = event_timeout | event_discarded, as two NAND gates behind a NOR:
#   lost_n      = NOR(event_discarded, event_timeout)      group g35
#   hold_n      = NAND(lost_since_last, store_n)           group g63
#   next        = NAND(lost_n, hold_n)                     group g63
# The event registers stand 490 um apart and 1,000 um from the report FIFO,
# so the NOR sits between them and its output crosses on the group's buffer.

# Sources in the base
set discarded [eco_pin_net {u_control.event_discarded$_DFF_PN0_} Q]
set timeout   [eco_pin_net {u_control.event_timeout$_DFF_PN0_} Q]
set write     [eco_pin_net {u_tracker.fifo_write$_DFF_PN0_} Q]
set ready     [eco_pin_net {u_report.host_ready$_DFF_PN0_} Q]
set store_n   [eco_gate_output *__nand2_* [list $write $ready]]
set reset     [eco_pin_net {u_control.overrun_since_last$_DFFE_PN0P_} RESET_B]

# Loss events
set lost_near [eco_new_net u_control.lost_n_near]
set lost_n    [eco_new_net u_control.lost_n]
eco_connect spare_g35_nor0 A $discarded
eco_connect spare_g35_nor0 B $timeout
eco_connect spare_g35_nor0 Y $lost_near
eco_connect spare_g35_buf0 A $lost_near
eco_connect spare_g35_buf0 X $lost_n

# Flag register on the ungated branch, beside overrun_since_last
set flag   [eco_new_net u_control.lost_since_last]
set hold_n [eco_new_net u_control.lost_hold_n]
set next   [eco_new_net u_control.lost_next]
eco_connect spare_g63_nand0 A $flag
eco_connect spare_g63_nand0 B $store_n
eco_connect spare_g63_nand0 Y $hold_n
eco_connect spare_g63_nand1 A $lost_n
eco_connect spare_g63_nand1 B $hold_n
eco_connect spare_g63_nand1 Y $next
eco_connect spare_g63_dff0 D $next
eco_connect spare_g63_dff0 Q $flag
eco_connect spare_g63_dff0 RESET_B $reset
eco_connect spare_g63_dff0 CLK [eco_nearest_leaf ungated_leaf_* spare_g63_dff0]
eco_scan_insert spare_g63_dff0

# Report word 0 bit 33 of the four FIFO entries, which held a constant
foreach entry {0 1 2 3} {
    eco_connect "u_report.first_word\\\[$entry\\\]\\\[33\\\]\$_DFFE_PP_" D $flag
}
