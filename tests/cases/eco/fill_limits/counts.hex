00005500
00005500
00005500
