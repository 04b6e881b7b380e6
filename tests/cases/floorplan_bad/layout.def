VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gyulor_pdm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 222000 ) ( 74000 222000 ) ( 74000 444000 ) ( 148000 444000 ) ( 148000 0 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 2660 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 300000 N DO 600 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - gen_bank\[0\].gen_column\[0\].u_sram.u_macro fakeram_256x128 + FIXED ( 8208 15120 ) FS ;
    - gen_bank\[2\].gen_column\[1\].u_sram.u_macro fakeram_256x128 + FIXED ( 20000 15120 ) N ;
    - u_regfile.cfg_width\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 30000 300000 ) N ;
    - u_core_reset_sync.sync_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 40000 5000 ) N ;
END COMPONENTS
PINS 4 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 50000 42 ) N ;
    - core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 74042 223000 ) N ;
    - m_axis_tdata[0] + NET m_axis_tdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 100000 ) N ;
    - test_scan_out[0] + NET test_scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -42 -12 ) ( 42 12 )
        + FIXED ( 60000 42 ) N ;
END PINS
NETS 3 ;
    - core_rst_n ( PIN core_rst_n ) ( u_core_reset_sync.sync_q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - test_scan_out[0] ( PIN test_scan_out[0] ) ( u_core_reset_sync.sync_q\[0\]$_DFF_P_ QN ) + USE SIGNAL ;
    - wide_net ( u_regfile.cfg_width\[0\]$_DFFE_PP_ QN ) ( u_core_reset_sync.sync_q\[0\]$_DFF_P_ SI ) + USE SIGNAL
      + ROUTED M9 ( 30000 300000 ) ( 40000 * ) ;
END NETS
END DESIGN
