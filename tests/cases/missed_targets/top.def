VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sched_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 200000 ) ;
COMPONENTS 3 ;
    - u_slice0 sched_slice + FIXED ( 10000 10000 ) N ;
    - u_slice1 sched_slice + FIXED ( 10000 80000 ) FS ;
    - u_buffer BUFx2_ASAP7_75t_L + PLACED ( 150000 10000 ) N ;
END COMPONENTS
END DESIGN
