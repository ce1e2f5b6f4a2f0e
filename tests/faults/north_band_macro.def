# deliberate test fault: in the final outline the tag macro of way 7 is raised two macro grid steps (4.32 um) above its row, and its halo then ends 7.22 um below the core top, inside the north band, so check_floorplan.py must fail
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mtt ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 231336 164700 ) ;
COMPONENTS 20 ;
    - u_pending.u_payload.g_half\[0\].u_ram.u_macro fakeregfile_64x64 + FIXED ( 5184 19440 ) FN ;
    - u_pending.u_payload.g_half\[1\].u_ram.u_macro fakeregfile_64x64 + FIXED ( 23544 19440 ) N ;
    - u_pipe.u_page.g_way\[0\].u_data.u_macro fakeram_256x64 + FIXED ( 52164 64800 ) FN ;
    - u_pipe.u_page.g_way\[0\].u_tag.u_macro fakeram7_256x34 + FIXED ( 80892 64800 ) N ;
    - u_pipe.u_page.g_way\[1\].u_data.u_macro fakeram_256x64 + FIXED ( 52164 108000 ) FN ;
    - u_pipe.u_page.g_way\[1\].u_tag.u_macro fakeram7_256x34 + FIXED ( 80892 108000 ) N ;
    - u_pipe.u_page.g_way\[2\].u_data.u_macro fakeram_256x64 + FIXED ( 91854 64800 ) FN ;
    - u_pipe.u_page.g_way\[2\].u_tag.u_macro fakeram7_256x34 + FIXED ( 120582 64800 ) N ;
    - u_pipe.u_page.g_way\[3\].u_data.u_macro fakeram_256x64 + FIXED ( 91854 108000 ) FN ;
    - u_pipe.u_page.g_way\[3\].u_tag.u_macro fakeram7_256x34 + FIXED ( 120582 108000 ) N ;
    - u_pipe.u_page.g_way\[4\].u_data.u_macro fakeram_256x64 + FIXED ( 137538 64800 ) FN ;
    - u_pipe.u_page.g_way\[4\].u_tag.u_macro fakeram7_256x34 + FIXED ( 166266 64800 ) N ;
    - u_pipe.u_page.g_way\[5\].u_data.u_macro fakeram_256x64 + FIXED ( 137538 108000 ) FN ;
    - u_pipe.u_page.g_way\[5\].u_tag.u_macro fakeram7_256x34 + FIXED ( 166266 108000 ) N ;
    - u_pipe.u_page.g_way\[6\].u_data.u_macro fakeram_256x64 + FIXED ( 177228 64800 ) FN ;
    - u_pipe.u_page.g_way\[6\].u_tag.u_macro fakeram7_256x34 + FIXED ( 205956 64800 ) N ;
    - u_pipe.u_page.g_way\[7\].u_data.u_macro fakeram_256x64 + FIXED ( 177228 108000 ) FN ;
    - u_pipe.u_page.g_way\[7\].u_tag.u_macro fakeram7_256x34 + FIXED ( 205956 112320 ) N ;
    - u_pipe.u_region.g_way\[0\].u_ram.u_macro fakeram_256x128 + FIXED ( 5184 64800 ) FN ;
    - u_pipe.u_region.g_way\[1\].u_ram.u_macro fakeram_256x128 + FIXED ( 33912 64800 ) N ;
END COMPONENTS
PINS 5 ;
    - lookup_data[127] + NET lookup_data[127] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 100 134412 ) N ;
    - lookup_valid + NET lookup_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 100 53916 ) N ;
    - resp_valid + NET resp_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 231236 7596 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 115644 100 ) N ;
    - cmd_valid + NET cmd_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 18156 164600 ) N ;
END PINS
BLOCKAGES 20 ;
    - PLACEMENT RECT ( 4184 18440 ) ( 14544 48440 ) ;
    - PLACEMENT RECT ( 22544 18440 ) ( 32904 48440 ) ;
    - PLACEMENT RECT ( 51164 63800 ) ( 69884 107800 ) ;
    - PLACEMENT RECT ( 79892 63800 ) ( 90822 107800 ) ;
    - PLACEMENT RECT ( 51164 107000 ) ( 69884 151000 ) ;
    - PLACEMENT RECT ( 79892 107000 ) ( 90822 151000 ) ;
    - PLACEMENT RECT ( 90854 63800 ) ( 109574 107800 ) ;
    - PLACEMENT RECT ( 119582 63800 ) ( 130512 107800 ) ;
    - PLACEMENT RECT ( 90854 107000 ) ( 109574 151000 ) ;
    - PLACEMENT RECT ( 119582 107000 ) ( 130512 151000 ) ;
    - PLACEMENT RECT ( 136538 63800 ) ( 155258 107800 ) ;
    - PLACEMENT RECT ( 165266 63800 ) ( 176196 107800 ) ;
    - PLACEMENT RECT ( 136538 107000 ) ( 155258 151000 ) ;
    - PLACEMENT RECT ( 165266 107000 ) ( 176196 151000 ) ;
    - PLACEMENT RECT ( 176228 63800 ) ( 194948 107800 ) ;
    - PLACEMENT RECT ( 204956 63800 ) ( 215886 107800 ) ;
    - PLACEMENT RECT ( 176228 107000 ) ( 194948 151000 ) ;
    - PLACEMENT RECT ( 204956 111320 ) ( 215886 155320 ) ;
    - PLACEMENT RECT ( 4184 63800 ) ( 22904 149800 ) ;
    - PLACEMENT RECT ( 32912 63800 ) ( 51632 149800 ) ;
END BLOCKAGES
SPECIALNETS 0 ;
END SPECIALNETS
NETS 5 ;
    - lookup_data[127] ( PIN lookup_data[127] ) ;
    - lookup_valid ( PIN lookup_valid ) ;
    - resp_valid ( PIN resp_valid ) ;
    - clk ( PIN clk ) ;
    - cmd_valid ( PIN cmd_valid ) ;
END NETS
END DESIGN
