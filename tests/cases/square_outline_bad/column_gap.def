# Written by make_defs.py in this folder from build/lag_slice_tall/place.def.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lag_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 64044 136080 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 1186 BY 1 STEP 54 0 ;
ROW ROW_503_2 asap7sc7p5t 17820 135810 FS DO 526 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_cturn.u_bank0.u_macro fakeregfile_128x64 + FIXED ( 0 27448 ) FN + HALO 1080 540 1080 540 ;
    - u_cturn.u_bank1.u_macro fakeregfile_128x64 + FIXED ( 55674 32448 ) N + HALO 1080 540 1080 540 ;
    - u_fft.u_buffer_a.u_macro fakeregfile_64x64 + FIXED ( 0 61048 ) FN + HALO 1080 540 1080 540 ;
    - u_fft.u_buffer_b.u_macro fakeregfile_64x64 + FIXED ( 55674 66048 ) N + HALO 1080 540 1080 540 ;
    - u_peak.u_bank0.u_macro fakeram_256x64 + FIXED ( 0 94080 ) FN + HALO 1080 540 1080 540 ;
    - u_peak.u_bank1.u_macro fakeram_256x64 + FIXED ( 47304 94080 ) N + HALO 1080 540 1080 540 ;
END COMPONENTS
END DESIGN
