VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hpr_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5000 3000 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 72 BY 6 STEP 54 270 ;
COMPONENTS 11 ;
    - u_scan_enable_buffer BUFx2_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - u_ingress/stage_0_reg SDFHx1_ASAP7_75t_R + PLACED ( 540 810 ) N ;
    - u_ingress/stage_1_reg SDFHx1_ASAP7_75t_R + PLACED ( 540 1080 ) N ;
    - u_ingress/stage_2_reg SDFHx1_ASAP7_75t_R + PLACED ( 540 1350 ) N ;
    - u_ingress/stage_3_reg SDFHx1_ASAP7_75t_R + PLACED ( 2160 540 ) N ;
    - u_egress/stage_0_reg SDFHx1_ASAP7_75t_R + PLACED ( 2160 810 ) N ;
    - u_egress/stage_1_reg SDFHx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - u_egress/stage_2_reg SDFHx1_ASAP7_75t_R + PLACED ( 2160 1350 ) N ;
    - u_egress/stage_3_reg SDFHx1_ASAP7_75t_R + PLACED ( 540 1620 ) N ;
    - u_reset_sync/first_stage_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 1620 1620 ) N ;
    - u_reset_sync/second_stage_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 2700 1620 ) N ;
END COMPONENTS
PINS 21 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -2000 -144 ) ( 2000 144 )
        + FIXED ( 2500 2700 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -12 ) ( 0 12 )
        + PLACED ( 5000 1500 ) N ;
    - port_rx_valid + NET port_rx_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 1000 0 ) N ;
    - buf_tx_valid + NET buf_tx_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 1000 3000 ) S ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -12 ) ( 0 12 )
        + PLACED ( 5000 1600 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -12 ) ( 0 12 )
        + PLACED ( 5000 1700 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -12 ) ( 0 12 )
        + PLACED ( 5000 1750 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -12 ) ( 0 12 )
        + PLACED ( 5000 1800 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -12 ) ( 0 12 )
        + PLACED ( 5000 1850 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -12 ) ( 0 12 )
        + PLACED ( 5000 1900 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -12 ) ( 0 12 )
        + PLACED ( 5000 1950 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -12 ) ( 0 12 )
        + PLACED ( 5000 2000 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -12 ) ( 0 12 )
        + PLACED ( 5000 2050 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -12 ) ( 0 12 )
        + PLACED ( 5000 2100 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -12 ) ( 0 12 )
        + PLACED ( 5000 2150 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -12 ) ( 0 12 )
        + PLACED ( 5000 2200 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -12 ) ( 0 12 )
        + PLACED ( 5000 2250 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -12 ) ( 0 12 )
        + PLACED ( 5000 2300 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -12 ) ( 0 12 )
        + PLACED ( 5000 2350 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -12 ) ( 0 12 )
        + PLACED ( 5000 2400 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -12 ) ( 0 12 )
        + PLACED ( 5000 2450 ) N ;
END PINS
NETS 20 ;
    - core_clk ( PIN core_clk ) ( u_ingress/stage_0_reg CLK ) ( u_ingress/stage_1_reg CLK ) ( u_ingress/stage_2_reg CLK )
      ( u_ingress/stage_3_reg CLK ) ( u_egress/stage_0_reg CLK ) ( u_egress/stage_1_reg CLK ) ( u_egress/stage_2_reg CLK )
      ( u_egress/stage_3_reg CLK ) ( u_reset_sync/first_stage_reg CLK ) ( u_reset_sync/second_stage_reg CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( u_scan_enable_buffer A ) + USE SIGNAL ;
    - scan_en_buffered ( u_scan_enable_buffer Y ) ( u_ingress/stage_0_reg SE ) ( u_ingress/stage_1_reg SE )
      ( u_ingress/stage_2_reg SE ) ( u_ingress/stage_3_reg SE ) ( u_egress/stage_0_reg SE ) ( u_egress/stage_1_reg SE )
      ( u_egress/stage_2_reg SE ) ( u_egress/stage_3_reg SE ) + USE SIGNAL ;
    - first_stage ( u_reset_sync/first_stage_reg QN ) ( u_reset_sync/second_stage_reg D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_ingress/stage_0_reg SI ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_ingress/stage_1_reg SI ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_ingress/stage_2_reg SI ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_ingress/stage_3_reg SI ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_egress/stage_0_reg SI ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_egress/stage_1_reg SI ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_egress/stage_2_reg SI ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_egress/stage_3_reg SI ) + USE SIGNAL ;
    - scan_out[0] ( u_ingress/stage_0_reg QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_out[1] ( u_ingress/stage_1_reg QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_out[2] ( u_ingress/stage_2_reg QN ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_out[3] ( u_ingress/stage_3_reg QN ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_out[4] ( u_egress/stage_0_reg QN ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_out[5] ( u_egress/stage_1_reg QN ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_out[6] ( u_egress/stage_2_reg QN ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_out[7] ( u_egress/stage_3_reg QN ) ( PIN scan_out[7] ) + USE SIGNAL ;
END NETS
END DESIGN
