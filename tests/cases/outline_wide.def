VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pcc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2438000 2108000 ) ;
ROW ROW_0 unithd 10120 10880 N DO 5204 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 10120 2094400 FS DO 5204 BY 1 STEP 460 0 ;
PINS 6 ;
    - residual_i[0] + NET residual_i[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 1671780 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 81190 242 ) N ;
    - sample_i[3] + NET sample_i[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 1500940 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 195270 242 ) N ;
    - smp_clk + NET smp_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 1451460 ) N ;
    - symbol_code[0] + NET symbol_code[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 611110 2107757 ) N ;
END PINS
NETS 6 ;
    - residual_i[0] ( PIN residual_i[0] ) + USE SIGNAL ;
    - ring_clk ( PIN ring_clk ) + USE SIGNAL ;
    - sample_i[3] ( PIN sample_i[3] ) + USE SIGNAL ;
    - scan_out[7] ( PIN scan_out[7] ) + USE SIGNAL ;
    - smp_clk ( PIN smp_clk ) + USE SIGNAL ;
    - symbol_code[0] ( PIN symbol_code[0] ) + USE SIGNAL ;
END NETS
END DESIGN
