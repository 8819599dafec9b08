# =============================================================================
# logic.txt : gates of the CTRL.PLAIN change on 2.0's netlist
# =============================================================================
# gate NAME KIND PIN=NET ... [near=X,Y] | what it does
# move INSTANCE PIN NET | what it does
#
# Nets named _n_ or netN are 2.0's, chosen for their function and because
# their wires stay on M1 to M4; eco2_* nets are new. Registers store the true
# value and give only QN, like every register of 2.0.

# -----------------------------------------------------------------------------
# PLAIN registers, loaded from a CTRL write answered OKAY
# -----------------------------------------------------------------------------
gate plain_resp    NAND2 A=_036450_ B=_064845_ Y=eco2_ctrl_resp_n | write_state[1] and wr_addr CTRL
gate plain_okay    NAND2 A=_021942_ B=_000004_ Y=eco2_ctrl_okay_n | write_state[0] and bresp[1] low
gate plain_state   NOR2  A=eco2_ctrl_resp_n B=eco2_ctrl_okay_n Y=eco2_ctrl_state | response state of a CTRL write
gate plain_load_n  NAND2 A=eco2_ctrl_state B=_000003_ Y=eco2_plain_load_n | load of PLAIN, low active, bresp[0] low
gate plain_load    INV   A=eco2_plain_load_n Y=eco2_plain_load | load of PLAIN
gate plain_take    NAND2 A=eco2_plain_load B=_029664_ Y=eco2_plain_take_n | load out of cfg reset, low active
gate plain_keep    NAND2 A=eco2_plain_load_n B=_029664_ Y=eco2_plain_keep_n | hold out of cfg reset, low active
gate plain_next0   OAI22 A1=eco2_plain_take_n A2=_000568_ B1=eco2_plain_keep_n B2=eco2_plain_n[0] Y=eco2_plain_d[0] | next PLAIN[0] from wr_data[4]
gate plain_next1   OAI22 A1=eco2_plain_take_n A2=_000569_ B1=eco2_plain_keep_n B2=eco2_plain_n[1] Y=eco2_plain_d[1] | next PLAIN[1] from wr_data[5]
gate plain_next2   OAI22 A1=eco2_plain_take_n A2=_000570_ B1=eco2_plain_keep_n B2=eco2_plain_n[2] Y=eco2_plain_d[2] | next PLAIN[2] from wr_data[6]
gate plain_next3   OAI22 A1=eco2_plain_take_n A2=_000571_ B1=eco2_plain_keep_n B2=eco2_plain_n[3] Y=eco2_plain_d[3] | next PLAIN[3] from wr_data[7]
gate plain_reg0    SDFH  D=eco2_plain_d[0] QN=eco2_plain_n[0] | register u_csr.plain[0]
gate plain_reg1    SDFH  D=eco2_plain_d[1] QN=eco2_plain_n[1] | register u_csr.plain[1]
gate plain_reg2    SDFH  D=eco2_plain_d[2] QN=eco2_plain_n[2] | register u_csr.plain[2]
gate plain_reg3    SDFH  D=eco2_plain_d[3] QN=eco2_plain_n[3] | register u_csr.plain[3]

# -----------------------------------------------------------------------------
# CTRL and ID read values
# -----------------------------------------------------------------------------
# Each changed bit of axil_rdata takes its 2.0 next value and adds or removes
# the term of a read of CTRL or ID. Bit 1's last net runs on M5, so its
# change sits ahead of the hold buffer that drives it.
gate read_wait     INV   A=_036443_ Y=eco2_read_wait | no read to answer
gate read_take     NOR2  A=eco2_read_wait B=_022206_ Y=eco2_read_take | read answered, out of cfg reset
gate read_ctrl     NAND2 A=eco2_read_take B=_079731_ Y=eco2_read_ctrl_n | read of CTRL answered, low active
gate read_id       NAND2 A=eco2_read_take B=_064746_ Y=eco2_read_id_n | read of ID answered, low active
gate rdata4_old    INV   A=net40623 Y=eco2_rdata_old_n[4] | 2.0 next value of rdata[4], inverted
gate rdata4_next   OAI21 A1=eco2_read_ctrl_n A2=eco2_plain_n[0] B=eco2_rdata_old_n[4] Y=eco2_rdata_d[4] | rdata[4] with PLAIN[0]
gate rdata5_old    INV   A=net40578 Y=eco2_rdata_old_n[5] | 2.0 next value of rdata[5], inverted
gate rdata5_next   OAI21 A1=eco2_read_ctrl_n A2=eco2_plain_n[1] B=eco2_rdata_old_n[5] Y=eco2_rdata_d[5] | rdata[5] with PLAIN[1]
gate rdata6_old    INV   A=net40591 Y=eco2_rdata_old_n[6] | 2.0 next value of rdata[6], inverted
gate rdata6_next   OAI21 A1=eco2_read_ctrl_n A2=eco2_plain_n[2] B=eco2_rdata_old_n[6] Y=eco2_rdata_d[6] | rdata[6] with PLAIN[2]
gate rdata7_old    INV   A=net58170 Y=eco2_rdata_old_n[7] | 2.0 next value of rdata[7], inverted
gate rdata7_next   OAI21 A1=eco2_read_ctrl_n A2=eco2_plain_n[3] B=eco2_rdata_old_n[7] Y=eco2_rdata_d[7] | rdata[7] with PLAIN[3]
gate rdata1_old    INV   A=net19424 Y=eco2_rdata_old_n[1] | 2.0 next value of rdata[1], inverted
gate rdata1_next   NAND2 A=eco2_rdata_old_n[1] B=eco2_read_id_n Y=eco2_rdata_d[1] | rdata[1] set by a read of ID
gate rdata0_cut    NAND2 A=_104131_ B=eco2_read_id_n Y=eco2_rdata_cut_n[0] | rdata[0] cleared by a read of ID, inverted
gate rdata0_next   INV   A=eco2_rdata_cut_n[0] Y=eco2_rdata_d[0] | rdata[0] cleared by a read of ID
move u_csr.axil_rdata[4]$_DFFE_PP_ D eco2_rdata_d[4] | rdata[4] reads PLAIN[0] at CTRL
move u_csr.axil_rdata[5]$_DFFE_PP_ D eco2_rdata_d[5] | rdata[5] reads PLAIN[1] at CTRL
move u_csr.axil_rdata[6]$_DFFE_PP_ D eco2_rdata_d[6] | rdata[6] reads PLAIN[2] at CTRL
move u_csr.axil_rdata[7]$_DFFE_PP_ D eco2_rdata_d[7] | rdata[7] reads PLAIN[3] at CTRL
move hold58650 A eco2_rdata_d[1] | rdata[1] reads 1 at ID
move u_csr.axil_rdata[0]$_DFFE_PP_ D eco2_rdata_d[0] | rdata[0] reads 0 at ID

# -----------------------------------------------------------------------------
# PLAIN to the scheduler
# -----------------------------------------------------------------------------
# Four static nets cross the spine in its third channel, with a buffer at
# each end of the channel.
gate plain_send0   BUF   A=eco2_plain_n[0] Y=eco2_plain_sent_n[0] near=137.2,138.5 | PLAIN[0] into the spine channel
gate plain_send1   BUF   A=eco2_plain_n[1] Y=eco2_plain_sent_n[1] near=137.2,138.5 | PLAIN[1] into the spine channel
gate plain_send2   BUF   A=eco2_plain_n[2] Y=eco2_plain_sent_n[2] near=137.2,138.5 | PLAIN[2] into the spine channel
gate plain_send3   BUF   A=eco2_plain_n[3] Y=eco2_plain_sent_n[3] near=137.2,138.5 | PLAIN[3] into the spine channel
gate plain_land0   BUF   A=eco2_plain_sent_n[0] Y=eco2_plain_far_n[0] near=137.2,50.5 | PLAIN[0] out of the spine channel
gate plain_land1   BUF   A=eco2_plain_sent_n[1] Y=eco2_plain_far_n[1] near=137.2,50.5 | PLAIN[1] out of the spine channel
gate plain_land2   BUF   A=eco2_plain_sent_n[2] Y=eco2_plain_far_n[2] near=137.2,50.5 | PLAIN[2] out of the spine channel
gate plain_land3   BUF   A=eco2_plain_sent_n[3] Y=eco2_plain_far_n[3] near=137.2,50.5 | PLAIN[3] out of the spine channel

# -----------------------------------------------------------------------------
# Stripe-start copies beside the scheduler
# -----------------------------------------------------------------------------
gate stripe_take   NAND2 A=_056864_ B=net6007 Y=eco2_stripe_take_n | stripe start out of core reset, low active
gate stripe_next0  OAI22 A1=eco2_stripe_take_n A2=eco2_plain_far_n[0] B1=_056864_ B2=eco2_stripe_plain_n[0] Y=eco2_stripe_plain_d[0] | next sp_plain[0]
gate stripe_next1  OAI22 A1=eco2_stripe_take_n A2=eco2_plain_far_n[1] B1=_056864_ B2=eco2_stripe_plain_n[1] Y=eco2_stripe_plain_d[1] | next sp_plain[1]
gate stripe_next2  OAI22 A1=eco2_stripe_take_n A2=eco2_plain_far_n[2] B1=_056864_ B2=eco2_stripe_plain_n[2] Y=eco2_stripe_plain_d[2] | next sp_plain[2]
gate stripe_next3  OAI22 A1=eco2_stripe_take_n A2=eco2_plain_far_n[3] B1=_056864_ B2=eco2_stripe_plain_n[3] Y=eco2_stripe_plain_d[3] | next sp_plain[3]
gate stripe_reg0   SDFH  D=eco2_stripe_plain_d[0] QN=eco2_stripe_plain_n[0] | register u_tile_scheduler.sp_plain[0]
gate stripe_reg1   SDFH  D=eco2_stripe_plain_d[1] QN=eco2_stripe_plain_n[1] | register u_tile_scheduler.sp_plain[1]
gate stripe_reg2   SDFH  D=eco2_stripe_plain_d[2] QN=eco2_stripe_plain_n[2] | register u_tile_scheduler.sp_plain[2]
gate stripe_reg3   SDFH  D=eco2_stripe_plain_d[3] QN=eco2_stripe_plain_n[3] | register u_tile_scheduler.sp_plain[3]

# -----------------------------------------------------------------------------
# ROI flag of the dispatched tile
# -----------------------------------------------------------------------------
# The map entry's own nets run on M5 and M6 from the tile map, so the AND sits
# where the head entry is handed to tile_roi.
gate class0_n      INV   A=_033027_ Y=eco2_head_class_n[0] | head entry's class bit 0, inverted
gate class1_n      INV   A=_033028_ Y=eco2_head_class_n[1] | head entry's class bit 1, inverted
gate plain_sel01   AOI22 A1=_033027_ A2=eco2_stripe_plain_n[1] B1=eco2_head_class_n[0] B2=eco2_stripe_plain_n[0] Y=eco2_plain_low | sp_plain of class 0 or 1
gate plain_sel23   AOI22 A1=_033027_ A2=eco2_stripe_plain_n[3] B1=eco2_head_class_n[0] B2=eco2_stripe_plain_n[2] Y=eco2_plain_high | sp_plain of class 2 or 3
gate plain_sel     AOI22 A1=_033028_ A2=eco2_plain_high B1=eco2_head_class_n[1] B2=eco2_plain_low Y=eco2_head_kept | head class not plain
gate head_roi_n    NAND2 A=_058053_ B=eco2_head_kept Y=eco2_head_roi_n | ROI flag of the head entry after PLAIN, inverted
gate head_roi      INV   A=eco2_head_roi_n Y=eco2_head_roi | ROI flag of the head entry after PLAIN
move _164105_ A3 eco2_head_roi | tile_roi loads the flag after PLAIN
