VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN halyard_mre ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 390000 260000 ) ;
COMPONENTS 14 ;
- u_count mre_count + FIXED ( 15120 15120 ) N ;
- u_pipe0 mre_pipe + FIXED ( 178220 196820 ) N ;
- u_pipe1 mre_pipe + FIXED ( 279264 196820 ) FN ;
- u_pipe2 mre_pipe + FIXED ( 178220 15120 ) FS ;
- u_pipe3 mre_pipe + FIXED ( 279264 15120 ) N ;
- u_table fakeram7_256x256 + FIXED ( 126970 160880 ) N ;
- u_bank0 fakeram_256x64 + FIXED ( 222324 142000 ) FN ;
- u_bank1 fakeram_256x64 + FIXED ( 257544 142000 ) N ;
- u_bank2 fakeram_256x64 + FIXED ( 274264 142000 ) FN ;
- u_bank3 fakeram_256x64 + FIXED ( 309484 142000 ) N ;
- u_bank4 fakeram_256x64 + FIXED ( 222324 76000 ) FN ;
- u_bank5 fakeram_256x64 + FIXED ( 257544 76000 ) N ;
- u_bank6 fakeram_256x64 + FIXED ( 274264 76000 ) FN ;
- u_bank7 fakeram_256x64 + FIXED ( 309484 76000 ) N ;
END COMPONENTS
PINS 3 ;
- copy0_valid + NET copy0_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 230000 ) N ;
- dep2_valid + NET dep2_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 100000 0 ) N ;
- desc_valid + NET desc_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 220000 ) N ;
END PINS
NETS 3 ;
- copy0_valid ( PIN copy0_valid ) ( u_pipe0 copy_valid ) + USE SIGNAL ;
- dep2_valid ( PIN dep2_valid ) + USE SIGNAL ;
- desc_valid ( PIN desc_valid ) + USE SIGNAL ;
END NETS
END DESIGN
