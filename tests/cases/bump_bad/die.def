VERSION 5.8 ;
BUSBITCHARS "[]" ;
DESIGN vmu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 188000 94000 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 3880 1071 ) ( 3880 92929 )
      NEW M9 1600 + SHAPE STRIPE ( 9280 1071 ) ( 9280 92929 )
      NEW M9 1600 + SHAPE STRIPE ( 14680 1071 ) ( 14680 92929 )
      NEW M9 1600 + SHAPE STRIPE ( 20080 1071 ) ( 20080 92929 )
      NEW M9 1600 + SHAPE STRIPE ( 25480 1071 ) ( 25480 92929 )
      NEW M9 1600 + SHAPE STRIPE ( 30880 1071 ) ( 30880 92929 )
      NEW M9 1600 + SHAPE STRIPE ( 36280 1071 ) ( 36280 92929 )
      NEW M9 1600 + SHAPE STRIPE ( 41680 1071 ) ( 41680 92929 )
      NEW M9 1600 + SHAPE STRIPE ( 47080 1071 ) ( 47080 92929 )
      NEW M9 1600 + SHAPE STRIPE ( 52480 1071 ) ( 52480 92929 )
      NEW M9 1600 + SHAPE STRIPE ( 57880 1071 ) ( 57880 92929 )
      NEW M9 1600 + SHAPE STRIPE ( 63280 1071 ) ( 63280 92929 )
      NEW M9 1600 + SHAPE STRIPE ( 68680 1071 ) ( 68680 92929 )
      NEW M9 1600 + SHAPE STRIPE ( 74080 1071 ) ( 74080 92929 )
      NEW M9 1600 + SHAPE STRIPE ( 79480 1071 ) ( 79480 92929 )
      NEW M9 1600 + SHAPE STRIPE ( 84880 1071 ) ( 84880 92929 )
      NEW M9 1600 + SHAPE STRIPE ( 90280 1071 ) ( 90280 92929 )
      NEW M9 1600 + SHAPE STRIPE ( 95680 1071 ) ( 95680 92929 )
      NEW M9 1600 + SHAPE STRIPE ( 101080 1071 ) ( 101080 92929 )
      NEW M9 1600 + SHAPE STRIPE ( 106480 1071 ) ( 106480 92929 )
      NEW M9 1600 + SHAPE STRIPE ( 111880 1071 ) ( 111880 92929 )
      NEW M9 1600 + SHAPE STRIPE ( 117280 1071 ) ( 117280 92929 )
      NEW M9 1600 + SHAPE STRIPE ( 122680 1071 ) ( 122680 92929 )
      NEW M9 1600 + SHAPE STRIPE ( 128080 1071 ) ( 128080 92929 )
      NEW M9 1600 + SHAPE STRIPE ( 133480 1071 ) ( 133480 92929 )
      NEW M9 1600 + SHAPE STRIPE ( 138880 1071 ) ( 138880 92929 )
      NEW M9 1600 + SHAPE STRIPE ( 144280 1071 ) ( 144280 92929 )
      NEW M9 1600 + SHAPE STRIPE ( 149680 1071 ) ( 149680 92929 )
      NEW M9 1600 + SHAPE STRIPE ( 155080 1071 ) ( 155080 92929 )
      NEW M9 1600 + SHAPE STRIPE ( 160480 1071 ) ( 160480 92929 )
      NEW M9 1600 + SHAPE STRIPE ( 165880 1071 ) ( 165880 92929 )
      NEW M9 1600 + SHAPE STRIPE ( 171280 1071 ) ( 171280 92929 )
      NEW M9 1600 + SHAPE STRIPE ( 176680 1071 ) ( 176680 92929 )
      NEW M9 1600 + SHAPE STRIPE ( 182080 1071 ) ( 182080 92929 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 1600 + SHAPE STRIPE ( 6580 1071 ) ( 6580 92929 )
      NEW M9 1600 + SHAPE STRIPE ( 11980 1071 ) ( 11980 92929 )
      NEW M9 1600 + SHAPE STRIPE ( 17380 1071 ) ( 17380 92929 )
      NEW M9 1600 + SHAPE STRIPE ( 22780 1071 ) ( 22780 92929 )
      NEW M9 1600 + SHAPE STRIPE ( 28180 1071 ) ( 28180 92929 )
      NEW M9 1600 + SHAPE STRIPE ( 33580 1071 ) ( 33580 92929 )
      NEW M9 1600 + SHAPE STRIPE ( 38980 1071 ) ( 38980 92929 )
      NEW M9 1600 + SHAPE STRIPE ( 44380 1071 ) ( 44380 92929 )
      NEW M9 1600 + SHAPE STRIPE ( 49780 1071 ) ( 49780 92929 )
      NEW M9 1600 + SHAPE STRIPE ( 55180 1071 ) ( 55180 92929 )
      NEW M9 1600 + SHAPE STRIPE ( 60580 1071 ) ( 60580 92929 )
      NEW M9 1600 + SHAPE STRIPE ( 65980 1071 ) ( 65980 92929 )
      NEW M9 1600 + SHAPE STRIPE ( 71380 1071 ) ( 71380 92929 )
      NEW M9 1600 + SHAPE STRIPE ( 76780 1071 ) ( 76780 92929 )
      NEW M9 1600 + SHAPE STRIPE ( 82180 1071 ) ( 82180 92929 )
      NEW M9 1600 + SHAPE STRIPE ( 87580 1071 ) ( 87580 92929 )
      NEW M9 1600 + SHAPE STRIPE ( 92980 1071 ) ( 92980 92929 )
      NEW M9 1600 + SHAPE STRIPE ( 98380 1071 ) ( 98380 92929 )
      NEW M9 1600 + SHAPE STRIPE ( 103780 1071 ) ( 103780 92929 )
      NEW M9 1600 + SHAPE STRIPE ( 109180 1071 ) ( 109180 92929 )
      NEW M9 1600 + SHAPE STRIPE ( 114580 1071 ) ( 114580 92929 )
      NEW M9 1600 + SHAPE STRIPE ( 119980 1071 ) ( 119980 92929 )
      NEW M9 1600 + SHAPE STRIPE ( 125380 1071 ) ( 125380 92929 )
      NEW M9 1600 + SHAPE STRIPE ( 130780 1071 ) ( 130780 92929 )
      NEW M9 1600 + SHAPE STRIPE ( 136180 1071 ) ( 136180 92929 )
      NEW M9 1600 + SHAPE STRIPE ( 141580 1071 ) ( 141580 92929 )
      NEW M9 1600 + SHAPE STRIPE ( 146980 1071 ) ( 146980 92929 )
      NEW M9 1600 + SHAPE STRIPE ( 152380 1071 ) ( 152380 92929 )
      NEW M9 1600 + SHAPE STRIPE ( 157780 1071 ) ( 157780 92929 )
      NEW M9 1600 + SHAPE STRIPE ( 163180 1071 ) ( 163180 92929 )
      NEW M9 1600 + SHAPE STRIPE ( 168580 1071 ) ( 168580 92929 )
      NEW M9 1600 + SHAPE STRIPE ( 173980 1071 ) ( 173980 92929 )
      NEW M9 1600 + SHAPE STRIPE ( 179380 1071 ) ( 179380 92929 )
      NEW M9 1600 + SHAPE STRIPE ( 184780 1071 ) ( 184780 92929 ) ;
END SPECIALNETS
END DESIGN
