00000000
00000002
00000000
00000000
