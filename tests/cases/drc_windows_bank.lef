# -----------------------------------------------------------------------------
# drc_windows_bank.lef : bank outline for the window classification case
# -----------------------------------------------------------------------------
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO sf_bank
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN sf_bank 0 0 ;
  SIZE 20.304 BY 21.6 ;
END sf_bank

END LIBRARY
