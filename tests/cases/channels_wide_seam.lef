VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO mre_pipe
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 120 BY 60 ;
END mre_pipe

MACRO mre_count
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 190 BY 190 ;
END mre_count

END LIBRARY
