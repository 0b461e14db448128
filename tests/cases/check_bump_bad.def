VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bump_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 264440 255960 ) ;
SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M9 2000 + SHAPE STRIPE ( 32220 0 ) ( * 255960 )
  NEW M9 2000 + SHAPE STRIPE ( 82220 0 ) ( * 255960 )
  NEW M9 2000 + SHAPE STRIPE ( 132220 0 ) ( * 255960 )
  NEW M9 2000 + SHAPE STRIPE ( 182220 0 ) ( * 255960 )
  NEW M9 2000 + SHAPE STRIPE ( 232220 0 ) ( * 255960 )
  ;
- VSS ( * VSS ) + USE GROUND
  + ROUTED M9 2000 + SHAPE STRIPE ( 7220 0 ) ( * 255960 )
  NEW M9 2000 + SHAPE STRIPE ( 57220 0 ) ( * 255960 )
  NEW M9 2000 + SHAPE STRIPE ( 107220 0 ) ( * 255960 )
  NEW M9 2000 + SHAPE STRIPE ( 157220 0 ) ( * 255960 )
  NEW M9 2000 + SHAPE STRIPE ( 207220 0 ) ( * 255960 )
  NEW M9 2000 + SHAPE STRIPE ( 257220 0 ) ( * 255960 )
  ;
END SPECIALNETS
END DESIGN
