00001400
00001400
00001400
