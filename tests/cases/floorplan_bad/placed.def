# Placed layout that breaks every floorplan rule, for scripts/check_floorplan.py.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sre_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 160000 160000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2900 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 2900 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_ingress.u_fifo_lo.u_ram fakeregfile_128x64 + FIXED ( 29080 120000 ) N ;
    - u_coalesce.u_rec0.u_ram fakeram_256x128 + FIXED ( 41440 50000 ) E ;
    - u_coalesce.u_rec2.u_ram fakeram_256x128 + FIXED ( 30000 40000 ) FN ;
    - u_coalesce.u_ctl_q_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 30000 119000 ) N ;
    - u_rx.state_reg SDFHx1_ASAP7_75t_L + PLACED ( 5000 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 1080 1080 ) N ;
END COMPONENTS
PINS 3 ;
    - ev_valid + NET ev_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 160000 80000 ) N ;
    - ha_rx_valid + NET ha_rx_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 80000 ) N ;
    - tdo + NET tdo + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 50000 160000 ) N ;
END PINS
BLOCKAGES 2 ;
    - LAYER M7 RECT ( 10000 0 ) ( 26000 160000 ) ;
    - PLACEMENT RECT ( 27080 118000 ) ( 39440 155600 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 544 + SHAPE STRIPE ( 12000 1000 ) ( 12000 150000 )
      NEW M9 1600 + SHAPE STRIPE ( 20000 1000 ) ( 20000 150000 ) ;
END SPECIALNETS
END DESIGN
