# Counter record tags (ECO 1): data word index in bits 28:24 and sequence number in bits 1:0 of the header.
# Each line connects one pin. 'pin:INSTANCE/PIN' names the net on that pin in the base layout, 'new:NAME' a net
# of the patch. Pins that the table does not name keep their connection, so unused spare inputs stay tied low.
function	instance	pin	net
word index bit 0, not w0	spare_band16_nor2_0	A	pin:_31088_/B
word index bit 0, not w0	spare_band16_nor2_0	Y	new:eco_index_0
word index bit 1, w1 xnor w0	spare_band20_mux2_0	A0	pin:_30197_/Y
word index bit 1, w1 xnor w0	spare_band20_mux2_0	S	pin:_31089_/Y
word index bit 1, w1 xnor w0	spare_band20_mux2_0	X	new:eco_index_1
word index bit 2, inverted	spare_band20_xnor2_0	A	pin:_30195_/Y
word index bit 2, inverted	spare_band20_xnor2_0	B	pin:_31088_/X
word index bit 2, inverted	spare_band20_xnor2_0	Y	new:eco_index_2_n
word index bit 2	spare_band20_aoi21_0	B1	new:eco_index_2_n
word index bit 2	spare_band20_aoi21_0	Y	new:eco_index_2
words 0 to 2 zero	spare_band20_nor2_0	A	pin:_31088_/X
words 0 to 2 zero	spare_band20_nor2_0	B	new:eco_index_2_n
words 0 to 2 zero	spare_band20_nor2_0	Y	new:eco_low_zero_2
word index bit 3, nand half	spare_band20_nand2_0	A	pin:_31119_/Y
word index bit 3, nand half	spare_band20_nand2_0	B	new:eco_low_zero_2
word index bit 3, nand half	spare_band20_nand2_0	Y	new:eco_index_3_nand
word index bit 3	spare_band20_oai21_0	A1	pin:_31119_/Y
word index bit 3	spare_band20_oai21_0	A2	new:eco_low_zero_2
word index bit 3	spare_band20_oai21_0	B1	new:eco_index_3_nand
word index bit 3	spare_band20_oai21_0	Y	new:eco_index_3
word index bit 4, w4 xnor words 0 to 3	spare_band16_xnor2_0	A	pin:_30200_/Y
word index bit 4, w4 xnor words 0 to 3	spare_band16_xnor2_0	B	pin:_31094_/X
word index bit 4, w4 xnor words 0 to 3	spare_band16_xnor2_0	Y	new:eco_index_4
data word select copy	spare_band16_buf_0	A	pin:_31493_/Y
data word select copy	spare_band16_buf_0	X	new:eco_data_word
counter header select copy, inverted	spare_band20_buf_0	A	pin:_31382_/Y
counter header select copy, inverted	spare_band20_buf_0	X	new:eco_header_n
data word bit 25, inverted	spare_band16_nand2_0	A	new:eco_data_word
data word bit 25, inverted	spare_band16_nand2_0	B	new:eco_index_1
data word bit 25, inverted	spare_band16_nand2_0	Y	new:eco_tag_25_n
data word bit 26, inverted	spare_band16_oai21_0	A1	new:eco_data_word
data word bit 26, inverted	spare_band16_oai21_0	B1	new:eco_index_2
data word bit 26, inverted	spare_band16_oai21_0	Y	new:eco_tag_26_n
data word bit 27, inverted	spare_band16_aoi21_0	A1	new:eco_data_word
data word bit 27, inverted	spare_band16_aoi21_0	A2	new:eco_index_3
data word bit 27, inverted	spare_band16_aoi21_0	Y	new:eco_tag_27_n
log data bit 24	spare_band16_mux2_0	A0	pin:u_log_fifo.u_memory.u_macro/A_DIN[24]
log data bit 24	spare_band16_mux2_0	A1	new:eco_index_0
log data bit 24	spare_band16_mux2_0	S	new:eco_data_word
log data bit 24	spare_band16_mux2_0	X	new:eco_log_data_24
log data bit 24	u_log_fifo.u_memory.u_macro	A_DIN[24]	new:eco_log_data_24
log data bit 25, old value inverted	spare_band23_inv_0	A	pin:u_log_fifo.u_memory.u_macro/A_DIN[25]
log data bit 25, old value inverted	spare_band23_inv_0	Y	new:eco_log_data_25_old_n
log data bit 25	spare_band23_nand2_0	A	new:eco_log_data_25_old_n
log data bit 25	spare_band23_nand2_0	B	new:eco_tag_25_n
log data bit 25	spare_band23_nand2_0	Y	new:eco_log_data_25
log data bit 25	u_log_fifo.u_memory.u_macro	A_DIN[25]	new:eco_log_data_25
log data bit 26, old value inverted	spare_band23_xnor2_0	A	pin:u_log_fifo.u_memory.u_macro/A_DIN[26]
log data bit 26, old value inverted	spare_band23_xnor2_0	Y	new:eco_log_data_26_old_n
log data bit 26	spare_band23_oai21_0	A2	new:eco_log_data_26_old_n
log data bit 26	spare_band23_oai21_0	B1	new:eco_tag_26_n
log data bit 26	spare_band23_oai21_0	Y	new:eco_log_data_26
log data bit 26	u_log_fifo.u_memory.u_macro	A_DIN[26]	new:eco_log_data_26
log data bit 27, old value inverted	spare_band23_nor2_0	A	pin:u_log_fifo.u_memory.u_macro/A_DIN[27]
log data bit 27, old value inverted	spare_band23_nor2_0	Y	new:eco_log_data_27_old_n
log data bit 27	spare_band23_aoi21_0	A1	new:eco_log_data_27_old_n
log data bit 27	spare_band23_aoi21_0	A2	new:eco_tag_27_n
log data bit 27	spare_band23_aoi21_0	Y	new:eco_log_data_27
log data bit 27	u_log_fifo.u_memory.u_macro	A_DIN[27]	new:eco_log_data_27
log data bit 28	spare_band23_mux2_0	A0	pin:u_log_fifo.u_memory.u_macro/A_DIN[28]
log data bit 28	spare_band23_mux2_0	A1	new:eco_index_4
log data bit 28	spare_band23_mux2_0	S	new:eco_data_word
log data bit 28	spare_band23_mux2_0	X	new:eco_log_data_28
log data bit 28	u_log_fifo.u_memory.u_macro	A_DIN[28]	new:eco_log_data_28
sequence bit 0 next	spare_band11_xnor2_0	A	new:u_record.counter_sequence\[0\]
sequence bit 0 next	spare_band11_xnor2_0	B	pin:_33921_/A
sequence bit 0 next	spare_band11_xnor2_0	Y	new:eco_sequence_next_0
sequence carry, inverted	spare_band11_nand2_0	A	new:u_record.counter_sequence\[0\]
sequence carry, inverted	spare_band11_nand2_0	B	pin:_33921_/Y
sequence carry, inverted	spare_band11_nand2_0	Y	new:eco_sequence_carry_n
sequence bit 1 next, nand half	spare_band11_aoi21_0	A1	new:eco_sequence_1
sequence bit 1 next, nand half	spare_band11_aoi21_0	A2	new:eco_sequence_carry_n
sequence bit 1 next, nand half	spare_band11_aoi21_0	Y	new:eco_sequence_next_1_nand
sequence bit 1 next	spare_band11_oai21_0	A1	new:eco_sequence_1
sequence bit 1 next	spare_band11_oai21_0	A2	new:eco_sequence_carry_n
sequence bit 1 next	spare_band11_oai21_0	B1	new:eco_sequence_next_1_nand
sequence bit 1 next	spare_band11_oai21_0	Y	new:eco_sequence_next_1
sequence bit 0 clock	spare_band11_leaf_0	A	pin:clkbuf_0__01352_/X
sequence bit 0 clock	spare_band11_leaf_0	X	new:eco_sequence_clock_0
sequence bit 0 register	spare_band11_flop_0	CLK	new:eco_sequence_clock_0
sequence bit 0 register	spare_band11_flop_0	D	new:eco_sequence_next_0
sequence bit 0 register	spare_band11_flop_0	RESET_B	pin:u_record.g_counter_group\[0\].g_counter\[6\].value\[1\]$_DFFE_PN0P_/RESET_B
sequence bit 0 register	spare_band11_flop_0	Q	new:u_record.counter_sequence\[0\]
sequence bit 0 drive	spare_band11_drive_0	A	new:u_record.counter_sequence\[0\]
sequence bit 0 drive	spare_band11_drive_0	X	new:eco_sequence_0
sequence bit 1 clock	spare_band4_leaf_0	A	pin:clkbuf_0__01352_/X
sequence bit 1 clock	spare_band4_leaf_0	X	new:eco_sequence_clock_1
sequence bit 1 register	spare_band4_flop_0	CLK	new:eco_sequence_clock_1
sequence bit 1 register	spare_band4_flop_0	D	new:eco_sequence_next_1
sequence bit 1 register	spare_band4_flop_0	RESET_B	pin:u_record.g_counter_group\[0\].g_counter\[3\].value\[10\]$_DFFE_PN0P_/RESET_B
sequence bit 1 register	spare_band4_flop_0	Q	new:u_record.counter_sequence\[1\]
sequence bit 1 drive	spare_band4_drive_0	A	new:u_record.counter_sequence\[1\]
sequence bit 1 drive	spare_band4_drive_0	X	new:eco_sequence_1
log data bit 0	spare_band22_mux2_0	A0	new:eco_sequence_0
log data bit 0	spare_band22_mux2_0	A1	pin:u_log_fifo.u_memory.u_macro/A_DIN[0]
log data bit 0	spare_band22_mux2_0	S	new:eco_header_n
log data bit 0	spare_band22_mux2_0	X	new:eco_log_data_0
log data bit 0	u_log_fifo.u_memory.u_macro	A_DIN[0]	new:eco_log_data_0
log data bit 1	spare_band21_mux2_0	A0	new:eco_sequence_1
log data bit 1	spare_band21_mux2_0	A1	pin:u_log_fifo.u_memory.u_macro/A_DIN[1]
log data bit 1	spare_band21_mux2_0	S	new:eco_header_n
log data bit 1	spare_band21_mux2_0	X	new:eco_log_data_1
log data bit 1	u_log_fifo.u_memory.u_macro	A_DIN[1]	new:eco_log_data_1
