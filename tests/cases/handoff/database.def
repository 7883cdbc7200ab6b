VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN handoff_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 8100 ) ;
COMPONENTS 2 ;
- u_driver BUFx2_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
- u_load BUFx2_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
END COMPONENTS
END DESIGN
