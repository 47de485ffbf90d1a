# Monitor mode on release 1.2's layout, from its spare cells in metal alone

# PENDING MONITOR (u_config.pending_monitor)
# Spare flop of cluster 14, spliced into chain 2 ahead of u_config.frame_emissivity[13], on
# that flop's ungated leaf. D = hold ? Q : (!reset & payload[1]), where _20773_ is the hold term
# of pending_tracker_enable (no reset and no CONTROL write).
cell pending dff spare_c14_dff_0
cell pending_mux mux2 spare_c14_mux2_0
cell pending_load nor2 spare_c12_nor2_0
net u_config.pending_monitor
net u_config.pending_monitor_n
net eco_pending_next
net eco_pending_load
connect pending CLK clknet_leaf_130_clknet_trunk_5
connect pending SCE net6467
connect pending SCD u_config.frame_emissivity\[15\]
connect u_config.frame_emissivity\[13\]$_DFFE_PP_ SCD u_config.pending_monitor
connect pending Q u_config.pending_monitor
connect pending Q_N u_config.pending_monitor_n
connect pending_load A u_config.reset$_DFF_P__copy1_q
connect pending_load B _03330_
connect pending_load Y eco_pending_load
connect pending_mux A0 eco_pending_load
connect pending_mux A1 u_config.pending_monitor
connect pending_mux S _20773_
connect pending_mux X eco_pending_next
connect pending D eco_pending_next

# FRAME MONITOR (u_config.frame_monitor)
# Spare flop of cluster 16, spliced into chain 0 ahead of u_ingress.flush_count_q[0], on that
# flop's ungated leaf. net5695 is high when there is neither a reset nor an accepted start.
cell frame dff spare_c16_dff_0
cell frame_mux mux2 spare_c16_mux2_0
cell frame_load nor2 spare_c14_nor2_0
net u_config.frame_monitor
net u_config.frame_monitor_n
net eco_frame_next
net eco_frame_load
connect frame CLK clknet_leaf_138_clknet_trunk_5
connect frame SCE net6646
connect frame SCD u_ingress.flush_count_q\[1\]
connect u_ingress.flush_count_q\[0\]$_DFFE_PP_ SCD u_config.frame_monitor
connect frame Q u_config.frame_monitor
connect frame Q_N u_config.frame_monitor_n
connect frame_load A u_config.reset$_DFF_P__copy1_q
connect frame_load B u_config.pending_monitor_n
connect frame_load Y eco_frame_load
connect frame_mux A0 eco_frame_load
connect frame_mux A1 u_config.frame_monitor
connect frame_mux S net5695
connect frame_mux X eco_frame_next
connect frame D eco_frame_next

# PHASE START
# The tracker's phases start on frame_update (_00795_) or at the end of a complete frame
# without FRAMING whose MONITOR is 1.
cell monitor_open nor2 spare_c16_nor2_0
cell phase_start ao21 spare_c19_ao21_0
net eco_monitor_open
net eco_phase_start
connect monitor_open A u_ingress.framing_q
connect monitor_open B u_config.frame_monitor_n
connect monitor_open Y eco_monitor_open
connect phase_start A1 u_ingress.complete_q
connect phase_start A2 eco_monitor_open
connect phase_start B1 _00795_
connect phase_start X eco_phase_start
move-loads _00795_ eco_phase_start _22383_/A_N _22385_/B1

# REPORT HOLD
# _00796_ is low where the report keeps the shift. It gains the update phase (_00971_ low)
# of a frame whose MONITOR is 1 and whose tracker enable is 0 (_20701_ is its inverse).
cell report_monitor nand2 spare_c16_nand2_0
cell report_hold oai21 spare_c18_oai21_0
cell report_keep inv spare_c19_inv_0
net eco_report_fixed
net eco_report_monitor
net eco_report_hold
connect report_monitor A u_config.frame_monitor
connect report_monitor B _20701_
connect report_monitor Y eco_report_monitor
connect _21118_ X eco_report_fixed
connect report_hold A1 _00971_
connect report_hold A2 eco_report_monitor
connect report_hold B1 eco_report_fixed
connect report_hold Y eco_report_hold
connect report_keep A eco_report_hold
connect report_keep Y _00796_

# SCAN CHAINS
# Release 1.2's chains are 442, 447, 451, 440, 437, 439, 443 and 452 flops long.
chain 0 443
chain 1 447
chain 2 452
chain 3 440
chain 4 437
chain 5 439
chain 6 443
chain 7 452
