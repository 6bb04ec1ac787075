# Clean DEF for 'make test-vt': RVT and LVT cells only.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_good ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2160 2160 ) ;
COMPONENTS 3 ;
    - u_nand NAND2xp5_ASAP7_75t_R + PLACED ( 270 270 ) N ;
    - u_inv INVx2_ASAP7_75t_R + PLACED ( 540 270 ) N ;
    - u_buf BUFx2_ASAP7_75t_L + PLACED ( 810 270 ) N ;
END COMPONENTS
END DESIGN
