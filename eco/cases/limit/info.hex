00002a32
00000008
00000007
00000004
