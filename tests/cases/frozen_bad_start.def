VERSION 5.8 ;
DESIGN frozen_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 4 ;
    - kept NAND2xp5_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - moved INVx1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - removed INVx1_ASAP7_75t_L + PLACED ( 3240 1080 ) N ;
    - FILLER_0_70 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 3780 1080 ) N ;
END COMPONENTS
END DESIGN
