00001e00
00001e00
00001e00
