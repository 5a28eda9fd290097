VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fundao_caf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 408628 209250 ) ;
ROW spine_1 asap7sc7p5t 0 95580 N DO 7567 BY 1 STEP 54 0 ;
ROW port_row_1 asap7sc7p5t 200448 270 FS DO 143 BY 1 STEP 54 0 ;
ROW port_row_2 asap7sc7p5t 200448 540 N DO 143 BY 1 STEP 54 0 ;
ROW port_row_3 asap7sc7p5t 200448 810 FS DO 143 BY 1 STEP 54 0 ;
ROW port_row_4 asap7sc7p5t 200448 1080 N DO 143 BY 1 STEP 54 0 ;
ROW port_row_5 asap7sc7p5t 200448 1350 FS DO 143 BY 1 STEP 54 0 ;
ROW port_row_6 asap7sc7p5t 200448 1620 N DO 143 BY 1 STEP 54 0 ;
ROW port_row_8 asap7sc7p5t 200448 2160 N DO 143 BY 1 STEP 54 0 ;
ROW west_row asap7sc7p5t 98388 270 FS DO 140 BY 1 STEP 54 0 ;
COMPONENTS 16 ;
    - u_slice0 lag_slice + FIXED ( 5040 114720 ) N + HALO 1080 1080 1080 1080 ;
    - u_slice1 lag_slice + FIXED ( 107136 114720 ) N + HALO 1080 1080 1080 1080 ;
    - u_slice2 lag_slice + FIXED ( 209280 114720 ) N + HALO 1080 1080 1080 1080 ;
    - u_slice3 lag_slice + FIXED ( 311424 114720 ) N + HALO 1080 1080 1080 1080 ;
    - u_slice4 lag_slice + FIXED ( 311424 36 ) S + HALO 1080 1080 1080 1080 ;
    - u_slice5 lag_slice + FIXED ( 209280 36 ) S + HALO 1080 1080 1080 1080 ;
    - u_slice6 lag_slice + FIXED ( 107136 36 ) S + HALO 1080 1080 1080 1080 ;
    - u_slice7 lag_slice + FIXED ( 5040 36 ) S + HALO 1080 1080 1080 1080 ;
    - cap_west TAPCELL_ASAP7_75t_R + FIXED ( 200448 270 ) FS ;
    - in_wd0 BUFx4_ASAP7_75t_R + FIXED ( 202392 270 ) FS ;
    - in_wd1 BUFx4_ASAP7_75t_R + PLACED ( 150012 95580 ) N ;
    - in_wd2 BUFx4_ASAP7_75t_R + FIXED ( 207630 1620 ) N ;
    - in_req_a BUFx4_ASAP7_75t_R + FIXED ( 201042 540 ) N ;
    - in_req_b BUFx4_ASAP7_75t_R + FIXED ( 201528 540 ) N ;
    - u_regs_inv INVx2_ASAP7_75t_R + PLACED ( 204012 810 ) FS ;
    - hold_buf BUFx2_ASAP7_75t_R + PLACED ( 204012 50004 ) N ;
END COMPONENTS
PINS 5 ;
    - reg_wdata[0] + NET reg_wdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 0 ) ( 16 70 )
        + FIXED ( 202560 0 ) N ;
    - reg_wdata[1] + NET reg_wdata[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 0 ) ( 16 70 )
        + FIXED ( 202688 0 ) N ;
    - reg_wdata[2] + NET reg_wdata[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 0 ) ( 16 70 )
        + FIXED ( 200640 0 ) N ;
    - reg_req + NET reg_req + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + FIXED ( 201468 0 ) N ;
    - reg_addr[0] + NET reg_addr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + FIXED ( 201564 0 ) N ;
END PINS
NETS 5 ;
    - reg_wdata[0] ( PIN reg_wdata[0] ) ( in_wd0 A ) ;
    - reg_wdata[1] ( PIN reg_wdata[1] ) ( in_wd1 A ) ;
    - reg_wdata[2] ( PIN reg_wdata[2] ) ( in_wd2 A ) ;
    - reg_req ( PIN reg_req ) ( in_req_a A ) ( in_req_b A ) ;
    - reg_addr[0] ( PIN reg_addr[0] ) ;
END NETS
END DESIGN
