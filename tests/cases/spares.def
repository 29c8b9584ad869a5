VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 22000 0 ) ( 22000 11000 ) ( 0 11000 ) ;
ROW ROW_0 asap7sc7p5t 1000 1000 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1000 3430 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1000 3700 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_29_1 asap7sc7p5t 1000 8830 FS DO 74 BY 1 STEP 54 0 ;
ROW ROW_29_2 asap7sc7p5t 8020 8830 FS DO 240 BY 1 STEP 54 0 ;
ROW ROW_30_1 asap7sc7p5t 1000 9100 N DO 74 BY 1 STEP 54 0 ;
ROW ROW_30_2 asap7sc7p5t 8020 9100 N DO 240 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 1000 10450 FS DO 370 BY 1 STEP 54 0 ;
COMPONENTS 21 ;
    - ram0 fakeram7_64x21 + FIXED ( 5000 6000 ) N ;
    - spare_r1c1_flop_0 SDFHx1_ASAP7_75t_R + FIXED ( 5325 3700 ) N ;
    - spare_r1c1_nand2_0 NAND2x1_ASAP7_75t_L + FIXED ( 5676 3430 ) FS ;
    - spare_r1c1_tiehi_0 TIEHIx1_ASAP7_75t_R + FIXED ( 6000 3430 ) FS ;
    - spare_r1c1_tielo_0 TIELOx1_ASAP7_75t_R + FIXED ( 6162 3430 ) FS ;
    - spare_r1c2_flop_0 SDFHx1_ASAP7_75t_R + FIXED ( 15325 3700 ) N ;
    - spare_r1c2_nand2_0 NAND2x1_ASAP7_75t_L + FIXED ( 15676 3430 ) FS ;
    - spare_r1c2_tiehi_0 TIEHIx1_ASAP7_75t_R + FIXED ( 16000 3430 ) FS ;
    - spare_r1c2_tielo_0 TIELOx1_ASAP7_75t_R + FIXED ( 16162 3430 ) FS ;
    - spare_r2c1_flop_0 SDFHx1_ASAP7_75t_R + FIXED ( 2325 9100 ) N ;
    - spare_r2c1_nand2_0 NAND2x1_ASAP7_75t_L + FIXED ( 2676 8830 ) FS ;
    - spare_r2c1_tiehi_0 TIEHIx1_ASAP7_75t_R + FIXED ( 3000 8830 ) FS ;
    - spare_r2c1_tielo_0 TIELOx1_ASAP7_75t_R + FIXED ( 3162 8830 ) FS ;
    - spare_r2c2_flop_0 SDFHx1_ASAP7_75t_R + FIXED ( 10575 9100 ) N ;
    - spare_r2c2_nand2_0 NAND2x1_ASAP7_75t_L + FIXED ( 10926 8830 ) FS ;
    - spare_r2c2_tiehi_0 TIEHIx1_ASAP7_75t_R + FIXED ( 11250 8830 ) FS ;
    - spare_r2c2_tielo_0 TIELOx1_ASAP7_75t_R + FIXED ( 11412 8830 ) FS ;
    - spare_r2c3_flop_0 SDFHx1_ASAP7_75t_R + FIXED ( 17075 9100 ) N ;
    - spare_r2c3_nand2_0 NAND2x1_ASAP7_75t_L + FIXED ( 17426 8830 ) FS ;
    - spare_r2c3_tiehi_0 TIEHIx1_ASAP7_75t_R + FIXED ( 17750 8830 ) FS ;
    - spare_r2c3_tielo_0 TIELOx1_ASAP7_75t_R + FIXED ( 17912 8830 ) FS ;
END COMPONENTS
PINS 1 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 11000 42 ) N ;
END PINS
NETS 11 ;
    - core_clk ( PIN core_clk ) ( spare_r1c1_flop_0 CLK ) ( spare_r1c2_flop_0 CLK ) ( spare_r2c1_flop_0 CLK ) ( spare_r2c2_flop_0 CLK ) ( spare_r2c3_flop_0 CLK ) + USE CLOCK ;
    - spare_r1c1_tiehi ( spare_r1c1_tiehi_0 H ) ( spare_r1c1_nand2_0 A ) ( spare_r1c1_nand2_0 B ) + USE SIGNAL ;
    - spare_r1c1_tielo ( spare_r1c1_tielo_0 L ) ( spare_r1c1_flop_0 D ) ( spare_r1c1_flop_0 SE ) ( spare_r1c1_flop_0 SI ) + USE SIGNAL ;
    - spare_r1c2_tiehi ( spare_r1c2_tiehi_0 H ) ( spare_r1c2_nand2_0 A ) ( spare_r1c2_nand2_0 B ) + USE SIGNAL ;
    - spare_r1c2_tielo ( spare_r1c2_tielo_0 L ) ( spare_r1c2_flop_0 D ) ( spare_r1c2_flop_0 SE ) ( spare_r1c2_flop_0 SI ) + USE SIGNAL ;
    - spare_r2c1_tiehi ( spare_r2c1_tiehi_0 H ) ( spare_r2c1_nand2_0 A ) ( spare_r2c1_nand2_0 B ) + USE SIGNAL ;
    - spare_r2c1_tielo ( spare_r2c1_tielo_0 L ) ( spare_r2c1_flop_0 D ) ( spare_r2c1_flop_0 SE ) ( spare_r2c1_flop_0 SI ) + USE SIGNAL ;
    - spare_r2c2_tiehi ( spare_r2c2_tiehi_0 H ) ( spare_r2c2_nand2_0 A ) ( spare_r2c2_nand2_0 B ) + USE SIGNAL ;
    - spare_r2c2_tielo ( spare_r2c2_tielo_0 L ) ( spare_r2c2_flop_0 D ) ( spare_r2c2_flop_0 SE ) ( spare_r2c2_flop_0 SI ) + USE SIGNAL ;
    - spare_r2c3_tiehi ( spare_r2c3_tiehi_0 H ) ( spare_r2c3_nand2_0 A ) ( spare_r2c3_nand2_0 B ) + USE SIGNAL ;
    - spare_r2c3_tielo ( spare_r2c3_tielo_0 L ) ( spare_r2c3_flop_0 D ) ( spare_r2c3_flop_0 SE ) ( spare_r2c3_flop_0 SI ) + USE SIGNAL ;
END NETS
END DESIGN
