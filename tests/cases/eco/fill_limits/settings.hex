00 02 00000040
00 03 00000040
00 05 000000ff
00 06 000000ff
00 08 00000000
01 08 ffffffc1
02 08 0000001f
03 08 00000020
04 08 00000021
05 08 0000003f
06 08 00000020
