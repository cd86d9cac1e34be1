VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN two_flops ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5000 5000 ) ;
COMPONENTS 4 ;
    - first DFFHQNx1_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - second DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - third INVx1_ASAP7_75t_SL + PLACED ( 3240 1080 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 3564 1080 ) N ;
END COMPONENTS
END DESIGN
