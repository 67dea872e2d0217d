00000fa0
00000002
00000007
00000004
