00002134
00000006
00000007
00000004
