VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN halyard_mre ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 600000 400000 ) ;
COMPONENTS 5 ;
- u_count mre_count + PLACED ( 15000 15000 ) N ;
- u_pipe0 mre_pipe + PLACED ( 215000 325000 ) N ;
- u_pipe1 mre_pipe + PLACED ( 355000 325000 ) FN ;
- u_pipe2 mre_pipe + PLACED ( 215000 15000 ) FS ;
- u_pipe3 mre_pipe + PLACED ( 345000 15000 ) S ;
END COMPONENTS
END DESIGN
