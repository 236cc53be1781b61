# Floorplan check case: reference bank 1 turned to R0 (N) in place of MX (FS), so that its
# read data pins face the south edge. scripts/check_floorplan.py must reject it.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN amber_ofu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 210884 142036 ) ;
ROW ROW_0_1 asap7sc7p5t 2160 2160 N DO 610 BY 1 STEP 54 0 ;
ROW ROW_0_2 asap7sc7p5t 55890 2160 N DO 214 BY 1 STEP 54 0 ;
ROW ROW_509 asap7sc7p5t 2160 139590 FS DO 3825 BY 1 STEP 54 0 ;

COMPONENTS 8 ;
    - u_cur_store0.u_macro fakeram_256x64 + FIXED ( 37152 2160 ) FN ;
    - u_cur_store1.u_macro fakeram_256x64 + FIXED ( 37152 44160 ) FN ;
    - u_ref_bank0.u_macro fakeram_256x128 + FIXED ( 69498 2184 ) S ;
    - u_ref_bank1.u_macro fakeram_256x128 + FIXED ( 106218 2184 ) N ;
    - u_ref_bank2.u_macro fakeram_256x128 + FIXED ( 122938 2184 ) S ;
    - u_ref_bank3.u_macro fakeram_256x128 + FIXED ( 159658 2184 ) FS ;
    - u_vec_store0.u_macro fakeram_256x64 + FIXED ( 191990 44160 ) N ;
    - u_vec_store1.u_macro fakeram_256x64 + FIXED ( 191990 2160 ) N ;
END COMPONENTS

END DESIGN
