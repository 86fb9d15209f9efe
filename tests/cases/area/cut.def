VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 60000 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 166 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 15120 FS DO 166 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - u_sequencer.state_reg sg13g2_sdfrbpq_1 + PLACED ( 20160 11340 ) N ;
    - u_sequencer.next_gate sg13g2_nand2_1 + PLACED ( 30240 11340 ) N ;
    - rebuffer1 sg13g2_buf_1 + PLACED ( 40320 15120 ) FS ;
    - hold2 sg13g2_dlygate4sd3_1 + PLACED ( 50400 15120 ) FS ;
END COMPONENTS
PINS 1 ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 13000 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT + SOFT RECT ( 60000 11