# ----------------------------------------------------------------------------
# views_unparsed.lef   Abstract with a statement the check cannot read
# ----------------------------------------------------------------------------

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO views_case
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 40 BY 30 ;
  DENSITY
    LAYER M1 ;
      RECT 0 0 40 30 50.0 ;
  END
END views_case

END LIBRARY
