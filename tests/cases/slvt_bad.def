VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 8 ;
    - fast_0 BUFx2_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - fast_1 BUFx2_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
    - fast_2 INVx2_ASAP7_75t_SL + PLACED ( 3240 1080 ) N ;
    - slow_0 BUFx2_ASAP7_75t_L + PLACED ( 1080 1350 ) FS ;
    - slow_1 INVx2_ASAP7_75t_L + PLACED ( 2160 1350 ) FS ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 0 1080 ) N ;
    - fill_0 FILLER_ASAP7_75t_L + PLACED ( 4320 1080 ) N ;
    - fill_1 FILLER_ASAP7_75t_L + PLACED ( 4320 1350 ) FS ;
END COMPONENTS
END DESIGN
