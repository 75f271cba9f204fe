VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pluvialis_rts ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
COMPONENTS 12 ;
    - u_scheduler.pick_valid_reg DFFHQNx1_ASAP7_75t_SL + PLACED ( 1080 270 ) N ;
    - u_scheduler._0412_ NAND2xp5_ASAP7_75t_SL + PLACED ( 2160 270 ) N ;
    - u_scheduler._0413_ AOI21xp5_ASAP7_75t_SL + PLACED ( 2592 270 ) N ;
    - u_scheduler._0414_ INVx2_ASAP7_75t_SL + PLACED ( 3024 270 ) N ;
    - u_scheduler._0415_ NOR2xp33_ASAP7_75t_L + PLACED ( 3456 270 ) N ;
    - u_scheduler._0416_ OAI22xp5_ASAP7_75t_L + PLACED ( 3888 270 ) N ;
    - u_scheduler._0417_ BUFx2_ASAP7_75t_R + PLACED ( 4320 270 ) N ;
    - u_scheduler._0418_ XOR2xp5_ASAP7_75t_R + PLACED ( 4752 270 ) N ;
    - u_scheduler.bank_timer_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 5184 270 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 270 ) N ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_R + PLACED ( 6480 270 ) N ;
    - DECAP_0_2 DECAPx2_ASAP7_75t_R + PLACED ( 7020 270 ) N ;
END COMPONENTS
END DESIGN
