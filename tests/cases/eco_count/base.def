VERSION 5.8 ;
DESIGN lsu_req ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 4 ;
    - u_slots.valid\[0\]$_SDFF_PP0_ SDFHx4_ASAP7_75t_SL + PLACED ( 1000 1080 ) N ;
    - _32019_ INVx2_ASAP7_75t_SL + PLACED ( 2000 1080 ) N ;
    - _32020_ AND2x2_ASAP7_75t_SL + PLACED ( 3000 1080 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 4000 1080 ) N ;
END COMPONENTS
END DESIGN
