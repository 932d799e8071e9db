# ============================================================================
# clock_tree_unbalanced.def
# Output register ten buffers behind its clock port
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_tree_unbalanced ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 24000 3780 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 N DO 400 BY 1 STEP 54 0 ;
COMPONENTS 18 ;
    - clk_in_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 1080 ) FS ;
    - clk_in_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 3780 1080 ) FS ;
    - clk_in_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 5400 1080 ) FS ;
    - clk_in_3 DFFHQNx1_ASAP7_75t_L + PLACED ( 7020 1080 ) FS ;
    - clk_delay_0 BUFx2_ASAP7_75t_L + PLACED ( 2160 1350 ) N ;
    - clk_delay_1 BUFx2_ASAP7_75t_L + PLACED ( 2970 1350 ) N ;
    - clk_delay_2 BUFx2_ASAP7_75t_L + PLACED ( 3780 1350 ) N ;
    - clk_delay_3 BUFx2_ASAP7_75t_L + PLACED ( 4590 1350 ) N ;
    - clk_delay_4 BUFx2_ASAP7_75t_L + PLACED ( 5400 1350 ) N ;
    - clk_delay_5 BUFx2_ASAP7_75t_L + PLACED ( 6210 1350 ) N ;
    - clk_delay_6 BUFx2_ASAP7_75t_L + PLACED ( 7020 1350 ) N ;
    - clk_delay_7 BUFx2_ASAP7_75t_L + PLACED ( 7830 1350 ) N ;
    - clk_delay_8 BUFx2_ASAP7_75t_L + PLACED ( 8640 1350 ) N ;
    - clk_delay_9 BUFx2_ASAP7_75t_L + PLACED ( 9450 1350 ) N ;
    - clk_out DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 1620 ) FS ;
    - ctl_in_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 1890 ) N ;
    - ctl_in_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 3780 1890 ) N ;
    - sns_in DFFHQNx1_ASAP7_75t_L + PLACED ( 5400 1890 ) N ;
END COMPONENTS
PINS 17 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 1000 0 ) N ;
    - ctl_clk + NET ctl_clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 1720 0 ) N ;
    - sns_clk + NET sns_clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 2440 0 ) N ;
    - sns_data + NET sns_data + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 3160 0 ) N ;
    - data_in_0 + NET data_in_0 + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 3880 0 ) N ;
    - data_in_1 + NET data_in_1 + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 4600 0 ) N ;
    - data_in_2 + NET data_in_2 + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 5320 0 ) N ;
    - data_in_3 + NET data_in_3 + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 6040 0 ) N ;
    - ctl_data_0 + NET ctl_data_0 + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 6760 0 ) N ;
    - ctl_data_1 + NET ctl_data_1 + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 7480 0 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 8200 0 ) N ;
    - sns_q + NET sns_q + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 8920 0 ) N ;
    - ctl_q_0 + NET ctl_q_0 + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 9640 0 ) N ;
    - ctl_q_1 + NET ctl_q_1 + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 10360 0 ) N ;
    - spare_out_1 + NET spare_out_1 + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 11080 0 ) N ;
    - spare_out_2 + NET spare_out_2 + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 11800 0 ) N ;
    - spare_out_3 + NET spare_out_3 + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 12520 0 ) N ;
END PINS
NETS 28 ;
    - clk ( clk_in_0 CLK ) ( clk_in_1 CLK ) ( clk_in_2 CLK ) ( clk_in_3 CLK ) ( clk_delay_0 A ) ( PIN clk ) + USE SIGNAL ;
    - data_in_0 ( clk_in_0 D ) ( PIN data_in_0 ) + USE SIGNAL ;
    - clk_in_q_0 ( clk_in_0 QN ) ( clk_out D ) + USE SIGNAL ;
    - data_in_1 ( clk_in_1 D ) ( PIN data_in_1 ) + USE SIGNAL ;
    - clk_in_q_1 ( clk_in_1 QN ) ( PIN spare_out_1 ) + USE SIGNAL ;
    - data_in_2 ( clk_in_2 D ) ( PIN data_in_2 ) + USE SIGNAL ;
    - clk_in_q_2 ( clk_in_2 QN ) ( PIN spare_out_2 ) + USE SIGNAL ;
    - data_in_3 ( clk_in_3 D ) ( PIN data_in_3 ) + USE SIGNAL ;
    - clk_in_q_3 ( clk_in_3 QN ) ( PIN spare_out_3 ) + USE SIGNAL ;
    - clk_delayed_0 ( clk_delay_0 Y ) ( clk_delay_1 A ) + USE SIGNAL ;
    - clk_delayed_1 ( clk_delay_1 Y ) ( clk_delay_2 A ) + USE SIGNAL ;
    - clk_delayed_2 ( clk_delay_2 Y ) ( clk_delay_3 A ) + USE SIGNAL ;
    - clk_delayed_3 ( clk_delay_3 Y ) ( clk_delay_4 A ) + USE SIGNAL ;
    - clk_delayed_4 ( clk_delay_4 Y ) ( clk_delay_5 A ) + USE SIGNAL ;
    - clk_delayed_5 ( clk_delay_5 Y ) ( clk_delay_6 A ) + USE SIGNAL ;
    - clk_delayed_6 ( clk_delay_6 Y ) ( clk_delay_7 A ) + USE SIGNAL ;
    - clk_delayed_7 ( clk_delay_7 Y ) ( clk_delay_8 A ) + USE SIGNAL ;
    - clk_delayed_8 ( clk_delay_8 Y ) ( clk_delay_9 A ) + USE SIGNAL ;
    - clk_delayed_9 ( clk_delay_9 Y ) ( clk_out CLK ) + USE SIGNAL ;
    - data_out ( clk_out QN ) ( PIN data_out ) + USE SIGNAL ;
    - ctl_clk ( ctl_in_0 CLK ) ( ctl_in_1 CLK ) ( PIN ctl_clk ) + USE SIGNAL ;
    - ctl_data_0 ( ctl_in_0 D ) ( PIN ctl_data_0 ) + USE SIGNAL ;
    - ctl_q_0 ( ctl_in_0 QN ) ( PIN ctl_q_0 ) + USE SIGNAL ;
    - ctl_data_1 ( ctl_in_1 D ) ( PIN ctl_data_1 ) + USE SIGNAL ;
    - ctl_q_1 ( ctl_in_1 QN ) ( PIN ctl_q_1 ) + USE SIGNAL ;
    - sns_clk ( sns_in CLK ) ( PIN sns_clk ) + USE SIGNAL ;
    - sns_data ( sns_in D ) ( PIN sns_data ) + USE SIGNAL ;
    - sns_q ( sns_in QN ) ( PIN sns_q ) + USE SIGNAL ;
END NETS
END DESIGN
