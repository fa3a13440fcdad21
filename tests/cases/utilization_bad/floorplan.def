VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny_rx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 39840 30240 ) ;
ROW ROW_0 CoreSite 0 0 N DO 83 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 3780 N DO 83 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 0 7560 N DO 83 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 0 11340 N DO 83 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 0 15120 N DO 83 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 0 18900 N DO 83 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 0 22680 N DO 83 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 0 26460 N DO 83 BY 1 STEP 480 0 ;
COMPONENTS 20 ;
    - u_cell0 tiny_cell ;
    - u_cell1 tiny_cell ;
    - u_cell2 tiny_cell ;
    - u_cell3 tiny_cell ;
    - u_cell4 tiny_cell ;
    - u_cell5 tiny_cell ;
    - u_cell6 tiny_cell ;
    - u_cell7 tiny_cell ;
    - u_cell8 tiny_cell ;
    - u_cell9 tiny_cell ;
    - u_cell10 tiny_cell ;
    - u_cell11 tiny_cell ;
    - u_cell12 tiny_cell ;
    - u_cell13 tiny_cell ;
    - u_cell14 tiny_cell ;
    - u_cell15 tiny_cell ;
    - u_cell16 tiny_cell ;
    - u_cell17 tiny_cell ;
    - u_cell18 tiny_cell ;
    - u_cell19 tiny_cell ;
END COMPONENTS
END DESIGN
