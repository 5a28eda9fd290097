# Written by make_defs.py in this folder from build/fundao_caf_square/place.def.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fundao_caf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 310876 296190 ) ;
COMPONENTS 8 ;
    - u_slice0 lag_slice + FIXED ( 5040 160080 ) N + HALO 1080 1080 1080 1080 ;
    - u_slice1 lag_slice + FIXED ( 78960 160080 ) N + HALO 1080 1080 1080 1080 ;
    - u_slice2 lag_slice + FIXED ( 152928 160080 ) N + HALO 1080 1080 1080 1080 ;
    - u_slice3 lag_slice + FIXED ( 226848 160080 ) N + HALO 1080 1080 1080 1080 ;
    - u_slice4 lag_slice + FIXED ( 226860 24 ) S + HALO 1080 1080 1080 1080 ;
    - u_slice5 lag_slice + FIXED ( 152892 24 ) S + HALO 1080 1080 1080 1080 ;
    - u_slice6 lag_slice + FIXED ( 78972 24 ) S + HALO 1080 1080 1080 1080 ;
    - u_slice7 lag_slice + FIXED ( 5004 24 ) S + HALO 1080 1080 1080 1080 ;
END COMPONENTS
END DESIGN
