VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hauyne_vpu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 324000 72090 ) ;
COMPONENTS 11 ;
    - u_imem0.u_ram fakeram_256x128 + FIXED ( 24 55370 ) W ;
    - u_imem1.u_ram fakeram_256x128 + FIXED ( 0 0 ) N ;
    - u_lmem0.u_ram fakeram_256x64 + FIXED ( 240000 50000 ) W ;
    - u_lmem1.u_ram fakeram_256x64 + FIXED ( 281976 55370 ) W ;
    - u_lmem2.u_ram fakeram_256x64 + FIXED ( 239976 0 ) FN ;
    - u_lmem3.u_ram fakeram_256x64 + FIXED ( 281976 0 ) FE ;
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
