VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vcache_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 291600 162000 ) ;

ROW ROW_0 asap7sc7p5t 0 0 FS DO 5400 BY 1 STEP 54 0 ;
ROW ROW_599 asap7sc7p5t 0 161730 N DO 5400 BY 1 STEP 54 0 ;

COMPONENTS 17 ;
    - u_read_path.g_attr\[0\].u_attr.u_macro fakeram_256x128 + PLACED ( 10000 0 ) FN ;
    - u_read_path.g_attr\[1\].u_attr.u_macro fakeram_256x128 + PLACED ( 30000 0 ) N ;
    - u_read_path.g_attr\[2\].u_attr.u_macro fakeram_256x128 + PLACED ( 50000 0 ) FN ;
    - u_read_path.g_attr\[3\].u_attr.u_macro fakeram_256x128 + PLACED ( 70000 0 ) N ;
    - u_read_path.g_attr\[4\].u_attr.u_macro fakeram_256x128 + PLACED ( 90000 0 ) FN ;
    - u_read_path.g_attr\[5\].u_attr.u_macro fakeram_256x128 + PLACED ( 110000 0 ) N ;
    - u_read_path.g_attr\[6\].u_attr.u_macro fakeram_256x128 + PLACED ( 130000 0 ) FN ;
    - u_read_path.g_attr\[7\].u_attr.u_macro fakeram_256x128 + PLACED ( 146720 0 ) N ;
    - u_tri_queue.g_position\[0\].u_position.u_macro fakeram_256x128 + PLACED ( 170000 0 ) FN ;
    - u_tri_queue.g_position\[1\].u_position.u_macro fakeram_256x128 + PLACED ( 190000 0 ) N ;
    - u_tri_queue.g_position\[2\].u_position.u_macro fakeram_256x128 + PLACED ( 210000 40000 ) S ;
    - u_index.index_q\[0\] SDFHx1_ASAP7_75t_SL + PLACED ( 100000 120000 ) N ;
    - u_index.index_q\[1\] SDFHx1_ASAP7_75t_SL + PLACED ( 101000 120000 ) N ;
    - u_index.buffer BUFx2_ASAP7_75t_SL + PLACED ( 102000 120000 ) N ;
    - u_index.inverter INVx1_ASAP7_75t_R + PLACED ( 103000 120000 ) N ;
    - u_index.near_macro INVx1_ASAP7_75t_SL + PLACED ( 27000 30000 ) N ;
    - u_index.spare INVx1_ASAP7_75t_R + PLACED ( 104000 120000 ) N ;
END COMPONENTS

PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + LAYER M4 ( -72 0 ) ( 72 24 ) + PLACED ( 72 81000 ) N ;
    - eng_idx_valid + NET eng_idx_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M3 ( -72 0 ) ( 72 24 ) + PLACED ( 291528 60000 ) N ;
    - tri_ready + NET tri_ready + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -72 0 ) ( 72 24 ) + PLACED ( 291528 90000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -72 0 ) ( 72 24 ) + PLACED ( 72 20000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -72 0 ) ( 72 24 ) + PLACED ( 72 21000 ) N ;
END PINS

NETS 6 ;
    - clk ( PIN clk ) ( u_index.index_q\[0\] CLK ) ( u_index.index_q\[1\] CLK ) + USE CLOCK ;
    - eng_idx_valid ( PIN eng_idx_valid ) ( u_index.index_q\[0\] D ) ;
    - tri_ready ( PIN tri_ready ) ( u_index.index_q\[1\] D )
      + ROUTED M2 ( 101000 120000 ) ( 110000 * )
      NEW M8 ( 110000 120000 ) ( * 130000 ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_index.buffer A ) ;
    - scan_first ( u_index.buffer Y ) ( u_index.index_q\[0\] SI ) ( u_index.index_q\[1\] SI ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_index.inverter Y ) ;
END NETS

END DESIGN
