VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN floorplan_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 40000 ) ( 20000 40000 ) ( 20000 20000 ) ( 40000 20000 ) ( 40000 0 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 30240 N DO 700 BY 1 STEP 54 0 ;
TRACKS X 16 DO 625 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 625 STEP 64 LAYER M6 ;
TRACKS Y 12 DO 833 STEP 48 LAYER M4 ;
COMPONENTS 5 ;
    - u_free_list.g_bank\[0\].u_sram.u_macro fakeregfile_32x46 + FIXED ( 2000 2000 ) N ;
    - u_keepout_buffer BUFx2_ASAP7_75t_L + PLACED ( 8500 5130 ) N ;
    - u_notch_inverter INVx1_ASAP7_75t_L + PLACED ( 30000 30240 ) N ;
    - u_flop SDFHx1_ASAP7_75t_L + PLACED ( 12000 5130 ) N ;
    - u_plain DFFHQNx1_ASAP7_75t_L + PLACED ( 14000 5130 ) N ;
END COMPONENTS
PINS 10 ;
    - dec_slot_valid[0] + NET dec_slot_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 96 ) + FIXED ( 5004 0 ) N ;
    - dec_slot_valid[1] + NET dec_slot_valid[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -96 ) ( 12 0 ) + FIXED ( 25004 20000 ) N ;
    - dec_valid + NET dec_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -96 -12 ) ( 0 12 ) + FIXED ( 20000 21036 ) N ;
    - dec_ready + NET dec_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -96 -12 ) ( 0 12 ) + FIXED ( 20000 38028 ) N ;
    - dsp_valid + NET dsp_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 96 12 ) + FIXED ( 0 10044 ) N ;
    - dsp_slot_valid[0] + NET dsp_slot_valid[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 96 ) + FIXED ( 15036 0 ) N ;
    - dsp_slot_valid[1] + NET dsp_slot_valid[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 96 ) + FIXED ( 12012 0 ) N ;
    - cmt_retire + NET cmt_retire + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -48 -12 ) ( 48 12 ) + FIXED ( 30000 30012 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 96 12 ) + FIXED ( 0 12012 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 96 12 ) + FIXED ( 0 12492 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 10000 + SHAPE STRIPE ( 10000 1000 ) ( 10000 39000 )
      NEW M6 10000 + SHAPE STRIPE ( 1000 10000 ) ( 39000 10000 )
      NEW M6 288 + SHAPE STRIPE ( 21000 30000 ) ( 39000 30000 )
      NEW M8 400 + SHAPE STRIPE ( 1000 1000 ) ( 15000 1000 ) ;
END SPECIALNETS
NETS 4 ;
    - n_data ( u_plain QN ) ( u_flop D ) ( u_flop SI ) + USE SIGNAL ;
    - n_notch ( u_flop QN ) ( u_plain D ) + USE SIGNAL
      + ROUTED M2 ( 25000 30105 ) ( 35000 30105 ) ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
