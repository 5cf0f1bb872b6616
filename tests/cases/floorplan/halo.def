VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hpr_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 700 BY 140 STEP 54 270 ;
COMPONENTS 13 ;
    - u_ingress/u_state/u_rf0/u_rf fakeregfile_128x64 + FIXED ( 28000 2000 ) N ;
    - u_scan_enable_buffer BUFx2_ASAP7_75t_R + PLACED ( 10000 20000 ) N ;
    - u_ingress/u_state/bypass_buffer BUFx2_ASAP7_75t_R + PLACED ( 27500 10000 ) N ;
    - u_ingress/stage_0_reg SDFHx1_ASAP7_75t_R + PLACED ( 4000 4050 ) N ;
    - u_ingress/stage_1_reg SDFHx1_ASAP7_75t_R + PLACED ( 4000 8100 ) N ;
    - u_ingress/stage_2_reg SDFHx1_ASAP7_75t_R + PLACED ( 4000 12150 ) N ;
    - u_ingress/stage_3_reg SDFHx1_ASAP7_75t_R + PLACED ( 4000 16200 ) N ;
    - u_egress/stage_0_reg SDFHx1_ASAP7_75t_R + PLACED ( 12000 4050 ) N ;
    - u_egress/stage_1_reg SDFHx1_ASAP7_75t_R + PLACED ( 12000 8100 ) N ;
    - u_egress/stage_2_reg SDFHx1_ASAP7_75t_R + PLACED ( 12000 12150 ) N ;
    - u_egress/stage_3_reg SDFHx1_ASAP7_75t_R + PLACED ( 12000 16200 ) N ;
    - u_reset_sync/first_stage_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 20000 20250 ) N ;
    - u_reset_sync/second_stage_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 20000 24300 ) N ;
END COMPONENTS
PINS 21 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -19000 -144 ) ( 19000 144 )
        + FIXED ( 20000 30000 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -12 ) ( 0 12 )
        + PLACED ( 40000 20000 ) N ;
    - port_rx_valid + NET port_rx_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 10000 0 ) N ;
    - buf_tx_valid + NET buf_tx_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 10000 40000 ) S ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -12 ) ( 0 12 )
        + PLACED ( 40000 21000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -12 ) ( 0 12 )
        + PLACED ( 40000 22000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -12 ) ( 0 12 )
        + PLACED ( 40000 22500 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -12 ) ( 0 12 )
        + PLACED ( 40000 23000 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -12 ) ( 0 12 )
        + PLACED ( 40000 23500 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -12 ) ( 0 12 )
        + PLACED ( 40000 24000 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -12 ) ( 0 12 )
        + PLACED ( 40000 24500 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -12 ) ( 0 12 )
        + PLACED ( 40000 25000 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -12 ) ( 0 12 )
        + PLACED ( 40000 25500 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -12 ) ( 0 12 )
        + PLACED ( 40000 26000 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -12 ) ( 0 12 )
        + PLACED ( 40000 26500 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -12 ) ( 0 12 )
        + PLACED ( 40000 27000 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -12 ) ( 0 12 )
        + PLACED ( 40000 27500 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -12 ) ( 0 12 )
        + PLACED ( 40000 28000 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -12 ) ( 0 12 )
        + PLACED ( 40000 28500 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -12 ) ( 0 12 )
        + PLACED ( 40000 29000 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -12 ) ( 0 12 )
        + PLACED ( 40000 29500 ) N ;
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
