# unchanged paths of the original
check	rank	startpoint	endpoint	end_edge	slack_ps	note	route
slow/max	1	u_queue.read_pointer[1]$_SDFFE_PN0P_/QN	u_engine.u1_window[12]$_DFF_P_/D	rise	42.69	kept	u_queue.read_pointer[1]$_SDFFE_PN0P_/QN u_engine.u1_window[12]$_DFF_P_/D
slow/max	2	l0_redirect_ptr[8]$_DFF_P_/QN	u_history.g_table[7].index_fold[1]$_SDFF_PN0_/D	rise	43.14	kept	l0_redirect_ptr[8]$_DFF_P_/QN u_history.g_table[7].index_fold[1]$_SDFF_PN0_/D
fast/min	1	g_table[2].u_tile.u_buffer.g_entry[0].word[58]$_DFF_P_/QN	g_table[2].u_tile.u_bank0.u_ram/wd_in[58]	fall	1.07	kept	g_table[2].u_tile.u_buffer.g_entry[0].word[58]$_DFF_P_/QN g_table[2].u_tile.u_bank0.u_ram/wd_in[58]
fast/min	2	scan_in[8]	g_table[4].u_tile.u3_held_word[63]$_DFF_P_/SI	fall	1.60	kept	scan_in[8] g_table[4].u_tile.u3_held_word[63]$_DFF_P_/SI
fast/max	1	redir_valid	u_push_gate.u_icg/ENA	rise	410.68	kept	redir_valid u_push_gate.u_icg/ENA
