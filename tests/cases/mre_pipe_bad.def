VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mre_pipe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 3 ;
- u_queue_u_ram_0_u_macro fakeregfile_128x64 + FIXED ( 1080 1080 ) N ;
- u_queue_u_ram_1_u_macro fakeregfile_128x64 + FIXED ( 12000 1080 ) N ;
- g_1 NAND2x1_ASAP7_75t_R + PLACED ( 9800 5130 ) N ;
END COMPONENTS
PINS 3 ;
- copy_valid + NET copy_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 30000 0 ) N ;
- push_valid + NET push_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M6 ( -16 0 ) ( 16 64 ) + PLACED ( 36000 0 ) N ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 5000 0 ) N ;
END PINS
NETS 3 ;
- copy_valid ( PIN copy_valid ) ( g_1 Y ) + USE SIGNAL ;
- push_valid ( PIN push_valid ) ( g_1 A ) + USE SIGNAL ;
- clk ( PIN clk ) ( g_1 B ) + USE SIGNAL ;
END NETS
END DESIGN
