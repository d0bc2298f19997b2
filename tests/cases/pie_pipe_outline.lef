VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO pie_pipe
  CLASS BLOCK ;
  SIZE 69.12 BY 138.24 ;
END pie_pipe

END LIBRARY
