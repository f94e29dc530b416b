VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sre_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 5 ;
    - chain_a0 SDFHx1_ASAP7_75t_SL + PLACED ( 1000 1000 ) N ;
    - chain_a1 SDFHx1_ASAP7_75t_SL + PLACED ( 3000 1000 ) N ;
    - chain_b0 SDFHx1_ASAP7_75t_SL + PLACED ( 5000 1000 ) N ;
    - u_sync.meta$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 7000 1000 ) N ;
    - logic_0 NAND2x1_ASAP7_75t_SL + PLACED ( 9000 1000 ) N ;
END COMPONENTS
PINS 7 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - hclk + NET hclk + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
BLOCKAGES 1 ;
    - LAYER M7 RECT ( 10000 0 ) ( 16000 20000 ) ;
END BLOCKAGES
NETS 10 ;
    - clk ( PIN clk ) ( chain_a0 CLK ) ( chain_a1 CLK ) + USE CLOCK ;
    - hclk ( PIN hclk ) ( chain_b0 CLK ) ( u_sync.meta$_DFF_P_ CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( chain_a0 SE ) ( chain_a1 SE ) ( chain_b0 SE ) ( u_sync.meta$_DFF_P_ SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_a0 SI ) + USE SIGNAL
      + ROUTED M2 ( 0 500 ) ( 1000 * ) ;
    - a0_q ( chain_a0 QN ) ( chain_a1 SI ) + USE SIGNAL
      + ROUTED M2 ( 1000 500 ) ( 3000 * ) ;
    - a1_q ( chain_a1 QN ) ( chain_b0 SI ) + USE SIGNAL
      + ROUTED M2 ( 3000 500 ) ( 5000 * ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( chain_b0 QN ) + USE SIGNAL
      + ROUTED M2 ( 5000 500 ) ( 5000 0 ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_sync.meta$_DFF_P_ SI ) + USE SIGNAL
      + ROUTED M2 ( 7000 0 ) ( * 500 ) ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_sync.meta$_DFF_P_ QN ) + USE SIGNAL
      + ROUTED M2 ( 7000 500 ) ( * 0 ) ;
    - bus_crossing ( logic_0 Y ) ( chain_a0 D ) + USE SIGNAL
      + ROUTED M7 ( 9000 1000 ) ( 12000 * )
      NEW M2 ( 12000 1000 ) ( 13000 * ) ;
END NETS
END DESIGN
