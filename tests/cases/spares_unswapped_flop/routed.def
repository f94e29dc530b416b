# Routed layout with one spare cluster and one design flop left unswapped,
# for scripts/check_layout.py (--chains 1) and scripts/check_floorplan.py.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sre_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 700 BY 1 STEP 54 0 ;
COMPONENTS 17 ;
    - chain_0 SDFHx1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - scan_lockup_0 DLLx1_ASAP7_75t_L + PLACED ( 4320 1080 ) N ;
    - chain_1 SDFHx1_ASAP7_75t_L + PLACED ( 6480 1080 ) N ;
    - u_core.mode_q DFFHQNx1_ASAP7_75t_L + PLACED ( 8640 1080 ) N ;
    - logic_0 NAND2x1_ASAP7_75t_L + PLACED ( 10800 1080 ) N ;
    - spare_0_nand2_0 NAND2x1_ASAP7_75t_L + PLACED ( 20034 1620 ) N ;
    - spare_0_nand2_1 NAND2x1_ASAP7_75t_L + PLACED ( 20358 1620 ) N ;
    - spare_0_nor2_0 NOR2x1_ASAP7_75t_L + PLACED ( 20682 1620 ) N ;
    - spare_0_nor2_1 NOR2x1_ASAP7_75t_L + PLACED ( 21006 1620 ) N ;
    - spare_0_inv_0 INVx1_ASAP7_75t_L + PLACED ( 21330 1620 ) N ;
    - spare_0_inv_1 INVx1_ASAP7_75t_L + PLACED ( 21492 1620 ) N ;
    - spare_0_buf BUFx2_ASAP7_75t_L + PLACED ( 21654 1620 ) N ;
    - spare_0_tie TIELOx1_ASAP7_75t_L + PLACED ( 21924 1620 ) N ;
    - spare_0_aoi21 AOI21x1_ASAP7_75t_L + PLACED ( 20034 1890 ) FS ;
    - spare_0_oai21 OAI21x1_ASAP7_75t_L + PLACED ( 20466 1890 ) FS ;
    - spare_0_xor2 XOR2x1_ASAP7_75t_L + PLACED ( 20898 1890 ) FS ;
    - spare_0_dff DFFHQNx1_ASAP7_75t_L + PLACED ( 21546 1890 ) FS ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - tck + NET tck + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
BLOCKAGES 1 ;
    - LAYER M7 RECT ( 30000 0 ) ( 36000 40000 ) ;
END BLOCKAGES
SPECIALNETS 0 ;
END SPECIALNETS
NETS 10 ;
    - clk ( PIN clk ) ( chain_0 CLK ) ( scan_lockup_0 CLK ) ( u_core.mode_q CLK ) + USE CLOCK ;
    - tck ( PIN tck ) ( chain_1 CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( chain_0 SE ) ( chain_1 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_0 SI ) + USE SIGNAL ;
    - chain_0_qn ( chain_0 QN ) ( scan_lockup_0 D ) + USE SIGNAL ;
    - lockup_q ( scan_lockup_0 Q ) ( chain_1 SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( chain_1 QN ) + USE SIGNAL ;
    - mode_d ( logic_0 Y ) ( u_core.mode_q D ) ( chain_0 D ) + USE SIGNAL
      + ROUTED M2 ( 1000 5000 ) ( 31000 * ) ;
    - mode_qn ( u_core.mode_q QN ) ( logic_0 A ) ( logic_0 B ) ( chain_1 D ) + USE SIGNAL ;
    - spare_0_tie_lo ( spare_0_tie L ) ( spare_0_nand2_0 A ) ( spare_0_nand2_0 B ) ( spare_0_nand2_1 A )
      ( spare_0_nand2_1 B ) ( spare_0_nor2_0 A ) ( spare_0_nor2_0 B ) ( spare_0_nor2_1 A ) ( spare_0_nor2_1 B )
      ( spare_0_inv_0 A ) ( spare_0_inv_1 A ) ( spare_0_buf A ) ( spare_0_aoi21 A1 ) ( spare_0_aoi21 A2 )
      ( spare_0_aoi21 B ) ( spare_0_oai21 A1 ) ( spare_0_oai21 A2 ) ( spare_0_oai21 B ) ( spare_0_xor2 A )
      ( spare_0_xor2 B ) ( spare_0_dff CLK ) ( spare_0_dff D ) + USE SIGNAL ;
END NETS
END DESIGN
