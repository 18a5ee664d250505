VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gds_empty_cell ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 90000 ) ;
COMPONENTS 2 ;
    - table fakeram_256x128 + FIXED ( 0 0 ) N ;
    - driver BUFx2_ASAP7_75t_R + PLACED ( 17280 1080 ) N ;
END COMPONENTS
END DESIGN
