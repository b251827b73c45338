VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wou_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 429840 ) ( 429840 429840 ) ( 429840 214920 ) ( 859680 214920 ) ( 859680 0 ) ;
REGIONS 1 ;
    - apb_logic ( 2080 215920 ) ( 22080 245920 ) ;
END REGIONS
COMPONENTS 24 ;
    - u_bank0_hi.u_macro fakeram_256x128 + FIXED ( 37780 344736 ) N ;
    - u_bank0_lo.u_macro fakeram_256x128 + FIXED ( 1080 344736 ) FN ;
    - u_bank1_hi.u_macro fakeram_256x128 + FIXED ( 91200 344736 ) N ;
    - u_bank1_lo.u_macro fakeram_256x128 + FIXED ( 54500 344736 ) FN ;
    - u_bank2_hi.u_macro fakeram_256x128 + FIXED ( 144620 344736 ) W ;
    - u_bank2_lo.u_macro fakeram_256x128 + FIXED ( 107920 344736 ) FN ;
    - u_bank3_hi.u_macro fakeram_256x128 + FIXED ( 198040 344736 ) N ;
    - u_bank3_lo.u_macro fakeram_256x128 + FIXED ( 161340 344736 ) FN ;
    - u_bank4_hi.u_macro fakeram_256x128 + FIXED ( 251460 344736 ) N ;
    - u_bank4_lo.u_macro fakeram_256x128 + FIXED ( 214760 344736 ) FN ;
    - u_bank5_hi.u_macro fakeram_256x128 + FIXED ( 304880 344736 ) N ;
    - u_bank5_lo.u_macro fakeram_256x128 + FIXED ( 268180 344736 ) FN ;
    - u_bank6_hi.u_macro fakeram_256x128 + FIXED ( 358300 344736 ) N ;
    - u_bank6_lo.u_macro fakeram_256x128 + FIXED ( 321600 344736 ) FN ;
    - u_bank7_hi.u_macro fakeram_256x128 + FIXED ( 411720 344736 ) N ;
    - u_bank7_lo.u_macro fakeram_256x128 + FIXED ( 375020 344736 ) FN ;
    - u_chan0 wou_chan + FIXED ( 8640 6480 ) N ;
    - u_chan1 wou_chan + FIXED ( 115344 6480 ) N ;
    - u_chan2 wou_chan + FIXED ( 222048 6480 ) N ;
    - u_chan3 wou_chan + FIXED ( 328752 6480 ) N ;
    - u_chan4 wou_chan + FIXED ( 435456 6480 ) N ;
    - u_chan5 wou_chan + FIXED ( 548160 6480 ) N ;
    - u_chan6 wou_chan + FIXED ( 648864 6480 ) N ;
    - u_chan7 wou_chan + FIXED ( 755568 6480 ) N ;
END COMPONENTS
PINS 55 ;
    - apb_paddr[0] + NET apb_paddr[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -100 -16 ) ( 100 16 ) + FIXED ( 100 218000 ) N ;
    - apb_paddr[10] + NET apb_paddr[10] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -100 -12 ) ( 100 12 ) + FIXED ( 100 221628 ) N ;
    - apb_penable + NET apb_penable + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -100 -16 ) ( 100 16 ) + FIXED ( 100 222352 ) N ;
    - apb_prdata[0] + NET apb_prdata[0] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -100 -12 ) ( 100 12 ) + FIXED ( 100 222684 ) N ;
    - apb_prdata[10] + NET apb_prdata[10] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M6 ( -100 -16 ) ( 100 16 ) + FIXED ( 100 226320 ) N ;
    - apb_pready + NET apb_pready + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M6 ( -100 -16 ) ( 100 16 ) + FIXED ( 100 234256 ) N ;
    - apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -100 -16 ) ( 100 16 ) + FIXED ( 100 234640 ) N ;
    - apb_pslverr + NET apb_pslverr + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -100 -12 ) ( 100 12 ) + FIXED ( 100 234972 ) N ;
    - apb_pwdata[0] + NET apb_pwdata[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -100 -12 ) ( 100 12 ) + FIXED ( 100 235356 ) N ;
    - apb_pwdata[10] + NET apb_pwdata[10] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -100 -16 ) ( 100 16 ) + FIXED ( 100 238992 ) N ;
    - apb_pwrite + NET apb_pwrite + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -100 -12 ) ( 100 12 ) + FIXED ( 100 246876 ) N ;
    - axi0_awaddr[0] + NET axi0_awaddr[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -100 -12 ) ( 100 12 ) + FIXED ( 429740 268620 ) N ;
    - axi0_awaddr[10] + NET axi0_awaddr[10] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -100 -16 ) ( 100 16 ) + FIXED ( 429740 267216 ) N ;
    - axi1_awaddr[0] + NET axi1_awaddr[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -100 -16 ) ( 100 16 ) + FIXED ( 429740 321936 ) N ;
    - axi1_awaddr[10] + NET axi1_awaddr[10] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -100 -12 ) ( 100 12 ) + FIXED ( 429740 320556 ) N ;
    - axi2_awaddr[0] + NET axi2_awaddr[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -100 -16 ) ( 100 16 ) + FIXED ( 429740 375312 ) N ;
    - axi2_awaddr[10] + NET axi2_awaddr[10] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -100 -16 ) ( 100 16 ) + FIXED ( 429740 373904 ) N ;
    - axi3_awaddr[0] + NET axi3_awaddr[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -100 -16 ) ( 100 16 ) + FIXED ( 429740 428624 ) N ;
    - axi3_awaddr[10] + NET axi3_awaddr[10] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -100 -16 ) ( 100 16 ) + FIXED ( 429740 427216 ) N ;
    - axi4_awaddr[0] + NET axi4_awaddr[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + FIXED ( 493260 214820 ) N ;
    - axi4_awaddr[10] + NET axi4_awaddr[10] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M7 ( -16 -100 ) ( 16 100 ) + FIXED ( 494160 214820 ) N ;
    - axi5_awaddr[0] + NET axi5_awaddr[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + FIXED ( 599916 214820 ) N ;
    - axi5_awaddr[10] + NET axi5_awaddr[10] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + FIXED ( 600876 214820 ) N ;
    - axi6_awaddr[0] + NET axi6_awaddr[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M7 ( -16 -100 ) ( 16 100 ) + FIXED ( 706704 214820 ) N ;
    - axi6_awaddr[10] + NET axi6_awaddr[10] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + FIXED ( 707580 214820 ) N ;
    - axi7_awaddr[0] + NET axi7_awaddr[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M7 ( -16 -100 ) ( 16 100 ) + FIXED ( 813328 214820 ) N ;
    - axi7_awaddr[10] + NET axi7_awaddr[10] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + FIXED ( 814284 214820 ) N ;
    - ddr0_acktag[0] + NET ddr0_acktag[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + FIXED ( 9708 100 ) N ;
    - ddr0_acktag[1] + NET ddr0_acktag[1] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + FIXED ( 9996 100 ) N ;
    - ddr1_acktag[0] + NET ddr1_acktag[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + FIXED ( 116412 100 ) N ;
    - ddr1_acktag[1] + NET ddr1_acktag[1] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + FIXED ( 116700 100 ) N ;
    - ddr2_acktag[0] + NET ddr2_acktag[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + FIXED ( 223116 100 ) N ;
    - ddr2_acktag[1] + NET ddr2_acktag[1] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + FIXED ( 223404 100 ) N ;
    - ddr3_acktag[0] + NET ddr3_acktag[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + FIXED ( 100 150000 ) E ;
    - ddr3_acktag[1] + NET ddr3_acktag[1] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + FIXED ( 330108 100 ) N ;
    - ddr4_acktag[0] + NET ddr4_acktag[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + FIXED ( 436524 100 ) N ;
    - ddr4_acktag[1] + NET ddr4_acktag[1] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + FIXED ( 436812 100 ) N ;
    - ddr5_acktag[0] + NET ddr5_acktag[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + FIXED ( 543228 100 ) N ;
    - ddr5_acktag[1] + NET ddr5_acktag[1] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + FIXED ( 543516 100 ) N ;
    - ddr6_acktag[0] + NET ddr6_acktag[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + FIXED ( 649932 100 ) N ;
    - ddr6_acktag[1] + NET ddr6_acktag[1] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + FIXED ( 650220 100 ) N ;
    - ddr7_acktag[0] + NET ddr7_acktag[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + FIXED ( 756636 100 ) N ;
    - ddr7_acktag[1] + NET ddr7_acktag[1] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + FIXED ( 756924 100 ) N ;
    - mclk + NET mclk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + FIXED ( 429708 100 ) N ;
    - mrst_n + NET mrst_n + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + FIXED ( 430092 100 ) N ;
    - nclk + NET nclk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + FIXED ( 430668 214820 ) N ;
    - nrst_n + NET nrst_n + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + FIXED ( 431436 214820 ) N ;
    - pclk + NET pclk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -100 -12 ) ( 100 12 ) + FIXED ( 100 217308 ) N ;
    - prst_n + NET prst_n + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -100 -16 ) ( 100 16 ) + FIXED ( 100 217616 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -100 -12 ) ( 100 12 ) + FIXED ( 100 193020 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -100 -12 ) ( 100 12 ) + FIXED ( 100 193308 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -100 -12 ) ( 100 12 ) + FIXED ( 100 196092 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M6 ( -100 -16 ) ( 100 16 ) + FIXED ( 100 193488 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -100 -12 ) ( 100 12 ) + FIXED ( 100 196188 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -100 -12 ) ( 100 12 ) + FIXED ( 100 193212 ) N ;
END PINS
NETS 1 ;
    - scan_en ( PIN scan_en )
      + ROUTED M8 ( 100 193020 ) ( 20000 * ) ;
END NETS
END DESIGN
