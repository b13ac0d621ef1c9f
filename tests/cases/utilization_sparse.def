VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN utilization_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40000 ) ;
ROW ROW_0 CoreSite 15360 15120 N DO 60 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 15360 18900 FS DO 60 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - inverter sg13g2_inv_1 + PLACED ( 15360 15120 ) N ;
    - buffer sg13g2_buf_4 + PLACED ( 20160 15120 ) N ;
    - flop sg13g2_sdfrbpq_1 + PLACED ( 15360 18900 ) FS ;
    - filler sg13g2_fill_8 + PLACED ( 30000 18900 ) FS ;
END COMPONENTS
END DESIGN
