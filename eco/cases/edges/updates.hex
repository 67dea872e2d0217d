00000623
00000b44
