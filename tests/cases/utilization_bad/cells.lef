VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO tiny_cell
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 10.0 BY 3.78 ;
  SITE CoreSite ;
END tiny_cell

END LIBRARY
