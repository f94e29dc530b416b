VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sre_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
COMPONENTS 9 ;
    - launch SDFHx1_ASAP7_75t_L + PLACED ( 1000 1000 ) N ;
    - capture SDFHx1_ASAP7_75t_L + PLACED ( 5000 1000 ) N ;
    - u_ram fakeram_256x128 + FIXED ( 20000 20000 ) N ;
    - hold1 BUFx2_ASAP7_75t_L + PLACED ( 2000 1000 ) N ;
    - hold2 HB1xp67_ASAP7_75t_L + PLACED ( 3000 1000 ) N ;
    - hold3 HB2xp67_ASAP7_75t_L + PLACED ( 4000 1000 ) N ;
    - hold4 HB1xp67_ASAP7_75t_L + PLACED ( 4000 2000 ) N ;
    - hold5 HB1xp67_ASAP7_75t_L + PLACED ( 3000 2000 ) N ;
    - hold6 HB1xp67_ASAP7_75t_L + PLACED ( 2000 2000 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - ev_valid + NET ev_valid + DIRECTION INPUT + USE SIGNAL ;
    - ev_ready + NET ev_ready + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 10 ;
    - clk ( PIN clk ) ( launch CLK ) ( capture CLK ) ( u_ram clk ) + USE CLOCK ;
    - launch_q ( launch QN ) ( hold1 A ) ( hold3 A ) ( hold5 A ) + USE SIGNAL ;
    - scan_link ( hold1 Y ) ( capture SI ) + USE SIGNAL ;
    - macro_a ( hold3 Y ) ( hold4 A ) + USE SIGNAL ;
    - macro_b ( hold4 Y ) ( u_ram addr_in[0] ) + USE SIGNAL ;
    - ev_valid ( PIN ev_valid ) ( hold2 A ) + USE SIGNAL ;
    - port_in ( hold2 Y ) ( capture D ) + USE SIGNAL ;
    - capture_q ( capture QN ) ( PIN ev_ready ) + USE SIGNAL ;
    - other_a ( hold5 Y ) ( hold6 A ) + USE SIGNAL ;
    - other_d ( hold6 Y ) ( launch D ) + USE SIGNAL ;
END NETS
END DESIGN
