VERSION 5.8 ;
DESIGN kfp_lane ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 1 ;
    - u_image.u_bank0.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 20000 500000 ) N ;
END COMPONENTS
END DESIGN
