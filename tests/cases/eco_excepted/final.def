VERSION 5.8 ;
DESIGN hash_complex ;
UNITS DISTANCE MICRONS 4000 ;
COMPONENTS 4 ;
    - sram_clock_buffer_0 BUFx12f_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
    - sram_clock_buffer_1 BUFx12f_ASAP7_75t_L + PLACED ( 2000 1080 ) N ;
    - wclk_delay_1_0 BUFx2_ASAP7_75t_L + PLACED ( 3000 1080 ) N ;
    - u_calendar_1.u_recirc_0.u_macro fakeregfile_128x64 + FIXED ( 44000 80000 ) N ;
END COMPONENTS
END DESIGN
