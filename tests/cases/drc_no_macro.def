VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eutin_es ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 243000 158300 ) ;
COMPONENTS 1 ;
    - u_regs._087_ AND3x1_ASAP7_75t_L + PLACED ( 90000 4320 ) N ;
END COMPONENTS
END DESIGN
