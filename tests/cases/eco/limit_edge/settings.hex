00 02 00000040
00 03 00000040
00 05 000000ff
00 06 000000ff
00 08 00000006
01 08 00000005
