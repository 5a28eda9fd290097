# Written by make_def.py in this folder.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fundao_caf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 408628 209250 ) ;
COMPONENTS 23 ;
- spare_host_flop0 SDFHx1_ASAP7_75t_R + FIXED ( 260010 100440 ) N ;
- spare_host_flop1 SDFHx1_ASAP7_75t_R + FIXED ( 261360 100440 ) N ;
- spare_host_flop2 SDFHx1_ASAP7_75t_R + FIXED ( 262710 100440 ) N ;
- spare_host_tielo TIELOx1_ASAP7_75t_L + FIXED ( 264060 100440 ) N ;
- spare_host_tiehi TIEHIx1_ASAP7_75t_L + FIXED ( 264222 100440 ) N ;
- spare_host_inv0 INVx2_ASAP7_75t_L + FIXED ( 264384 100440 ) N ;
- spare_host_inv1 INVx2_ASAP7_75t_L + FIXED ( 264600 100440 ) N ;
- spare_host_nand2 NAND2x1_ASAP7_75t_L + FIXED ( 260010 100710 ) FS ;
- spare_host_nor2 NOR2x1_ASAP7_75t_L + FIXED ( 260334 100710 ) FS ;
- spare_host_and2 AND2x2_ASAP7_75t_L + FIXED ( 260658 100710 ) FS ;
- spare_host_or2 OR2x2_ASAP7_75t_L + FIXED ( 260982 100710 ) FS ;
- spare_host_aoi21 AOI21x1_ASAP7_75t_L + FIXED ( 261306 100710 ) FS ;
- spare_host_oai21 OAI21x1_ASAP7_75t_L + FIXED ( 261738 100710 ) FS ;
- spare_host_ao22 AO22x1_ASAP7_75t_L + FIXED ( 262170 100710 ) FS ;
- spare_host_xor2 XOR2x2_ASAP7_75t_L + FIXED ( 262656 100710 ) FS ;
- spare_host_buf2 BUFx2_ASAP7_75t_L + FIXED ( 263250 100710 ) FS ;
- spare_host_buf4 BUFx4_ASAP7_75t_L + FIXED ( 263520 100710 ) FS ;
- u_regs_a SDFHx1_ASAP7_75t_R + PLACED ( 199990 100440 ) N ;
- u_regs_b SDFHx1_ASAP7_75t_R + PLACED ( 201340 100440 ) N ;
- u_regs_c SDFHx1_ASAP7_75t_R + PLACED ( 202690 100440 ) N ;
- u_core0 SDFHx1_ASAP7_75t_R + PLACED ( 150010 100440 ) N ;
- scan_lockup DLLx1_ASAP7_75t_R + PLACED ( 151360 100440 ) N ;
- u_gate ICGx1_ASAP7_75t_R + PLACED ( 204040 100440 ) N ;
END COMPONENTS
PINS 4 ;
- host_clk + NET host_clk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 84 ) + FIXED ( 203460 0 ) N ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 84 ) + FIXED ( 204228 0 ) N ;
- scan_in[19] + NET chain_0 + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 84 ) + FIXED ( 205188 0 ) N ;
- scan_out[19] + NET chain_8 + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 84 ) + FIXED ( 205380 0 ) N ;
END PINS
NETS 12 ;
- host_clk ( PIN host_clk ) ( u_gate CLK ) ( u_regs_a CLK ) ( u_regs_b CLK ) ( u_regs_c CLK ) ( spare_host_flop0 CLK ) ;
- host_gclk ( u_gate GCLK ) ( spare_host_flop2 CLK ) ;
- core_clk ( PIN core_clk ) ( spare_host_flop1 CLK ) ( u_core0 CLK ) ( scan_lockup CLK ) ;
- chain_0 ( PIN scan_in[19] ) ( spare_host_flop1 SI ) ;
- chain_1 ( spare_host_flop1 QN ) ( spare_host_flop0 SI ) ;
- chain_2 ( spare_host_flop0 QN ) ( u_core0 SI ) ;
- chain_3 ( u_core0 QN ) ( scan_lockup D ) ;
- chain_4 ( scan_lockup Q ) ( u_regs_a SI ) ;
- chain_5 ( u_regs_a QN ) ( spare_host_flop2 SI ) ;
- chain_6 ( spare_host_flop2 QN ) ( u_regs_b SI ) ;
- chain_7 ( u_regs_b QN ) ( u_regs_c SI ) ;
- chain_8 ( u_regs_c QN ) ( PIN scan_out[19] ) ;
END NETS
END DESIGN
