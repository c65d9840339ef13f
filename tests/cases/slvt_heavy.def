# deliberate test bug: three of five logic cells are SLVT, over the 25% limit.
# Read by the slvt-check-fault make target, whose check must fail on it.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN chem ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 7 ;
    - cell_a NAND2xp5_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - cell_b INVx1_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
    - cell_c BUFx2_ASAP7_75t_SL + PLACED ( 3240 1080 ) N ;
    - cell_d NOR2xp33_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - cell_e SDFHx1_ASAP7_75t_L + PLACED ( 5400 1080 ) N ;
    - tap_a TAPCELL_ASAP7_75t_R + FIXED ( 1080 2160 ) N ;
    - fill_a FILLER_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
END COMPONENTS
END DESIGN
