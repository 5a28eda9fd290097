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
    - u_cturn.u_bank0.u_macro fakeregfile_128x64 + FIXED ( 0 32448 ) FN + HALO 1080 540 1080 540 ;
    - u_cturn.u_bank1.u_macro fakeregfile_128x64 + FIXED ( 55674 32448 ) N + HALO 1080 540 1080 540 ;
    - u_fft.u_buffer_a.u_macro fakeregfile_64x64 + FIXED ( 0 66048 ) FN + HALO 1080 540 1080 540 ;
    - u_fft.u_buffer_b.u_macro fakeregfile_64x64 + FIXED ( 55674 66048 ) N + HALO 1080 540 1080 540 ;
    - u_peak.u_bank0.u_macro fakeram_256x64 + FIXED ( 0 94080 ) FN + HALO 1080 540 1080 540 ;
    - u_peak.u_bank1.u_macro fakeram_256x64 + FIXED ( 47304 94080 ) N + HALO 1080 540 1080 540 ;
END COMPONENTS
PINS 176 ;
- bc_clear + NET bc_clear + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 21948 42 ) N ;
- bc_i[0] + NET bc_i[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 22476 42 ) N ;
- bc_i[1] + NET bc_i[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 22716 42 ) N ;
- bc_i[2] + NET bc_i[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 23100 42 ) N ;
- bc_i[3] + NET bc_i[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 23484 42 ) N ;
- bc_i[4] + NET bc_i[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 23964 42 ) N ;
- bc_i[5] + NET bc_i[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 24252 42 ) N ;
- bc_i[6] + NET bc_i[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 24636 42 ) N ;
- bc_i[7] + NET bc_i[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 25020 42 ) N ;
- bc_q[0] + NET bc_q[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 25452 42 ) N ;
- bc_q[1] + NET bc_q[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 25788 42 ) N ;
- bc_q[2] + NET bc_q[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 26172 42 ) N ;
- bc_q[3] + NET bc_q[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 26556 42 ) N ;
- bc_q[4] + NET bc_q[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 26940 42 ) N ;
- bc_q[5] + NET bc_q[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 27324 42 ) N ;
- bc_q[6] + NET bc_q[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 27708 42 ) N ;
- bc_q[7] + NET bc_q[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 28092 42 ) N ;
- bc_valid + NET bc_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 21564 42 ) N ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 25836 42 ) N ;
- ctl_done[0] + NET ctl_done[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 58620 42 ) N ;
- ctl_done[1] + NET ctl_done[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 59004 42 ) N ;
- ctl_done[2] + NET ctl_done[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 59388 42 ) N ;
- ctl_done[3] + NET ctl_done[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 59772 42 ) N ;
- pk_bin[0] + NET pk_bin[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 56316 42 ) N ;
- pk_bin[1] + NET pk_bin[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 56700 42 ) N ;
- pk_bin[2] + NET pk_bin[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 57084 42 ) N ;
- pk_bin[3] + NET pk_bin[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 57468 42 ) N ;
- pk_bin[4] + NET pk_bin[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 57852 42 ) N ;
- pk_bin[5] + NET pk_bin[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 58236 42 ) N ;
- pk_exp[0] + NET pk_exp[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 52860 42 ) N ;
- pk_exp[1] + NET pk_exp[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 53244 42 ) N ;
- pk_exp[2] + NET pk_exp[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 53724 42 ) N ;
- pk_exp[3] + NET pk_exp[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 54012 42 ) N ;
- pk_lane[0] + NET pk_lane[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 55548 42 ) N ;
- pk_lane[1] + NET pk_lane[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 55932 42 ) N ;
- pk_mant[0] + NET pk_mant[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 46716 42 ) N ;
- pk_mant[10] + NET pk_mant[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 50460 42 ) N ;
- pk_mant[11] + NET pk_mant[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 50940 42 ) N ;
- pk_mant[12] + NET pk_mant[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 51324 42 ) N ;
- pk_mant[13] + NET pk_mant[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 51708 42 ) N ;
- pk_mant[14] + NET pk_mant[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 52236 42 ) N ;
- pk_mant[15] + NET pk_mant[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 52476 42 ) N ;
- pk_mant[1] + NET pk_mant[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 47100 42 ) N ;
- pk_mant[2] + NET pk_mant[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 47484 42 ) N ;
- pk_mant[3] + NET pk_mant[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 47868 42 ) N ;
- pk_mant[4] + NET pk_mant[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 48252 42 ) N ;
- pk_mant[5] + NET pk_mant[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 48636 42 ) N ;
- pk_mant[6] + NET pk_mant[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 48972 42 ) N ;
- pk_mant[7] + NET pk_mant[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 49404 42 ) N ;
- pk_mant[8] + NET pk_mant[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 49788 42 ) N ;
- pk_mant[9] + NET pk_mant[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 50172 42 ) N ;
- pk_pass[0] + NET pk_pass[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 54396 42 ) N ;
- pk_pass[1] + NET pk_pass[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 54780 42 ) N ;
- pk_pass[2] + NET pk_pass[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 55212 42 ) N ;
- rep_in_i[0] + NET rep_in_i[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 1596 ) N ;
- rep_in_i[1] + NET rep_in_i[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 1788 ) N ;
- rep_in_i[2] + NET rep_in_i[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 1980 ) N ;
- rep_in_i[3] + NET rep_in_i[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 2172 ) N ;
- rep_in_i[4] + NET rep_in_i[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 2364 ) N ;
- rep_in_i[5] + NET rep_in_i[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 2556 ) N ;
- rep_in_i[6] + NET rep_in_i[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 2748 ) N ;
- rep_in_i[7] + NET rep_in_i[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 2940 ) N ;
- rep_in_par + NET rep_in_par + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 1404 ) N ;
- rep_in_q[0] + NET rep_in_q[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 3132 ) N ;
- rep_in_q[1] + NET rep_in_q[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 3324 ) N ;
- rep_in_q[2] + NET rep_in_q[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 3516 ) N ;
- rep_in_q[3] + NET rep_in_q[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 3708 ) N ;
- rep_in_q[4] + NET rep_in_q[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 3900 ) N ;
- rep_in_q[5] + NET rep_in_q[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 4092 ) N ;
- rep_in_q[6] + NET rep_in_q[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 4284 ) N ;
- rep_in_q[7] + NET rep_in_q[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 4476 ) N ;
- rep_in_sow + NET rep_in_sow + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 1212 ) N ;
- rep_in_valid + NET rep_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 12020 ) N ;
- rep_out_i[0] + NET rep_out_i[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 64002 1596 ) N ;
- rep_out_i[1] + NET rep_out_i[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 64002 1788 ) N ;
- rep_out_i[2] + NET rep_out_i[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 64002 1980 ) N ;
- rep_out_i[3] + NET rep_out_i[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 64002 2172 ) N ;
- rep_out_i[4] + NET rep_out_i[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 64002 2364 ) N ;
- rep_out_i[5] + NET rep_out_i[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 64002 2556 ) N ;
- rep_out_i[6] + NET rep_out_i[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 64002 2748 ) N ;
- rep_out_i[7] + NET rep_out_i[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 64002 2940 ) N ;
- rep_out_par + NET rep_out_par + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 64002 1404 ) N ;
- rep_out_q[0] + NET rep_out_q[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 64002 3132 ) N ;
- rep_out_q[1] + NET rep_out_q[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 64002 3324 ) N ;
- rep_out_q[2] + NET rep_out_q[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 64002 3516 ) N ;
- rep_out_q[3] + NET rep_out_q[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 64002 3708 ) N ;
- rep_out_q[4] + NET rep_out_q[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 64002 3900 ) N ;
- rep_out_q[5] + NET rep_out_q[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 64002 4092 ) N ;
- rep_out_q[6] + NET rep_out_q[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 64002 4284 ) N ;
- rep_out_q[7] + NET rep_out_q[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 64002 4476 ) N ;
- rep_out_sow + NET rep_out_sow + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 64002 1212 ) N ;
- rep_out_valid + NET rep_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 64002 1020 ) N ;
- rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 32220 42 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 28476 42 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 28860 42 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 29244 42 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 29628 42 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 30012 42 ) N ;
- srf_addr[0] + NET srf_addr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 20700 42 ) N ;
- srf_addr[1] + NET srf_addr[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 20412 42 ) N ;
- srf_addr[2] + NET srf_addr[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 20028 42 ) N ;
- srf_addr[3] + NET srf_addr[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 19644 42 ) N ;
- srf_addr[4] + NET srf_addr[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 19212 42 ) N ;
- srf_addr[5] + NET srf_addr[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 18876 42 ) N ;
- srf_addr[6] + NET srf_addr[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 18492 42 ) N ;
- srf_addr[7] + NET srf_addr[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 18108 42 ) N ;
- srf_addr[8] + NET srf_addr[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 17724 42 ) N ;
- srf_rdata[0] + NET srf_rdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 17340 42 ) N ;
- srf_rdata[10] + NET srf_rdata[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 13548 42 ) N ;
- srf_rdata[11] + NET srf_rdata[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 13116 42 ) N ;
- srf_rdata[12] + NET srf_rdata[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 12732 42 ) N ;
- srf_rdata[13] + NET srf_rdata[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 12348 42 ) N ;
- srf_rdata[14] + NET srf_rdata[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 12060 42 ) N ;
- srf_rdata[15] + NET srf_rdata[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 11580 42 ) N ;
- srf_rdata[16] + NET srf_rdata[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 11196 42 ) N ;
- srf_rdata[17] + NET srf_rdata[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 10812 42 ) N ;
- srf_rdata[18] + NET srf_rdata[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 10572 42 ) N ;
- srf_rdata[19] + NET srf_rdata[19] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 10044 42 ) N ;
- srf_rdata[1] + NET srf_rdata[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 16956 42 ) N ;
- srf_rdata[20] + NET srf_rdata[20] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 9660 42 ) N ;
- srf_rdata[21] + NET srf_rdata[21] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 9276 42 ) N ;
- srf_rdata[22] + NET srf_rdata[22] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 8796 42 ) N ;
- srf_rdata[23] + NET srf_rdata[23] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 8508 42 ) N ;
- srf_rdata[24] + NET srf_rdata[24] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 8124 42 ) N ;
- srf_rdata[25] + NET srf_rdata[25] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 7740 42 ) N ;
- srf_rdata[26] + NET srf_rdata[26] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 7308 42 ) N ;
- srf_rdata[27] + NET srf_rdata[27] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 6972 42 ) N ;
- srf_rdata[28] + NET srf_rdata[28] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 6588 42 ) N ;
- srf_rdata[29] + NET srf_rdata[29] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 6204 42 ) N ;
- srf_rdata[2] + NET srf_rdata[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 16572 42 ) N ;
- srf_rdata[30] + NET srf_rdata[30] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 5820 42 ) N ;
- srf_rdata[31] + NET srf_rdata[31] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 5436 42 ) N ;
- srf_rdata[32] + NET srf_rdata[32] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 5052 42 ) N ;
- srf_rdata[33] + NET srf_rdata[33] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 4668 42 ) N ;
- srf_rdata[34] + NET srf_rdata[34] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 4284 42 ) N ;
- srf_rdata[35] + NET srf_rdata[35] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 34044 42 ) N ;
- srf_rdata[36] + NET srf_rdata[36] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 34428 42 ) N ;
- srf_rdata[37] + NET srf_rdata[37] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 34812 42 ) N ;
- srf_rdata[38] + NET srf_rdata[38] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 35196 42 ) N ;
- srf_rdata[39] + NET srf_rdata[39] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 35580 42 ) N ;
- srf_rdata[3] + NET srf_rdata[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 16188 42 ) N ;
- srf_rdata[40] + NET srf_rdata[40] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 35964 42 ) N ;
- srf_rdata[41] + NET srf_rdata[41] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 36348 42 ) N ;
- srf_rdata[42] + NET srf_rdata[42] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 36732 42 ) N ;
- srf_rdata[43] + NET srf_rdata[43] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 37068 42 ) N ;
- srf_rdata[44] + NET srf_rdata[44] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 37500 42 ) N ;
- srf_rdata[45] + NET srf_rdata[45] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 37884 42 ) N ;
- srf_rdata[46] + NET srf_rdata[46] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 38268 42 ) N ;
- srf_rdata[47] + NET srf_rdata[47] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 38556 42 ) N ;
- srf_rdata[48] + NET srf_rdata[48] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 39036 42 ) N ;
- srf_rdata[49] + NET srf_rdata[49] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 39420 42 ) N ;
- srf_rdata[4] + NET srf_rdata[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 15804 42 ) N ;
- srf_rdata[50] + NET srf_rdata[50] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 39804 42 ) N ;
- srf_rdata[51] + NET srf_rdata[51] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 40332 42 ) N ;
- srf_rdata[52] + NET srf_rdata[52] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 40572 42 ) N ;
- srf_rdata[53] + NET srf_rdata[53] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 40956 42 ) N ;
- srf_rdata[54] + NET srf_rdata[54] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 41340 42 ) N ;
- srf_rdata[55] + NET srf_rdata[55] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 41820 42 ) N ;
- srf_rdata[56] + NET srf_rdata[56] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 42108 42 ) N ;
- srf_rdata[57] + NET srf_rdata[57] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 42492 42 ) N ;
- srf_rdata[58] + NET srf_rdata[58] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 42876 42 ) N ;
- srf_rdata[59] + NET srf_rdata[59] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 43308 42 ) N ;
- srf_rdata[5] + NET srf_rdata[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 15420 42 ) N ;
- srf_rdata[60] + NET srf_rdata[60] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 43644 42 ) N ;
- srf_rdata[61] + NET srf_rdata[61] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 44028 42 ) N ;
- srf_rdata[62] + NET srf_rdata[62] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 44412 42 ) N ;
- srf_rdata[63] + NET srf_rdata[63] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 44796 42 ) N ;
- srf_rdata[6] + NET srf_rdata[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 15036 42 ) N ;
- srf_rdata[7] + NET srf_rdata[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 14652 42 ) N ;
- srf_rdata[8] + NET srf_rdata[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 14268 42 ) N ;
- srf_rdata[9] + NET srf_rdata[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 13884 42 ) N ;
- srf_req + NET srf_req + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 21180 136080 ) S ;
- srf_rexp[0] + NET srf_rexp[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 45180 42 ) N ;
- srf_rexp[1] + NET srf_rexp[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 45564 42 ) N ;
- srf_rexp[2] + NET srf_rexp[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 45948 42 ) N ;
- srf_rexp[3] + NET srf_rexp[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 46332 42 ) N ;
END PINS
END DESIGN
