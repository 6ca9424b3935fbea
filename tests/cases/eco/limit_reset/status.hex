00000000
00000003
00000084
00000000
