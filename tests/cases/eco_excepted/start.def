VERSION 5.8 ;
DESIGN hash_complex ;
UNITS DISTANCE MICRONS 4000 ;
COMPONENTS 3 ;
    - sram_clock_buffer_0 BUFx12f_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
    - sram_clock_buffer_1 BUFx12f_ASAP7_75t_L + PLACED ( 2000 1080 ) N ;
    - u_calendar_1.u_recirc_0.u_macro fakeregfile_128x64 + FIXED ( 40000 80000 ) N ;
END COMPONENTS
END DESIGN
