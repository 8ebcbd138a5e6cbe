VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN chip ;
UNITS DISTANCE MICRONS 1000 ;

DIEAREA ( 0 0 ) ( 151200 102600 ) ;

COMPONENTS 3 ;
- u_a tile_unit + PLACED ( 10000 30000 ) N ;
- u_b tile_unit + PLACED ( 100000 30000 ) FN ;
- u_root root_unit + FIXED ( 80000 55000 ) N ;
END COMPONENTS

BLOCKAGES 2 ;
- LAYER M4 RECT ( 70000 0 ) ( 80000 50000 ) ;
- LAYER M4 RECT ( 70000 50100 ) ( 80000 102600 ) ;
END BLOCKAGES

NETS 5 ;
- clk_core ( u_root clk_core_o ) ( u_root clk ) ( u_a clk ) ( u_b clk ) ;
- f[0] ( u_a e_flit_o[0] ) ( u_b e_flit_i[0] ) ;
- f[1] ( u_a e_flit_o[1] ) ( u_b e_flit_i[1] ) ;
- f[2] ( u_a e_flit_o[2] ) ( u_b e_flit_i[2] ) ;
- c ( u_a e_credit_o ) ( u_b e_credit_i ) ;
END NETS

END DESIGN
