00000000
00000003
0000001c
00000000
