000015ae
00000004
00000007
00000004
