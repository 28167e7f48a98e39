# ---------------------------------------------------------------
# npe_tile.lef : outline of the tile for the cluster floorplan case
# ---------------------------------------------------------------
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO npe_tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN npe_tile 0 0 ;
  SIZE 193.86 BY 223.56 ;
END npe_tile

END LIBRARY
