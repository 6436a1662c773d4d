VERSION 5.8 ;
DESIGN m7_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
NETS 3 ;
    - used ( PIN a ) + ROUTED M7 ( 80 1000 ) ( * 5000 ) ;
    - crossing ( PIN b ) + ROUTED M7 ( 1040 2000 ) ( * 6000 ) NEW M7 ( 1040 6000 ) ( 1232 6000 ) ;
    - on_free ( PIN c ) + ROUTED M7 ( 336 1000 ) ( * 2000 ) ;
END NETS
END DESIGN
