VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tlt_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 138000 105000 ) ;
COMPONENTS 2 ;
    - u_sram_0 fakeram_256x128 + FIXED ( 2000 2000 ) N ;
    - u_sram_1 fakeram_256x64 + FIXED ( 2000 50000 ) N ;
END COMPONENTS
END DESIGN
