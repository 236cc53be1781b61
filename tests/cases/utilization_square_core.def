VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN amber_ofu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 104320 104320 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_369 asap7sc7p5t 2160 101790 N DO 1852 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_ref_bank0.u_macro fakeram_256x128 + FIXED ( 10000 2160 ) N ;
    - u_tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 2160 2160 ) FS ;
    - u_inv_0 INVx1_ASAP7_75t_R + PLACED ( 40000 2160 ) FS ;
    - u_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 40000 2430 ) N ;
END COMPONENTS
END DESIGN
