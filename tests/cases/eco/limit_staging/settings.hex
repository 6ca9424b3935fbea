00 02 00000040
00 03 00000040
00 05 000000ff
00 06 000000ff
00 08 00000004
03 08 0000003f
