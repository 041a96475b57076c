# Deliberately wrong top floorplan for flow/check_floorplan.py (see README)
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ddu_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 633600 316800 ) ;
COMPONENTS 9 ;
    - u_slice_0 ddu_slice + FIXED ( 5760 5760 ) N ;
    - u_slice_1 ddu_slice + FIXED ( 155520 5760 ) N ;
    - u_slice_2 ddu_slice + FIXED ( 339840 5760 ) N ;
    - u_slice_3 ddu_slice + FIXED ( 490600 5760 ) N ;
    - u_slice_4 ddu_slice + FIXED ( 5760 172800 ) N ;
    - u_slice_5 ddu_slice + FIXED ( 155520 172800 ) FS ;
    - u_slice_6 ddu_slice + FIXED ( 339840 172800 ) FS ;
    - u_slice_7 ddu_slice + FIXED ( 489600 172800 ) FS ;
    - u_monitor_buffer BUFx2_ASAP7_75t_L + PLACED ( 316800 241920 ) N ;
END COMPONENTS
PINS 4 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( 0 -24 ) ( 192 24 )
      + PLACED ( 0 160000 ) N ;
    - s_axis_tvalid + NET s_axis_tvalid + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -24 0 ) ( 24 192 )
      + PLACED ( 100000 0 ) N ;
    - m_axis_tvalid + NET m_axis_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -192 -24 ) ( 0 24 )
      + PLACED ( 633600 160000 ) N ;
    - cfg_si + NET cfg_si + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -24 0 ) ( 24 192 )
      + PLACED ( 310000 0 ) N ;
END PINS
NETS 4 ;
    - core_clk ( PIN core_clk ) ;
    - s_axis_tvalid ( PIN s_axis_tvalid ) ;
    - m_axis_tvalid ( PIN m_axis_tvalid ) ;
    - cfg_si ( PIN cfg_si ) ;
END NETS
END DESIGN
