VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN prd_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3778560 1538460 ) ;
VIAS 7 ;
    - via1_2_3280_440_1_8_410_410 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 8  ;
    - via2_3_3280_440_1_8_410_410 + VIARULE via2Array + CUTSIZE 190 190  + LAYERS Metal2 Via2 Metal3  + CUTSPACING 220 220  + ENCLOSURE 5 50 50 5  + ROWCOL 1 8  ;
    - via3_4_3280_440_1_8_410_410 + VIARULE via3Array + CUTSIZE 190 190  + LAYERS Metal3 Via3 Metal4  + CUTSPACING 220 220  + ENCLOSURE 50 5 5 50  + ROWCOL 1 8  ;
    - via4_5_3280_440_1_8_410_410 + VIARULE via4Array + CUTSIZE 190 190  + LAYERS Metal4 Via4 Metal5  + CUTSPACING 220 220  + ENCLOSURE 5 50 50 5  + ROWCOL 1 8  ;
    - via5_6_3280_440_1_3_840_840 + VIARULE viagen56 + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ENCLOSURE 100 100 590 420  + ROWCOL 1 3  ;
    - via4_5_2810_3000_6_6_480_480 + VIARULE via4Array + CUTSIZE 190 190  + LAYERS Metal4 Via4 Metal5  + CUTSPACING 290 290  + ENCLOSURE 110 205 50 205  + ROWCOL 6 6  ;
    - via5_6_3280_3000_3_3_840_840 + VIARULE viagen56 + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ENCLOSURE 100 450 590 420  + ROWCOL 3 3  ;
END VIAS
NONDEFAULTRULES 2 ;
    - CTS_NDR_0
      + LAYER Metal1 WIDTH 160 SPACING 520
      + LAYER Metal2 WIDTH 200 SPACING 560
      + LAYER Metal3 WIDTH 200 SPACING 440
      + LAYER Metal4 WIDTH 200 SPACING 560
      + LAYER Metal5 WIDTH 200 SPACING 440
      + LAYER TopMetal1 WIDTH 1640 SPACING 1640
      + LAYER TopMetal2 WIDTH 2000 SPACING 4000
    ;
    - CTS_NDR_1
      + LAYER Metal1 WIDTH 160 SPACING 520
      + LAYER Metal2 WIDTH 200 SPACING 560
      + LAYER Metal3 WIDTH 200 SPACING 440
      + LAYER Metal4 WIDTH 200 SPACING 560
      + LAYER Metal5 WIDTH 200 SPACING 440
      + LAYER TopMetal1 WIDTH 1640 SPACING 1640
      + LAYER TopMetal2 WIDTH 2000 SPACING 4000
    ;
END NONDEFAULTRULES
COMPONENTS 4 ;
    - rebuffer2607 sg13g2_buf_4 + SOURCE TIMING + PLACED ( 2534400 1360800 ) FN ;
    - rebuffer2615 sg13g2_buf_2 + SOURCE TIMING + PLACED ( 1730880 1360800 ) FN ;
    - u_rx2 prd_rx + FIXED ( 1908960 11340 ) N ;
    - u_rx3 prd_rx + FIXED ( 2853600 11340 ) N ;
END COMPONENTS
NETS 2 ;
    - net2607 ( rebuffer2607 X ) ( u_rx3 scan_in[0] ) + USE SIGNAL
      + ROUTED Metal3 ( 2916270 1360800 ) RECT ( 45 -100 295 100 ) 
      NEW Metal2 ( 2537280 1362900 ) RECT ( -100 45 100 565 ) 
      NEW Metal5 ( 2540695 1522500 ) ( 2800485 * )
      NEW Metal5 ( 2800485 1502340 ) ( 2825800 * )
      NEW Metal4 ( 2916480 1356920 ) ( * 1358700 )
      NEW Metal4 ( 2916270 1358700 ) ( * 1360800 )
      NEW Metal4 ( 2826630 1357860 ) ( * 1406160 )
      NEW Metal4 ( 2825800 1406160 ) ( * 1502340 )
      NEW Metal4 ( 2800485 1502340 ) ( * 1522500 )
      NEW Metal4 ( 2540695 1449000 ) ( * 1522500 )
      NEW Metal4 ( 2540280 1362900 ) ( * 1449000 )
      NEW Metal4 ( 2540280 1449000 ) ( 2540695 * )
      NEW Metal4 ( 2825800 1406160 ) ( 2826630 * )
      NEW Metal4 ( 2916270 1358700 ) ( 2916480 * )
      NEW Metal3 ( 2537280 1362900 ) ( 2540280 * )
      NEW Metal3 ( 2916000 1360800 ) ( 2916270 * )
      NEW Metal3 ( 2826630 1357860 ) ( 2880480 * )
      NEW Metal2 ( 2916000 1358280 ) ( * 1360800 )
      NEW Metal2 ( 2880480 1357860 ) ( * 1358280 )
      NEW Metal1 ( 2537280 1362900 ) ( 2537315 * )
      NEW Metal1 ( 2880480 1358280 ) ( 2916000 * )
      NEW Metal4 ( 2800485 1522500 ) Via4_YX
      NEW Metal4 ( 2540695 1522500 ) Via4_YX
      NEW Metal4 ( 2825800 1502340 ) Via4_YX
      NEW Metal4 ( 2800485 1502340 ) Via4_YX
      NEW Metal3 ( 2540280 1362900 ) Via3_XY
      NEW Metal3 ( 2916270 1360800 ) Via3_XY
      NEW Metal3 ( 2826630 1357860 ) Via3_XY
      NEW Metal2 ( 2537280 1362900 ) Via2_YX
      NEW Metal2 ( 2916000 1360800 ) Via2_YX
      NEW Metal2 ( 2880480 1357860 ) Via2_YX
      NEW Metal1 ( 2537280 1362900 ) Via1_XY
      NEW Metal1 ( 2916000 1358280 ) Via1_XY
      NEW Metal1 ( 2880480 1358280 ) Via1_XY ;
    - net2615 ( rebuffer2615 X ) ( u_rx2 scan_in[0] ) + USE SIGNAL
      + ROUTED Metal5 ( 1840590 1477980 ) ( 1910725 * )
      NEW Metal4 ( 1973280 1396275 ) ( * 1416660 )
      NEW Metal4 ( 1972145 1416660 ) ( * 1458660 )
      NEW Metal4 ( 1971840 1356920 ) ( * 1357860 )
      NEW Metal4 ( 1965600 1464120 ) ( * 1477560 )
      NEW Metal4 ( 1910725 1477560 ) ( * 1477980 )
      NEW Metal4 ( 1840590 1477560 ) ( * 1477980 )
      NEW Metal4 ( 1971840 1357860 ) ( 1973390 * )
      NEW Metal3 ( 1910725 1477560 ) ( 1965600 * )
      NEW Metal3 ( 1732800 1477560 ) ( 1840590 * )
      NEW Metal3 ( 1965600 1464120 ) ( 1970880 * )
      NEW Metal3 ( 1970880 1458660 ) ( 1972145 * )
      NEW Metal3 ( 1972145 1416660 ) ( 1973280 * )
      NEW Metal2 ( 1970880 1458660 ) ( * 1464120 )
      NEW Metal2 ( 1733280 1433460 ) ( * 1441020 )
      NEW Metal2 ( 1732800 1441020 ) ( * 1477560 )
      NEW Metal2 ( 1732800 1397340 ) ( * 1433460 )
      NEW Metal2 ( 1732320 1362480 ) ( * 1397340 )
      NEW Metal2 ( 1732800 1441020 ) ( 1733280 * )
      NEW Metal2 ( 1732800 1433460 ) ( 1733280 * )
      NEW Metal2 ( 1732320 1397340 ) ( 1732800 * )
      NEW Metal4 ( 1910725 1477980 ) Via4_YX
      NEW Metal4 ( 1840590 1477980 ) Via4_YX
      NEW Metal3 ( 1965600 1477560 ) Via3_XY
      NEW Metal3 ( 1910725 1477560 ) Via3_XY
      NEW Metal3 ( 1840590 1477560 ) Via3_XY
      NEW Metal3 ( 1965600 1464120 ) Via3_XY
      NEW Metal3 ( 1972145 1458660 ) Via3_XY
      NEW Metal3 ( 1973280 1416660 ) Via3_XY
      NEW Metal3 ( 1972145 1416660 ) Via3_XY
      NEW Metal2 ( 1732800 1477560 ) Via2_YX
      NEW Metal2 ( 1970880 1464120 ) Via2_YX
      NEW Metal2 ( 1970880 1458660 ) Via2_YX
      NEW Metal1 ( 1732320 1362480 ) Via1_XY
      NEW Metal4 ( 1973390 1357860 ) ( * 1396275 )
      NEW Metal4 ( 1973280 1396275 ) ( 1973390 * ) ;
END NETS
END DESIGN
