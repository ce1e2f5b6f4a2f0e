# deliberate test fault: in the base outline the tag macro of way 7 and a west pin end between the final core top (y 162.54 um) and the final die top (y 164.70 um), which is still north strip, so check_floorplan.py must fail
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mtt ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 231336 183060 ) ;
COMPONENTS 20 ;
    - u_pending.u_payload.g_half\[0\].u_ram.u_macro fakeregfile_64x64 + FIXED ( 5184 19440 ) FN ;
    - u_pending.u_payload.g_half\[1\].u_ram.u_macro fakeregfile_64x64 + FIXED ( 23544 19440 ) N ;
    - u_pipe.u_page.g_way\[0\].u_data.u_macro fakeram_256x64 + FIXED ( 52164 51840 ) FN ;
    - u_pipe.u_page.g_way\[0\].u_tag.u_macro fakeram7_256x34 + FIXED ( 80892 51840 ) N ;
    - u_pipe.u_page.g_way\[1\].u_data.u_macro fakeram_256x64 + FIXED ( 52164 95040 ) FN ;
    - u_pipe.u_page.g_way\[1\].u_tag.u_macro fakeram7_256x34 + FIXED ( 80892 95040 ) N ;
    - u_pipe.u_page.g_way\[2\].u_data.u_macro fakeram_256x64 + FIXED ( 91854 51840 ) FN ;
    - u_pipe.u_page.g_way\[2\].u_tag.u_macro fakeram7_256x34 + FIXED ( 120582 51840 ) N ;
    - u_pipe.u_page.g_way\[3\].u_data.u_macro fakeram_256x64 + FIXED ( 91854 95040 ) FN ;
    - u_pipe.u_page.g_way\[3\].u_tag.u_macro fakeram7_256x34 + FIXED ( 120582 95040 ) N ;
    - u_pipe.u_page.g_way\[4\].u_data.u_macro fakeram_256x64 + FIXED ( 137538 51840 ) FN ;
    - u_pipe.u_page.g_way\[4\].u_tag.u_macro fakeram7_256x34 + FIXED ( 166266 51840 ) N ;
    - u_pipe.u_page.g_way\[5\].u_data.u_macro fakeram_256x64 + FIXED ( 137538 95040 ) FN ;
    - u_pipe.u_page.g_way\[5\].u_tag.u_macro fakeram7_256x34 + FIXED ( 166266 95040 ) N ;
    - u_pipe.u_page.g_way\[6\].u_data.u_macro fakeram_256x64 + FIXED ( 177228 51840 ) FN ;
    - u_pipe.u_page.g_way\[6\].u_tag.u_macro fakeram7_256x34 + FIXED ( 205956 51840 ) N ;
    - u_pipe.u_page.g_way\[7\].u_data.u_macro fakeram_256x64 + FIXED ( 177228 95040 ) FN ;
    - u_pipe.u_page.g_way\[7\].u_tag.u_macro fakeram7_256x34 + FIXED ( 205956 120960 ) N ;
    - u_pipe.u_region.g_way\[0\].u_ram.u_macro fakeram_256x128 + FIXED ( 5184 51840 ) FN ;
    - u_pipe.u_region.g_way\[1\].u_ram.u_macro fakeram_256x128 + FIXED ( 33912 51840 ) N ;
END COMPONENTS
PINS 5 ;
    - lookup_data[127] + NET lookup_data[127] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 100 163500 ) N ;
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
        + FIXED ( 18156 182960 ) N ;
END PINS
BLOCKAGES 20 ;
    - PLACEMENT RECT ( 4184 18440 ) ( 14544 48440 ) ;
    - PLACEMENT RECT ( 22544 18440 ) ( 32904 48440 ) ;
    - PLACEMENT RECT ( 51164 50840 ) ( 69884 94840 ) ;
    - PLACEMENT RECT ( 79892 50840 ) ( 90822 94840 ) ;
    - PLACEMENT RECT ( 51164 94040 ) ( 69884 138040 ) ;
    - PLACEMENT RECT ( 79892 94040 ) ( 90822 138040 ) ;
    - PLACEMENT RECT ( 90854 50840 ) ( 109574 94840 ) ;
    - PLACEMENT RECT ( 119582 50840 ) ( 130512 94840 ) ;
    - PLACEMENT RECT ( 90854 94040 ) ( 109574 138040 ) ;
    - PLACEMENT RECT ( 119582 94040 ) ( 130512 138040 ) ;
    - PLACEMENT RECT ( 136538 50840 ) ( 155258 94840 ) ;
    - PLACEMENT RECT ( 165266 50840 ) ( 176196 94840 ) ;
    - PLACEMENT RECT ( 136538 94040 ) ( 155258 138040 ) ;
    - PLACEMENT RECT ( 165266 94040 ) ( 176196 138040 ) ;
    - PLACEMENT RECT ( 176228 50840 ) ( 194948 94840 ) ;
    - PLACEMENT RECT ( 204956 50840 ) ( 215886 94840 ) ;
    - PLACEMENT RECT ( 176228 94040 ) ( 194948 138040 ) ;
    - PLACEMENT RECT ( 204956 119960 ) ( 215886 163960 ) ;
    - PLACEMENT RECT ( 4184 50840 ) ( 22904 136840 ) ;
    - PLACEMENT RECT ( 32912 50840 ) ( 51632 136840 ) ;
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
