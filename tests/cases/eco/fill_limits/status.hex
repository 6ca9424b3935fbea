00000000
00000007
00000042
00000000
