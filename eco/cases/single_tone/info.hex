000067be
00000014
00000007
00000004
