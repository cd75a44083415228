instance,pin,net,function
spare_33_nand2x1_0,A,_033579_,stage 15 real part fits 16 bits
spare_33_nand2x1_0,B,net2299,stage 15 imaginary part fits 16 bits
spare_33_nand2x1_0,Y,eco1_clip_d,either part saturates
spare_33_sdfhx1_0,D,eco1_clip_d,clip_out register of the apply array
spare_33_sdfhx1_0,QN,eco1_clip_n,clip_out inverted
spare_44_nor2x1_0,A,eco1_clip_n,clip_out inverted
spare_44_nor2x1_0,B,_000045_,sample_pipe[15] inverted
spare_44_nor2x1_0,Y,eco1_clip_event,clip in a sample slot
spare_44_invx1_0,A,eco1_clip_event,clip in a sample slot
spare_44_invx1_0,Y,eco1_clip_event_n,clip in a sample slot inverted
spare_44_oai21x1_0,A1,net7317,COMMAND.CLEAR decoded
spare_44_oai21x1_0,A2,eco1_status8_n,TX_CLIPPED inverted
spare_44_oai21x1_0,B,eco1_clip_event_n,clip in a sample slot inverted
spare_44_oai21x1_0,Y,eco1_status8_hold,TX_CLIPPED kept or set
spare_44_ao22x1_0,A1,net4293,clk_dsp reset released
spare_44_ao22x1_0,A2,eco1_status8_hold,TX_CLIPPED kept or set
spare_44_ao22x1_0,Y,eco1_status8_d,TX_CLIPPED next state
spare_44_sdfhx1_0,D,eco1_status8_d,STATUS bit 8 register
spare_44_sdfhx1_0,QN,eco1_status8_n,TX_CLIPPED inverted
spare_45_nand2x1_0,A,_093463_,read value bit 8 of release 1.1
spare_45_nand2x1_0,B,net2342,read offset is not PARAM
spare_45_nand2x1_0,Y,eco1_read8_other,bit 8 of every other register inverted
spare_45_oai21x1_0,A1,net2345,read offset is not STATUS
spare_45_oai21x1_0,A2,eco1_status8_n,TX_CLIPPED inverted
spare_45_oai21x1_0,B,eco1_read8_other,bit 8 of every other register inverted
spare_45_oai21x1_0,Y,eco1_read8,read value bit 8 of release 1.2
u_config/page_value_q[8]$_DFF_P_,D,eco1_read8,read stage A bit 8
spare_45_invx1_0,A,_093604_,read value bit 9 of release 1.1
spare_45_invx1_0,Y,eco1_read9_old_n,read value bit 9 of release 1.1 inverted
spare_45_nand2x1_1,A,eco1_read9_old_n,read value bit 9 of release 1.1 inverted
spare_45_nand2x1_1,B,net2342,read offset is not PARAM
spare_45_nand2x1_1,Y,eco1_read9,read value bit 9 of release 1.2
u_config/page_value_q[9]$_DFF_P_,D,eco1_read9,read stage A bit 9
