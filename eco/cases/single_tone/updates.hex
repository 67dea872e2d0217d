00000623
00000b44
00001065
00001586
00001aa7
00001fc8
000024e9
00002a0a
00002f2b
0000344c
0000396d
00003e8e
000043af
000048d0
00004df1
00005312
00005833
00005d54
00006275
00006796
