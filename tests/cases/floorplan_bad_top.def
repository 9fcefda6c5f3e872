VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vcache ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 700000 400000 ) ;

ROW ROW_0 asap7sc7p5t 0 0 FS DO 12962 BY 1 STEP 54 0 ;
ROW ROW_1480 asap7sc7p5t 0 399600 N DO 12962 BY 1 STEP 54 0 ;

COMPONENTS 10 ;
    - u_slice0 vcache_slice + PLACED ( 8000 220000 ) N ;
    - u_slice1 vcache_slice + PLACED ( 8000 8000 ) N ;
    - u_slice2 vcache_slice + PLACED ( 400000 220000 ) N ;
    - u_slice3 vcache_slice + PLACED ( 400000 8000 ) FN ;
    - u_merge.g_buffer\[0\].u_rf.u_macro fakeregfile_64x64 + PLACED ( 20000 200000 ) N ;
    - u_token.input_buffer BUFx2_ASAP7_75t_R + PLACED ( 350000 100000 ) N ;
    - u_token.spare INVx1_ASAP7_75t_R + PLACED ( 351000 100000 ) N ;
    - u_token.scan_gate AND2x2_ASAP7_75t_R + PLACED ( 352000 100000 ) N ;
    - u_token.scan_en_inverter INVx1_ASAP7_75t_R + PLACED ( 353000 100000 ) N ;
    - u_token.scan_gate_65 AND2x2_ASAP7_75t_R + PLACED ( 354000 100000 ) N ;
END COMPONENTS

PINS 8 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + LAYER M5 ( -12 0 ) ( 12 72 ) + PLACED ( 100000 0 ) N ;
    - tri_valid + NET tri_valid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 72 ) + PLACED ( 300000 0 ) N ;
    - eng2_idx_valid + NET eng2_idx_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( 0 -12 ) ( 72 12 ) + PLACED ( 0 300000 ) N ;
    - scan_in[64] + NET scan_in[64] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 72 ) + PLACED ( 360000 0 ) N ;
    - scan_out[64] + NET scan_out[64] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 72 ) + PLACED ( 362000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 72 ) + PLACED ( 364000 0 ) N ;
    - scan_in[65] + NET scan_in[65] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 72 ) + PLACED ( 366000 0 ) N ;
    - scan_out[65] + NET scan_out[65] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 72 ) + PLACED ( 368000 0 ) N ;
END PINS

NETS 9 ;
    - clk ( PIN clk ) ( u_slice0 clk ) ;
    - tri_valid ( PIN tri_valid ) ( u_token.input_buffer Y ) ;
    - eng2_idx_valid ( PIN eng2_idx_valid ) ( u_token.input_buffer A ) ( u_token.scan_gate B ) ;
    - scan_in[64] ( PIN scan_in[64] ) ( u_token.scan_gate A ) ;
    - scan_out[64] ( PIN scan_out[64] ) ( u_token.scan_gate Y ) ;
    - scan_en ( PIN scan_en ) ( u_token.scan_en_inverter A ) ;
    - scan_en_inverted ( u_token.scan_en_inverter Y ) ( u_token.scan_gate_65 B ) ;
    - scan_in[65] ( PIN scan_in[65] ) ( u_token.scan_gate_65 A ) ;
    - scan_out[65] ( PIN scan_out[65] ) ( u_token.scan_gate_65 Y ) ;
END NETS

END DESIGN
