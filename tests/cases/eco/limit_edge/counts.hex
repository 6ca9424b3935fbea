00000a00
00000a00
00000a00
