VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slot ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 30000 ) ( 36000 30000 ) ( 36000 20000 ) ( 48000 20000 ) ( 48000 0 ) ;
COMPONENTS 2 ;
    - ram0 fakeram7_64x21 + FIXED ( 30000 2160 ) FN ;
    - inverter0 INVx1_ASAP7_75t_R + PLACED ( 5000 5000 ) N ;
END COMPONENTS
PINS 6 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -1000 -10000 ) ( 1000 10000 )
        + FIXED ( 20000 15000 ) N ;
    - tlb_in[0] + NET tlb_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 10020 ) N ;
    - tlb_in[1] + NET tlb_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 12036 ) N ;
    - reg_ack + NET reg_ack + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 20052 42 ) N ;
    - axi_arvalid + NET axi_arvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -200 -12 ) ( 200 12 )
        + FIXED ( 35704 25020 ) N ;
    - axi_rvalid + NET axi_rvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 40012 19704 ) N ;
END PINS
END DESIGN
