VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN layout_slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 21600 ) ;
COMPONENTS 4 ;
- fast_inverter_0 INVx1_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
- fast_inverter_1 INVx1_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
- fast_inverter_2 INVx1_ASAP7_75t_SL + PLACED ( 3240 1080 ) N ;
- plain_inverter INVx1_ASAP7_75t_L + PLACED ( 4320 1080 ) N ;
END COMPONENTS
END DESIGN
