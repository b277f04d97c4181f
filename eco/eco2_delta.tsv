# ECO 2 (EVENTS.BLOCK_DONE) as a hand delta on release 3.0's top: each row gives a cell and the nets
# that its pins take. Spare cells lose their tie connections; nets named eco2_* are new. Flop
# outputs are QN, so each register's net carries its value inverted.
gate	cell	master	pins
word_5_6	spare_g01_nand2_1	NAND2x1_ASAP7_75t_R	A=_00653_ B=_00654_ Y=eco2_word_5_6_n
word_7_high	spare_g01_nand2_2	NAND2x1_ASAP7_75t_R	A=_00655_ B=_03303_ Y=eco2_word_7_high_n
word_high_zero	spare_g01_nor2_1	NOR2x1_ASAP7_75t_R	A=eco2_word_5_6_n B=eco2_word_7_high_n Y=eco2_word_high_zero
word_low_aligned	spare_g03_nor2_1	NOR2x1_ASAP7_75t_R	A=_03302_ B=_05114_ Y=eco2_word_low_aligned
events_word	spare_g03_ao22_1	AO22x1_ASAP7_75t_R	A1=eco2_word_high_zero A2=eco2_word_low_aligned B1=eco2_word_high_zero B2=eco2_word_low_aligned Y=eco2_events_word
events_decode	spare_g03_ao22_2	AO22x1_ASAP7_75t_R	A1=eco2_events_word A2=_03300_ B1=eco2_events_word B2=_03300_ Y=eco2_events_decode
strobe_ok	spare_g03_nand2_1	NAND2x1_ASAP7_75t_R	A=_03194_ B=net737 Y=eco2_strobe_ok
events_ok_n	spare_g03_nand2_2	NAND2x1_ASAP7_75t_R	A=eco2_events_decode B=eco2_strobe_ok Y=eco2_events_ok_n
error_d	spare_g03_ao22_3	AO22x1_ASAP7_75t_R	A1=net6511 A2=eco2_events_ok_n B1=net6511 B2=eco2_events_ok_n Y=eco2_error_d
events_read	spare_g03_ao22_4	AO22x1_ASAP7_75t_R	A1=eco2_events_decode A2=_03301_ B1=eco2_events_decode B2=_03301_ Y=eco2_events_read
data_0_d	spare_g02_ao22_3	AO22x1_ASAP7_75t_R	A1=net6345 A2=net6345 B1=eco2_events_read B2=eco2_block_done Y=eco2_data_0_d
write_events	spare_g07_ao22_4	AO22x1_ASAP7_75t_R	A1=eco2_events_decode A2=_03194_ B1=eco2_events_decode B2=_03194_ Y=eco2_write_events
write_ok_n	spare_g07_nand2_1	NAND2x1_ASAP7_75t_R	A=eco2_write_events B=_05117_ Y=eco2_write_ok_n
kept_n	spare_g02_oai21_1	OAI21x1_ASAP7_75t_R	A1=eco2_write_ok_n A2=_00585_ B=eco2_block_done Y=eco2_kept_n
blocks_changed	spare_g05_xnor2_1	XNOR2x2_ASAP7_75t_R	A=_03789_ B=eco2_blocks_seen_n Y=eco2_blocks_changed
block_end_n	spare_g05_nand2_1	NAND2x1_ASAP7_75t_R	A=_03236_ B=eco2_blocks_changed Y=eco2_block_end_n
set_or_kept	spare_g05_nand2_2	NAND2x1_ASAP7_75t_R	A=eco2_block_end_n B=eco2_kept_n Y=eco2_set_or_kept
block_done_d_n	spare_g02_nand2_2	NAND2x1_ASAP7_75t_R	A=net1877 B=eco2_set_or_kept Y=eco2_block_done_d_n
blocks_hold_1	spare_g05_buf_1	BUFx2_ASAP7_75t_R	A=_03789_ Y=eco2_blocks_hold_1
blocks_hold_2	spare_g05_buf_2	BUFx2_ASAP7_75t_R	A=eco2_blocks_hold_1 Y=eco2_blocks_hold_2
block_done	spare_g04_dff_3	SDFHx1_ASAP7_75t_R	CLK=clknet_leaf_4_axi_clk D=eco2_block_done_d_n SE=net3062 SI=_00585_ QN=eco2_block_done
blocks_seen	spare_g04_dff_1	SDFHx1_ASAP7_75t_R	CLK=clknet_leaf_4_axi_clk D=eco2_blocks_hold_2 SE=net3062 SI=eco2_block_done QN=eco2_blocks_seen_n
-	u_axi.error$_DFFE_PP_	SDFHx2_ASAP7_75t_R	D=eco2_error_d
-	u_axi.data[0]$_DFF_P_	SDFHx3_ASAP7_75t_R	D=eco2_data_0_d
-	u_axi.read_slice[1]$_DFFE_PP_	SDFHx4_ASAP7_75t_R	SI=eco2_blocks_seen_n
