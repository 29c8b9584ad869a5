VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 20 ;
    - u_reset_sync.rst_n_out$_DFF_P_ DFFQNx1 + PLACED ( 1000 1000 ) N ;
    - ra\[0\]$_DFF_P_ SDFQNx1 + PLACED ( 2000 2000 ) N ;
    - rb\[0\]$_DFF_P_ SDFQNx1 + PLACED ( 2000 4000 ) N ;
    - rc\[0\]$_DFF_P_ SDFQNx1 + PLACED ( 2000 6000 ) N ;
    - u_join NOR2x1 + PLACED ( 6000 3000 ) N ;
    - u_allocate NOR2x1 + PLACED ( 10000 5000 ) N ;
    - r1$_DFF_P_ SDFQNx1 + PLACED ( 12000 3000 ) N ;
    - r2$_DFF_P_ SDFQNx1 + PLACED ( 12000 6000 ) N ;
    - u_y1 INVx1 + PLACED ( 16000 3000 ) N ;
    - u_y2 INVx1 + PLACED ( 16000 6000 ) N ;
    - spare_c0_tielo TIELOx1 + PLACED ( 9000 8000 ) N ;
    - spare_c0_inv_0 INVx1 + PLACED ( 9500 8000 ) N ;
    - spare_c0_nand2_0 NAND2x1 + PLACED ( 10000 8000 ) N ;
    - spare_c0_nor2_0 NOR2x1 + PLACED ( 10500 8000 ) N ;
    - spare_c0_dff_0 DFFQNx1 + PLACED ( 11000 8000 ) N ;
    - spare_c1_tielo TIELOx1 + PLACED ( 30000 15000 ) N ;
    - spare_c1_inv_0 INVx1 + PLACED ( 30500 15000 ) N ;
    - spare_c1_nand2_0 NAND2x1 + PLACED ( 31000 15000 ) N ;
    - spare_c1_nor2_0 NOR2x1 + PLACED ( 31500 15000 ) N ;
    - spare_c1_dff_0 DFFQNx1 + PLACED ( 32000 15000 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -10 -10 ) ( 10 10 )
        + PLACED ( 0 1000 ) N ;
    - md_in + NET md_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -10 -10 ) ( 10 10 )
        + PLACED ( 0 9000 ) N ;
END PINS
END DESIGN
