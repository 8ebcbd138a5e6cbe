VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN chip ;
UNITS DISTANCE MICRONS 1000 ;

DIEAREA ( 0 0 ) ( 124200 113400 ) ;

COMPONENTS 3 ;
- u_root root_unit + FIXED ( 10000 10000 ) N ;
- u_t tile_unit + PLACED ( 10000 60000 ) FS ;
- u_k bank_unit + FIXED ( 60000 60000 ) N ;
END COMPONENTS

NETS 5 ;
- clk_core ( u_root clk_core_o ) ( u_root clk ) ( u_t clk ) ( u_k clk ) ;
- q[0] ( u_root cfg_req_o[0] ) ( u_t cfg_req_i[0] ) ;
- q[1] ( u_root cfg_req_o[1] ) ( u_t cfg_req_i[1] ) ;
- r[0] ( u_t cfg_rsp_o[0] ) ( u_k cfg_req_i[0] ) ;
- r[1] ( u_t cfg_rsp_o[1] ) ( u_k cfg_req_i[1] ) ;
END NETS

END DESIGN
