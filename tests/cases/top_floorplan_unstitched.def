# Small top floorplan with unplaced flops and unstitched scan chains
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tanana_xfr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 240000 120000 ) ;
ROW ROW_0 asap7sc7p5t 0 30240 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 30510 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 30780 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 31050 FS DO 300 BY 1 STEP 54 0 ;
COMPONENTS 30 ;
- u_partition_0 xfr_partition + FIXED ( 0 109840 ) N ;
- u_partition_1 xfr_partition + FIXED ( 124000 109840 ) FN ;
- u_partition_2 xfr_partition + FIXED ( 0 2160 ) FS ;
- u_partition_3 xfr_partition + FIXED ( 124000 2160 ) S ;
- u_bank_0.u_macro fakeram_256x128 + FIXED ( 20000 18090 ) FN ;
- u_bank_1.u_macro fakeram_256x128 + FIXED ( 45000 18090 ) N ;
- u_bank_2.u_macro fakeram_256x128 + FIXED ( 70000 18090 ) FN ;
- u_bank_3.u_macro fakeram_256x128 + FIXED ( 95000 18090 ) N ;
- u_bank_4.u_macro fakeram_256x128 + FIXED ( 120000 18090 ) FN ;
- u_bank_5.u_macro fakeram_256x128 + FIXED ( 145000 18090 ) N ;
- u_bank_6.u_macro fakeram_256x128 + FIXED ( 170000 18090 ) FN ;
- u_bank_7.u_macro fakeram_256x128 + FIXED ( 195000 18090 ) N ;
- chain_0_flop_0 DFFHQNx1_ASAP7_75t_R ;
- chain_0_flop_1 DFFHQNx1_ASAP7_75t_R ;
- chain_1_flop_0 DFFHQNx1_ASAP7_75t_R ;
- chain_1_flop_1 DFFHQNx1_ASAP7_75t_R ;
- chain_2_flop_0 DFFHQNx1_ASAP7_75t_R ;
- chain_2_flop_1 DFFHQNx1_ASAP7_75t_R ;
- chain_3_flop_0 DFFHQNx1_ASAP7_75t_R ;
- chain_3_flop_1 DFFHQNx1_ASAP7_75t_R ;
- chain_4_flop_0 DFFHQNx1_ASAP7_75t_R ;
- chain_4_flop_1 DFFHQNx1_ASAP7_75t_R ;
- chain_5_flop_0 DFFHQNx1_ASAP7_75t_R ;
- chain_5_flop_1 DFFHQNx1_ASAP7_75t_R ;
- chain_6_flop_0 DFFHQNx1_ASAP7_75t_R ;
- chain_6_flop_1 DFFHQNx1_ASAP7_75t_R ;
- chain_7_flop_0 DFFHQNx1_ASAP7_75t_R ;
- chain_7_flop_1 DFFHQNx1_ASAP7_75t_R ;
- chain_8_flop_0 DFFHQNx1_ASAP7_75t_R ;
- chain_8_flop_1 DFFHQNx1_ASAP7_75t_R ;
END COMPONENTS
PINS 94 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 0 60000 ) N ;
- rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 0 61000 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 0 62000 ) N ;
- ingress_valid + NET ingress_valid + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 0 63000 ) N ;
- egress_valid + NET egress_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 0 64000 ) N ;
- hclk + NET hclk + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 240000 60000 ) N ;
- hresetn + NET hresetn + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 240000 61000 ) N ;
- ahb_hsel + NET ahb_hsel + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 240000 62000 ) N ;
- me0_cmd_valid + NET me0_cmd_valid + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 48 )
    + PLACED ( 40000 120000 ) N ;
- me1_cmd_valid + NET me1_cmd_valid + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 48 )
    + PLACED ( 164000 120000 ) N ;
- me2_cmd_valid + NET me2_cmd_valid + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 48 )
    + PLACED ( 40000 0 ) N ;
- me3_cmd_valid + NET me3_cmd_valid + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 48 )
    + PLACED ( 164000 0 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 0 70000 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 240000 80000 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 0 70500 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 240000 80500 ) N ;
- scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 0 71000 ) N ;
- scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 240000 81000 ) N ;
- scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 0 71500 ) N ;
- scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 240000 81500 ) N ;
- scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 0 72000 ) N ;
- scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 240000 82000 ) N ;
- scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 0 72500 ) N ;
- scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 240000 82500 ) N ;
- scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 0 73000 ) N ;
- scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 240000 83000 ) N ;
- scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 0 73500 ) N ;
- scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 240000 83500 ) N ;
- scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 240000 74000 ) N ;
- scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 240000 84000 ) N ;
- scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 0 40000 ) N ;
- scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 0 90000 ) N ;
- scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 0 40500 ) N ;
- scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 0 90500 ) N ;
- scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 0 41000 ) N ;
- scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 0 91000 ) N ;
- scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 0 41500 ) N ;
- scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 0 91500 ) N ;
- scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 0 42000 ) N ;
- scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 0 92000 ) N ;
- scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 0 42500 ) N ;
- scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 0 92500 ) N ;
- scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 0 43000 ) N ;
- scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 0 93000 ) N ;
- scan_in[16] + NET scan_in[16] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 0 43500 ) N ;
- scan_out[16] + NET scan_out[16] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 0 93500 ) N ;
- scan_in[17] + NET scan_in[17] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 240000 40000 ) N ;
- scan_out[17] + NET scan_out[17] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 240000 90000 ) N ;
- scan_in[18] + NET scan_in[18] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 240000 40500 ) N ;
- scan_out[18] + NET scan_out[18] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 240000 90500 ) N ;
- scan_in[19] + NET scan_in[19] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 240000 41000 ) N ;
- scan_out[19] + NET scan_out[19] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 240000 91000 ) N ;
- scan_in[20] + NET scan_in[20] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 240000 41500 ) N ;
- scan_out[20] + NET scan_out[20] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 240000 91500 ) N ;
- scan_in[21] + NET scan_in[21] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 240000 42000 ) N ;
- scan_out[21] + NET scan_out[21] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 240000 92000 ) N ;
- scan_in[22] + NET scan_in[22] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 240000 42500 ) N ;
- scan_out[22] + NET scan_out[22] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 240000 92500 ) N ;
- scan_in[23] + NET scan_in[23] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 240000 43000 ) N ;
- scan_out[23] + NET scan_out[23] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 240000 93000 ) N ;
- scan_in[24] + NET scan_in[24] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 240000 43500 ) N ;
- scan_out[24] + NET scan_out[24] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 240000 93500 ) N ;
- scan_in[25] + NET scan_in[25] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 0 44000 ) N ;
- scan_out[25] + NET scan_out[25] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 0 94000 ) N ;
- scan_in[26] + NET scan_in[26] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 0 44500 ) N ;
- scan_out[26] + NET scan_out[26] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 0 94500 ) N ;
- scan_in[27] + NET scan_in[27] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 0 45000 ) N ;
- scan_out[27] + NET scan_out[27] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 0 95000 ) N ;
- scan_in[28] + NET scan_in[28] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 0 45500 ) N ;
- scan_out[28] + NET scan_out[28] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 0 95500 ) N ;
- scan_in[29] + NET scan_in[29] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 0 46000 ) N ;
- scan_out[29] + NET scan_out[29] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 0 96000 ) N ;
- scan_in[30] + NET scan_in[30] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 0 46500 ) N ;
- scan_out[30] + NET scan_out[30] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 0 96500 ) N ;
- scan_in[31] + NET scan_in[31] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 0 47000 ) N ;
- scan_out[31] + NET scan_out[31] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 0 97000 ) N ;
- scan_in[32] + NET scan_in[32] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 0 47500 ) N ;
- scan_out[32] + NET scan_out[32] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 0 97500 ) N ;
- scan_in[33] + NET scan_in[33] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 240000 44000 ) N ;
- scan_out[33] + NET scan_out[33] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 240000 94000 ) N ;
- scan_in[34] + NET scan_in[34] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 240000 44500 ) N ;
- scan_out[34] + NET scan_out[34] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 240000 94500 ) N ;
- scan_in[35] + NET scan_in[35] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 240000 45000 ) N ;
- scan_out[35] + NET scan_out[35] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 240000 95000 ) N ;
- scan_in[36] + NET scan_in[36] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 240000 45500 ) N ;
- scan_out[36] + NET scan_out[36] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 240000 95500 ) N ;
- scan_in[37] + NET scan_in[37] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 240000 46000 ) N ;
- scan_out[37] + NET scan_out[37] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 240000 96000 ) N ;
- scan_in[38] + NET scan_in[38] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 240000 46500 ) N ;
- scan_out[38] + NET scan_out[38] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 240000 96500 ) N ;
- scan_in[39] + NET scan_in[39] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 240000 47000 ) N ;
- scan_out[39] + NET scan_out[39] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 240000 97000 ) N ;
- scan_in[40] + NET scan_in[40] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 240000 47500 ) N ;
- scan_out[40] + NET scan_out[40] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 240000 97500 ) N ;
END PINS
SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M8 2000 + SHAPE STRIPE ( 0 10000 ) ( 240000 10000 )
    NEW M9 1600 + SHAPE STRIPE ( 10000 0 ) ( 10000 120000 ) ;
- VSS ( * VSS ) + USE GROUND
  + ROUTED M8 2000 + SHAPE STRIPE ( 0 14000 ) ( 240000 14000 )
    NEW M9 1600 + SHAPE STRIPE ( 14000 0 ) ( 14000 120000 ) ;
END SPECIALNETS
NETS 71 ;
- scan_in_9 ( PIN scan_in[9] ) ( u_partition_0 scan_in[0] ) ;
- scan_out_9 ( u_partition_0 scan_out[0] ) ( PIN scan_out[9] ) ;
- scan_in_10 ( PIN scan_in[10] ) ( u_partition_0 scan_in[1] ) ;
- scan_out_10 ( u_partition_0 scan_out[1] ) ( PIN scan_out[10] ) ;
- scan_in_11 ( PIN scan_in[11] ) ( u_partition_0 scan_in[2] ) ;
- scan_out_11 ( u_partition_0 scan_out[2] ) ( PIN scan_out[11] ) ;
- scan_in_12 ( PIN scan_in[12] ) ( u_partition_0 scan_in[3] ) ;
- scan_out_12 ( u_partition_0 scan_out[3] ) ( PIN scan_out[12] ) ;
- scan_in_13 ( PIN scan_in[13] ) ( u_partition_0 scan_in[4] ) ;
- scan_out_13 ( u_partition_0 scan_out[4] ) ( PIN scan_out[13] ) ;
- scan_in_14 ( PIN scan_in[14] ) ( u_partition_0 scan_in[5] ) ;
- scan_out_14 ( u_partition_0 scan_out[5] ) ( PIN scan_out[14] ) ;
- scan_in_15 ( PIN scan_in[15] ) ( u_partition_0 scan_in[6] ) ;
- scan_out_15 ( u_partition_0 scan_out[6] ) ( PIN scan_out[15] ) ;
- scan_in_16 ( PIN scan_in[16] ) ( u_partition_0 scan_in[7] ) ;
- scan_out_16 ( u_partition_0 scan_out[7] ) ( PIN scan_out[16] ) ;
- me0_cmd_valid ( PIN me0_cmd_valid ) ( u_partition_0 me_cmd_valid ) ;
- scan_in_17 ( PIN scan_in[17] ) ( u_partition_1 scan_in[0] ) ;
- scan_out_17 ( u_partition_1 scan_out[0] ) ( PIN scan_out[17] ) ;
- scan_in_18 ( PIN scan_in[18] ) ( u_partition_1 scan_in[1] ) ;
- scan_out_18 ( u_partition_1 scan_out[1] ) ( PIN scan_out[18] ) ;
- scan_in_19 ( PIN scan_in[19] ) ( u_partition_1 scan_in[2] ) ;
- scan_out_19 ( u_partition_1 scan_out[2] ) ( PIN scan_out[19] ) ;
- scan_in_20 ( PIN scan_in[20] ) ( u_partition_1 scan_in[3] ) ;
- scan_out_20 ( u_partition_1 scan_out[3] ) ( PIN scan_out[20] ) ;
- scan_in_21 ( PIN scan_in[21] ) ( u_partition_1 scan_in[4] ) ;
- scan_out_21 ( u_partition_1 scan_out[4] ) ( PIN scan_out[21] ) ;
- scan_in_22 ( PIN scan_in[22] ) ( u_partition_1 scan_in[5] ) ;
- scan_out_22 ( u_partition_1 scan_out[5] ) ( PIN scan_out[22] ) ;
- scan_in_23 ( PIN scan_in[23] ) ( u_partition_1 scan_in[6] ) ;
- scan_out_23 ( u_partition_1 scan_out[6] ) ( PIN scan_out[23] ) ;
- scan_in_24 ( PIN scan_in[24] ) ( u_partition_1 scan_in[7] ) ;
- scan_out_24 ( u_partition_1 scan_out[7] ) ( PIN scan_out[24] ) ;
- me1_cmd_valid ( PIN me1_cmd_valid ) ( u_partition_1 me_cmd_valid ) ;
- scan_in_25 ( PIN scan_in[25] ) ( u_partition_2 scan_in[0] ) ;
- scan_out_25 ( u_partition_2 scan_out[0] ) ( PIN scan_out[25] ) ;
- scan_in_26 ( PIN scan_in[26] ) ( u_partition_2 scan_in[1] ) ;
- scan_out_26 ( u_partition_2 scan_out[1] ) ( PIN scan_out[26] ) ;
- scan_in_27 ( PIN scan_in[27] ) ( u_partition_2 scan_in[2] ) ;
- scan_out_27 ( u_partition_2 scan_out[2] ) ( PIN scan_out[27] ) ;
- scan_in_28 ( PIN scan_in[28] ) ( u_partition_2 scan_in[3] ) ;
- scan_out_28 ( u_partition_2 scan_out[3] ) ( PIN scan_out[28] ) ;
- scan_in_29 ( PIN scan_in[29] ) ( u_partition_2 scan_in[4] ) ;
- scan_out_29 ( u_partition_2 scan_out[4] ) ( PIN scan_out[29] ) ;
- scan_in_30 ( PIN scan_in[30] ) ( u_partition_2 scan_in[5] ) ;
- scan_out_30 ( u_partition_2 scan_out[5] ) ( PIN scan_out[30] ) ;
- scan_in_31 ( PIN scan_in[31] ) ( u_partition_2 scan_in[6] ) ;
- scan_out_31 ( u_partition_2 scan_out[6] ) ( PIN scan_out[31] ) ;
- scan_in_32 ( PIN scan_in[32] ) ( u_partition_2 scan_in[7] ) ;
- scan_out_32 ( u_partition_2 scan_out[7] ) ( PIN scan_out[32] ) ;
- me2_cmd_valid ( PIN me2_cmd_valid ) ( u_partition_2 me_cmd_valid ) ;
- scan_in_33 ( PIN scan_in[33] ) ( u_partition_3 scan_in[0] ) ;
- scan_out_33 ( u_partition_3 scan_out[0] ) ( PIN scan_out[33] ) ;
- scan_in_34 ( PIN scan_in[34] ) ( u_partition_3 scan_in[1] ) ;
- scan_out_34 ( u_partition_3 scan_out[1] ) ( PIN scan_out[34] ) ;
- scan_in_35 ( PIN scan_in[35] ) ( u_partition_3 scan_in[2] ) ;
- scan_out_35 ( u_partition_3 scan_out[2] ) ( PIN scan_out[35] ) ;
- scan_in_36 ( PIN scan_in[36] ) ( u_partition_3 scan_in[3] ) ;
- scan_out_36 ( u_partition_3 scan_out[3] ) ( PIN scan_out[36] ) ;
- scan_in_37 ( PIN scan_in[37] ) ( u_partition_3 scan_in[4] ) ;
- scan_out_37 ( u_partition_3 scan_out[4] ) ( PIN scan_out[37] ) ;
- scan_in_38 ( PIN scan_in[38] ) ( u_partition_3 scan_in[5] ) ;
- scan_out_38 ( u_partition_3 scan_out[5] ) ( PIN scan_out[38] ) ;
- scan_in_39 ( PIN scan_in[39] ) ( u_partition_3 scan_in[6] ) ;
- scan_out_39 ( u_partition_3 scan_out[6] ) ( PIN scan_out[39] ) ;
- scan_in_40 ( PIN scan_in[40] ) ( u_partition_3 scan_in[7] ) ;
- scan_out_40 ( u_partition_3 scan_out[7] ) ( PIN scan_out[40] ) ;
- me3_cmd_valid ( PIN me3_cmd_valid ) ( u_partition_3 me_cmd_valid ) ;
- clk ( PIN clk ) ( chain_0_flop_0 CLK ) ( chain_0_flop_1 CLK ) ( chain_1_flop_0 CLK ) ( chain_1_flop_1 CLK ) ( chain_2_flop_0 CLK ) ( chain_2_flop_1 CLK ) ( chain_3_flop_0 CLK ) ( chain_3_flop_1 CLK ) ( chain_4_flop_0 CLK ) ( chain_4_flop_1 CLK ) ( chain_5_flop_0 CLK ) ( chain_5_flop_1 CLK ) ( chain_6_flop_0 CLK ) ( chain_6_flop_1 CLK ) ( chain_7_flop_0 CLK ) ( chain_7_flop_1 CLK ) ( u_partition_0 clk ) ( u_partition_1 clk ) ( u_partition_2 clk ) ( u_partition_3 clk ) ;
- hclk ( PIN hclk ) ( chain_8_flop_0 CLK ) ( chain_8_flop_1 CLK ) ;
- scan_en ( PIN scan_en ) ( chain_0_flop_0 SE ) ( chain_0_flop_1 SE ) ( chain_1_flop_0 SE ) ( chain_1_flop_1 SE ) ( chain_2_flop_0 SE ) ( chain_2_flop_1 SE ) ( chain_3_flop_0 SE ) ( chain_3_flop_1 SE ) ( chain_4_flop_0 SE ) ( chain_4_flop_1 SE ) ( chain_5_flop_0 SE ) ( chain_5_flop_1 SE ) ( chain_6_flop_0 SE ) ( chain_6_flop_1 SE ) ( chain_7_flop_0 SE ) ( chain_7_flop_1 SE ) ( chain_8_flop_0 SE ) ( chain_8_flop_1 SE ) ;
END NETS
END DESIGN
