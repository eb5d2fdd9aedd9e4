VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN guides_cover ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 2700 ) ;
COMPONENTS 3 ;
- u_first INVx1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
- u_second INVx1_ASAP7_75t_R + PLACED ( 8100 1080 ) N ;
- eco_reg\[3\]$_DFF_P_ INVx1_ASAP7_75t_R + PLACED ( 4860 0 ) N ;
END COMPONENTS
NETS 1 ;
- mid ( u_first Y ) ( u_second A ) ;
END NETS
END DESIGN
