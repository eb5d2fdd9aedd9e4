VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dog_stripe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 196000 228000 ) ;
COMPONENTS 120 ;
    - u_update.record_word_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 1080 1080 ) N ;
    - u_update.record_word_q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 1944 1080 ) N ;
    - u_update.record_word_q\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 2808 1080 ) N ;
    - u_update.record_word_q\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 3672 1080 ) N ;
    - u_update.record_word_q\[4\]$_DFF_P_ SDFHx1_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 4536 1080 ) N ;
    - u_update.record_word_q\[5\]$_DFF_P_ SDFHx1_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 5400 1080 ) N ;
    - u_update.record_word_q\[6\]$_DFF_P_ SDFHx1_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 6264 1080 ) N ;
    - u_update.record_word_q\[7\]$_DFF_P_ SDFHx1_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 7128 1080 ) N ;
    - u_update.record_word_q\[8\]$_DFF_P_ SDFHx1_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 7992 1080 ) N ;
    - u_update.record_word_q\[9\]$_DFF_P_ SDFHx1_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 8856 1080 ) N ;
    - u_update.record_word_q\[10\]$_DFF_P_ SDFHx1_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 9720 1080 ) N ;
    - u_update.record_word_q\[11\]$_DFF_P_ SDFHx1_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 10584 1080 ) N ;
    - u_update.record_word_q\[12\]$_DFF_P_ SDFHx1_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 11448 1080 ) N ;
    - u_update.record_word_q\[13\]$_DFF_P_ SDFHx1_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 12312 1080 ) N ;
    - u_update.record_word_q\[14\]$_DFF_P_ SDFHx1_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 13176 1080 ) N ;
    - u_update.record_word_q\[15\]$_DFF_P_ SDFHx1_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 14040 1080 ) N ;
    - u_update.record_word_q\[16\]$_DFF_P_ SDFHx1_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 14904 1080 ) N ;
    - u_update.record_word_q\[17\]$_DFF_P_ SDFHx1_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 15768 1080 ) N ;
    - u_update.record_word_q\[18\]$_DFF_P_ SDFHx1_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 16632 1080 ) N ;
    - u_update.record_word_q\[19\]$_DFF_P_ SDFHx1_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 17496 1080 ) N ;
    - u_update.record_word_q\[20\]$_DFF_P_ SDFHx1_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 18360 1080 ) N ;
    - u_update.record_word_q\[21\]$_DFF_P_ SDFHx1_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 19224 1080 ) N ;
    - u_update.record_word_q\[22\]$_DFF_P_ SDFHx1_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 20088 1080 ) N ;
    - u_update.record_word_q\[23\]$_DFF_P_ SDFHx1_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 20952 1080 ) N ;
    - u_update.record_word_q\[24\]$_DFF_P_ SDFHx1_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 21816 1080 ) N ;
    - u_update.record_word_q\[25\]$_DFF_P_ SDFHx1_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 22680 1080 ) N ;
    - u_update.record_word_q\[26\]$_DFF_P_ SDFHx1_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 23544 1080 ) N ;
    - u_update.record_word_q\[27\]$_DFF_P_ SDFHx1_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 24408 1080 ) N ;
    - u_update.record_word_q\[28\]$_DFF_P_ SDFHx1_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 25272 1080 ) N ;
    - u_update.record_word_q\[29\]$_DFF_P_ SDFHx1_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 26136 1080 ) N ;
    - _10030_ INVx1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 27000 1080 ) N ;
    - _10031_ BUFx2_ASAP7_75t_SL + SOURCE NETLIST + PLACED ( 27864 1080 ) N ;
    - _10032_ NAND2x1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 28728 1080 ) N ;
    - _10033_ AO21x1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 29592 1080 ) N ;
    - _10034_ INVx1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 30456 1080 ) N ;
    - _10035_ BUFx2_ASAP7_75t_SL + SOURCE NETLIST + PLACED ( 31320 1080 ) N ;
    - _10036_ NAND2x1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 32184 1080 ) N ;
    - _10037_ AO21x1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 33048 1080 ) N ;
    - _10038_ INVx1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 33912 1080 ) N ;
    - _10039_ BUFx2_ASAP7_75t_SL + SOURCE NETLIST + PLACED ( 34776 1080 ) N ;
    - _10040_ NAND2x1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 1080 1620 ) FS ;
    - _10041_ AO21x1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 1944 1620 ) FS ;
    - _10042_ INVx1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 2808 1620 ) FS ;
    - _10043_ BUFx2_ASAP7_75t_SL + SOURCE NETLIST + PLACED ( 3672 1620 ) FS ;
    - _10044_ NAND2x1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 4536 1620 ) FS ;
    - _10045_ AO21x1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 5400 1620 ) FS ;
    - _10046_ INVx1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 6264 1620 ) FS ;
    - _10047_ BUFx2_ASAP7_75t_SL + SOURCE NETLIST + PLACED ( 7128 1620 ) FS ;
    - _10048_ NAND2x1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 7992 1620 ) FS ;
    - _10049_ AO21x1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 8856 1620 ) FS ;
    - _10050_ INVx1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 9720 1620 ) FS ;
    - _10051_ BUFx2_ASAP7_75t_SL + SOURCE NETLIST + PLACED ( 10584 1620 ) FS ;
    - _10052_ NAND2x1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 11448 1620 ) FS ;
    - _10053_ AO21x1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 12312 1620 ) FS ;
    - _10054_ INVx1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 13176 1620 ) FS ;
    - _10055_ BUFx2_ASAP7_75t_SL + SOURCE NETLIST + PLACED ( 14040 1620 ) FS ;
    - _10056_ NAND2x1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 14904 1620 ) FS ;
    - _10057_ AO21x1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 15768 1620 ) FS ;
    - _10058_ INVx1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 16632 1620 ) FS ;
    - _10059_ BUFx2_ASAP7_75t_SL + SOURCE NETLIST + PLACED ( 17496 1620 ) FS ;
    - _10060_ NAND2x1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 18360 1620 ) FS ;
    - _10061_ AO21x1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 19224 1620 ) FS ;
    - _10062_ INVx1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 20088 1620 ) FS ;
    - _10063_ BUFx2_ASAP7_75t_SL + SOURCE NETLIST + PLACED ( 20952 1620 ) FS ;
    - _10064_ NAND2x1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 21816 1620 ) FS ;
    - _10065_ AO21x1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 22680 1620 ) FS ;
    - _10066_ INVx1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 23544 1620 ) FS ;
    - _10067_ BUFx2_ASAP7_75t_SL + SOURCE NETLIST + PLACED ( 24408 1620 ) FS ;
    - _10068_ NAND2x1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 25272 1620 ) FS ;
    - _10069_ AO21x1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 26136 1620 ) FS ;
    - _10070_ INVx1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 27000 1620 ) FS ;
    - _10071_ BUFx2_ASAP7_75t_SL + SOURCE NETLIST + PLACED ( 27864 1620 ) FS ;
    - _10072_ NAND2x1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 28728 1620 ) FS ;
    - _10073_ AO21x1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 29592 1620 ) FS ;
    - _10074_ INVx1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 30456 1620 ) FS ;
    - _10075_ BUFx2_ASAP7_75t_SL + SOURCE NETLIST + PLACED ( 31320 1620 ) FS ;
    - _10076_ NAND2x1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 32184 1620 ) FS ;
    - _10077_ AO21x1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 33048 1620 ) FS ;
    - _10078_ INVx1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 33912 1620 ) FS ;
    - _10079_ BUFx2_ASAP7_75t_SL + SOURCE NETLIST + PLACED ( 34776 1620 ) FS ;
    - _10080_ NAND2x1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 1080 2160 ) N ;
    - _10081_ AO21x1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 1944 2160 ) N ;
    - _10082_ INVx1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 2808 2160 ) N ;
    - _10083_ BUFx2_ASAP7_75t_SL + SOURCE NETLIST + PLACED ( 3672 2160 ) N ;
    - _10084_ NAND2x1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 4536 2160 ) N ;
    - _10085_ AO21x1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 5400 2160 ) N ;
    - _10086_ INVx1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 6264 2160 ) N ;
    - _10087_ BUFx2_ASAP7_75t_SL + SOURCE NETLIST + PLACED ( 7128 2160 ) N ;
    - _10088_ NAND2x1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 7992 2160 ) N ;
    - _10089_ AO21x1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 8856 2160 ) N ;
    - _10090_ INVx1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 9720 2160 ) N ;
    - _10091_ BUFx2_ASAP7_75t_SL + SOURCE NETLIST + PLACED ( 10584 2160 ) N ;
    - _10092_ NAND2x1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 11448 2160 ) N ;
    - _10093_ AO21x1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 12312 2160 ) N ;
    - _10094_ INVx1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 13176 2160 ) N ;
    - _10095_ BUFx2_ASAP7_75t_SL + SOURCE NETLIST + PLACED ( 14040 2160 ) N ;
    - _10096_ NAND2x1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 14904 2160 ) N ;
    - _10097_ AO21x1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 15768 2160 ) N ;
    - _10098_ INVx1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 16632 2160 ) N ;
    - _10099_ BUFx2_ASAP7_75t_SL + SOURCE NETLIST + PLACED ( 17496 2160 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 5080 1080 ) N ;
    - TAP_2 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 9080 1080 ) N ;
    - TAP_3 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 13080 1080 ) N ;
    - TAP_4 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 17080 1080 ) N ;
    - TAP_5 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 21080 1080 ) N ;
    - TAP_6 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 25080 1080 ) N ;
    - TAP_7 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 29080 1080 ) N ;
    - FILLER_0_0 FILLERxp5_ASAP7_75t_L + SOURCE DIST + PLACED ( 2000 1080 ) N ;
    - FILLER_0_1 DECAPx2_ASAP7_75t_L + SOURCE DIST + PLACED ( 2900 1080 ) N ;
    - FILLER_0_2 DECAPx2_ASAP7_75t_L + SOURCE DIST + PLACED ( 3800 1080 ) N ;
    - FILLER_0_3 FILLERxp5_ASAP7_75t_L + SOURCE DIST + PLACED ( 4700 1080 ) N ;
    - FILLER_1_4 DECAPx2_ASAP7_75t_L + SOURCE DIST + PLACED ( 5600 1620 ) N ;
    - FILLER_1_5 DECAPx2_ASAP7_75t_L + SOURCE DIST + PLACED ( 6500 1620 ) N ;
    - FILLER_1_6 FILLERxp5_ASAP7_75t_L + SOURCE DIST + PLACED ( 7400 1620 ) N ;
    - FILLER_1_7 DECAPx2_ASAP7_75t_L + SOURCE DIST + PLACED ( 8300 1620 ) N ;
    - FILLER_2_8 DECAPx2_ASAP7_75t_L + SOURCE DIST + PLACED ( 9200 2160 ) N ;
    - FILLER_2_9 FILLERxp5_ASAP7_75t_L + SOURCE DIST + PLACED ( 10100 2160 ) N ;
    - FILLER_2_10 DECAPx2_ASAP7_75t_L + SOURCE DIST + PLACED ( 11000 2160 ) N ;
    - FILLER_2_11 DECAPx2_ASAP7_75t_L + SOURCE DIST + PLACED ( 11900 2160 ) N ;
END COMPONENTS
END DESIGN
