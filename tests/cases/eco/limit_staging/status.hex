00000000
00000004
00000000
00000000
