00000623
00000b44
00001065
00001586
00001aa7
00001fc8
