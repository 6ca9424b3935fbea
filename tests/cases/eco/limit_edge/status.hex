00000000
00000002
0000000c
00000000
