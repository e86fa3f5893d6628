VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hauyne_vpu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 324000 72090 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 6000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 6000 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
    - u_imem0.u_ram_low fakeram_256x64 + FIXED ( 0 30090 ) W ;
    - u_imem1.u_ram_low fakeram_256x64 + FIXED ( 42000 30090 ) FN ;
    - u_imem0.u_ram_high fakeram_256x64 + FIXED ( 70000 20000 ) FN ;
    - u_imem1.u_ram_high fakeram_256x64 + FIXED ( 94720 30090 ) N ;
    - u_lmem0.u_ram fakeram_256x64 + FIXED ( 0 0 ) N ;
    - u_lmem1.u_ram fakeram_256x64 + FIXED ( 270000 30090 ) N ;
    - u_lmem3.u_ram fakeram_256x64 + FIXED ( 307280 30090 ) FN ;
    - u_sync_req.stage1 SDFHx1_ASAP7_75t_L + PLACED ( 150012 30240 ) N ;
    - u_sync_req.stage2 SDFHx1_ASAP7_75t_L + PLACED ( 152010 30240 ) N ;
    - count_q DFFHQNx1_ASAP7_75t_L + PLACED ( 160002 30510 ) FS ;
    - filler NAND2x1_ASAP7_75t_SL + PLACED ( 20000 30240 ) N ;
    - crowding INVx1_ASAP7_75t_L + PLACED ( 239490 5130 ) FS ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -42 ) ( 16 42 )
        + FIXED ( 10016 42 ) N ;
    - dma_req_valid + NET dma_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 150012 42 ) N ;
    - disp_launch_valid + NET disp_launch_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -12 -42 ) ( 12 42 )
        + FIXED ( 50004 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M2 18 + SHAPE FOLLOWPIN ( 0 270 ) ( 324000 270 ) ;
END SPECIALNETS
NETS 3 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_sync_req.stage2 SI ) + USE SIGNAL ;
    - sync_first ( u_sync_req.stage1 QN ) + USE SIGNAL ;
    - sync_second ( u_sync_req.stage2 QN ) ( u_sync_req.stage1 SI ) + USE SIGNAL ;
END NETS
END DESIGN
