_07996_
_08045_
_08049_
_08051_
_08059_
_08064_
_08106_
_09899_
_09907_
_10032_
eco_coef_flag_1
eco_coef_keep_14
eco_coef_keep_less_11
eco_coef_keep_less_12
eco_coef_keep_less_13
eco_coef_next_15
eco_coef_set_10
eco_coef_set_8
eco_coef_set_9
eco_u_apb_prdata_0_3
eco_u_apb_prdata_0_term_2
eco_u_apb_prdata_1_4
eco_u_handshake_core_resp_rdata_1_7
eco_u_handshake_core_resp_rdata_1_term_5
eco_u_handshake_core_resp_rdata_1_term_6
net1522
scan_spare_sequencer2_SDFHx1_0
spare_low_reduction1
spare_low_sequencer2
