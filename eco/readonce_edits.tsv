register	pin	edit	term	next state in the patched RTL
u_snoop.make_invalid	D	d_pin	snoop_decode	(ace_acsnoop == MAKE_INVALID) | (ace_acsnoop == READ_ONCE)
u_snoop.write_tags	D	d_pin	not_readonce	(stage == MERGE) & !race_fill_wait & merge_hit & !readonce
u_snoop.ace_crresp[2]	D	d_pin	not_readonce_hit	acting ? (tag_hit ? tag_transfer & !readonce : wb_transfer & wb_pass_dirty) : ace_crresp[2]
u_snoop.ace_crresp[0]	D	qualifier	discard	acting ? (tag_hit ? tag_transfer : wb_transfer) : ace_crresp[0]
u_snoop.read_data	D	qualifier	discard	!race_fill_wait & merge_dirty & !discard in MERGE, acting & tag_transfer in ACT
u_snoop.from_tags	D	qualifier	discard	acting ? tag_transfer : from_tags
u_snoop.from_wb	D	qualifier	discard	acting ? wb_transfer : from_wb
u_snoop.cancel_pending	D	qualifier	discard	cleared by wb_cancel, else acting ? wb_transfer & wb_pass_dirty : cancel_pending
u_snoop.cd_busy	D	qualifier	discard	acting ? tag_transfer | wb_transfer : cd_busy, cleared after the last CD beat
u_writeback_buffer.state[0]	D	qualifier	discard	entry 0 state, bit 0, freed by snoop_cancel (wb_cancel)
u_writeback_buffer.state[1]	D	qualifier	discard	entry 0 state, bit 1, freed by snoop_cancel (wb_cancel)
u_writeback_buffer.state[3]	D	qualifier	discard	entry 1 state, bit 0, freed by snoop_cancel (wb_cancel)
u_writeback_buffer.state[4]	D	qualifier	discard	entry 1 state, bit 1, freed by snoop_cancel (wb_cancel)
u_writeback_buffer.u_snoop_gate.u_cell	GATE	qualifier	discard	clock gate enable of the entry read, snoop_read (wb_read)
