# u_slice1 sits 13 um east of u_slice0, one micron over the channel limit; u_slice2 and u_slice3 keep 7.56 um
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN oitc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 655992 165240 ) ;
COMPONENTS 4 ;
    - u_slice0 oitc_slice + FIXED ( 1728 15120 ) N ;
    - u_slice1 oitc_slice + FIXED ( 154048 15120 ) N ;
    - u_slice2 oitc_slice + FIXED ( 368064 15120 ) N ;
    - u_slice3 oitc_slice + FIXED ( 514944 15120 ) N ;
END COMPONENTS
END DESIGN
